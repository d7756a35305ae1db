port_route_9: the partition with the drain ports, through global route
======================================================================

The partition rebuilt from synthesis on the RTL with ``xbi_drain`` and ``xbo_acked`` (the drain that keeps
acknowledged cells), ``make cts-port`` and ``make stage-port STAGE=grt`` on four threads beside the top's detailed
route, from a worktree whose partition files match this commit's (its flow differs only in the ECO script). Its
stage databases are kept in the build folder; detailed route has not started, since it takes about five hours.

=====================================  ==================  ==================
Figure                                 port_route_7/8      port_route_9
=====================================  ==================  ==================
Cells after synthesis                  31,009              30,855
Placed cells, SLVT share               31,646, 23.0%       31,420, 21.7%
Setup at placement (slow)              -9.7 ps             +31.5 ps
Setup at global route (slow)           0.0 ps              -1.1 ps, TNS -1.1 ps
Hold at global route (flow margin)     +10.0 ps            +10.0 ps (436 buffers)
Global-route wire                      not kept            420 mm
=====================================  ==================  ==================

The floorplan check passes on the placed database. The tree-stage views were written from ``4_cts.odb`` for the
top's placement trial (runs/tile_place_7.rst), the slow one again with the obstruction over the whole outline.

Not done: detailed route, fill, final report, GDS, the views from the final database and a sign-off run.
