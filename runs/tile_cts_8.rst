tile_cts_8: the new grid, the allocator with registered flags and the strip trunks, to global route
====================================================================================================

``make stage-tile`` for floorplan and placement, then the tree and global route, on four threads beside the
partition's detailed route, on the tree-stage views of port_route_9. The floorplan carries the new grid
(runs/tile_grid_1.rst), the RTL is tile_place_8's, and the tree gives the strip registers trunks of their own
through the channels. Repair at global route now keeps a 20% slew and 10% capacitance margin.

::

    clock: partition pins at 340.9 ps, their registers at 771.2, the top's registers at 767.2 after 12 delay stages
    clock: strip_0 trunk to 9 strip registers, 764.0 ps against the registers' mean 767.2
    clock: strip_1 trunk to 9 strip registers, 762.2 ps against the registers' mean 767.2
    clock: strip_2 trunk to 9 strip registers, 768.5 ps against the registers' mean 767.2
    hold_chains: 9182 cells on 6487 pins, 155 pins skipped for setup                  (tree stage)
    worst slack max -150.7   tns max -10007.8   worst slack min -6.0                  (tree stage, flow SDC)
    hold_chains: 3329 cells on 1786 pins, 113 pins skipped for setup                  (global route)
    M2 36.2%  M3 26.0%  M4 33.9%  M5 18.2%  M6 25.7%  M7 5.8%   overflow 0 after 14 extra iterations, 1.88 m

``make tile-grt-report``, func mode, global-route parasitics, one corner a session:

::

    corner slow: worst slack max -177.8, tns max -14183.0, worst slack min -50.9
      setup: 438 failing endpoints (u_alloc 259, u_uplink 138, u_xbar 20, u_clamp 12, partitions 9)
      hold: 43 failing endpoints (u_xbar 38, u_uplink 5)
    corner fast: worst slack max 105.2, worst slack min -57.8
      hold: 152 failing endpoints (u_xbar 74, ports 78)
    max slew: 7 pins over 320 ps at the slow corner (worst u_clamp/_0966_/A 404.7 ps), 5 at the fast one

========================================  ==================  ==================
Figure                                    tile_cts_7          tile_cts_8
========================================  ==================  ==================
Setup after the tree (flow SDC)           -151.3 ps, -33.0 ns -150.7 ps, -10.0 ns
Setup at global route, slow               -199.1 ps, -63.3 ns -177.8 ps, -14.2 ns
Hold at global route, fast                -44.3 ps, 693       -57.8 ps, 152
Hold cells (tree, global route)           8,121, 2,721        9,182, 3,329
Overflow after global route               0                   0
========================================  ==================  ==================

What the global route shows:

- The strip trunks met the registers' mean with placement's parasitics, but global route's put the strip
  registers at 683.5 ps against 791.7 ps at the launching register, about 80 ps earlier than the estimate, since
  the trunk runs long on the upper layers. Their worst path, from the power-good synchronizer through the sequencer
  down to the copies in the south strip (about 150 um, four repeaters of 60 to 141 ps), misses by 177.8 ps. The
  trunks need their padding again with global route's parasitics, and the data path a register nearer the strip.
- The failing hold endpoints are the crossbar's registers fed straight from the partitions' outputs
  (u_port0/xbi_data into u_xbar/u_uplink_slice): that slice is clocked at 865.5 ps, about 100 ps after the
  registers' mean, and the bounded hold chains skipped 113 such pins to keep setup.
- The allocator keeps 259 of the 438 failing endpoints; the uplink's 138 are new and were not read further.

The design was not carried to detailed route: these views are the tree-stage ones of port_route_9, whose routed
views were being written when this run ended, and the strip trunks and the crossbar slice's clock are to be mended
first.
