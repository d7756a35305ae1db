tile_place_6: the top placed on the routed partition's views, with the south clock-gate enable on its own register
=================================================================================================================

The top was synthesized and placed again (``make tile-place``, 8 threads) on commit 9b2e812, on the views that
port_route_5 wrote from the routed partition (one corner a session). Changes since tile_place_5:

- the sequencer's clock enable resets to 1, and the south partitions' clock gates take it alone, without the OR
  with the tile reset (b762ad5). On tile_cts_3's tree the enable came through the reset's buffer tree:

  ::

      860.9  u_reset_sync/data_out$_SDFF_PN0_/CLK
      ...    u_reset_sync/_5_ INVx4, wire8807 BUFx16f, wire8804 BUFx16f, _4_ NAND2x1, five BUFx6f
     1555.9  u_clock_gate4/u_icg/ENA (ICGx8DC_ASAP7_75t_L), clocked at 311.4, setup 106.2
     -435.8  slack (VIOLATED)

  The enable register and its inverter now stand beside port 4's clock gate (post_global_place.tcl);
- the register node keeps no register for the read-data bits that the partition ties to 0 (b762ad5);
- the partition views of port_route_5 in place of port_route_4's.

Results
-------

::

    clock enable register u_pwrseq/clock_on$_SDFF_PN1_ and its inverter beside u_port4's clock pin: 2 cells
    wns max -242.6
    tns max -36162.7
    u_alloc/out_opening_q[12]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  873.2 1115.8 -242.6 (VIOLATED)
    vt_share: PASS, SLVT is 21.4% of the cells, at most 28%
    check_tile_floorplan: PASS

=================================  ==================  ==================
Figure (slow corner, placed)       tile_place_5        tile_place_6
=================================  ==================  ==================
Top cells after synthesis          43,499              43,590
Placed cells, flops                55,255, 9,163       55,332, 9,098
WNS, TNS                           -159 ps, -28.9 ns   -243 ps, -36.2 ns
Violating endpoints listed         500                 500 (498 u_alloc)
Global-route overflow (placement)  1,140               1,629 (M3 1,060, M5 265, M6 304)
=================================  ==================  ==================

The worst path is the allocator's, from ``ahead_head_reopen_q`` to ``out_opening_q`` through 13 gates, several of
them x1 cells that drive 11 to 20 fF with 150 to 210 ps of slew (AND3x1 137 ps, INVx1 148 ps): placement repairs
slew limits only, and the flow gives the top its first timing repair after the tree. The clock-gate enables are
not among the 500 worst endpoints (ideal clocks at placement; the tree decides them).

The overflow lies in the spine, under four dense groups of cells (the allocator's and three crossbar slices'),
each gcell at most one track over (place_congestion.png). The spine's demand at its busiest cut is 4,603 wires,
78% of the usable tracks, as planned.
