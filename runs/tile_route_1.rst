tile_route_1: the top routed, filled and streamed to GDS
=======================================================

Detailed route of tile_cts_4's global route (``make stage-tile STAGE=do-5_2_route NUM_CORES=10``), then fill, the
final report and the GDS merge with the routed partition's GDS (``STAGE="do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds"``), on commit bdcb779's flow and the RTL of commit b762ad5 (the top's RTL has not
changed since). The tree and global route have no timing repair (runs/tile_cts_4.rst), so this is the top as the
tree left it.

Detailed route
--------------

Ten passes, 3 h 13 min on ten threads, 24.2 GB at the peak. The first pass left 38,571 violations, mostly end of
line and spacing on M2:

::

    [INFO DRT-0199]   Number of violations = 38571.
    eolKeepOut           0      0  13236      0   1898      0   1130      0    129      0      5      0      0
    [INFO DRT-0199]   Number of violations = 10778.
    [INFO DRT-0199]   Number of violations = 9199.
    [INFO DRT-0199]   Number of violations = 774.
    [INFO DRT-0199]   Number of violations = 106.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1660211 um.
    Total number of vias = 921931.
    [INFO ANT-0002] Found 0 net violations.

Finishing
---------

Fill, the final report and the GDS took 22 minutes. The final report's own drop analysis uses the flow's bump
pattern (140 um pitch), not the top's bumps, so its 6.65% on VDD is not a figure of this design; sign-off's ir
check uses the bumps of signoff/swt_tile.toml. The GDS holds the six partition instances from port_route_5's GDS
(``[INFO] No orphan cells in the final layout``). The layout picture is doc/figures/tile_final.png.

The top's flow sets SKIP_REPORT_METRICS, so the final report has no timing; the top's timing after route is
tile_signoff_1's.

=====================================  ==================
Figure                                 tile_route_1
=====================================  ==================
Detailed-route violations              0 (38,571 after the first pass)
Wire                                   1.66 m, 921,931 vias
Antenna violations (flow's check)      0
Detailed route time                    3 h 13 min, ten threads
=====================================  ==================
