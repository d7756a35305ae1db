tile_cts_11: the top to global route on the routed partition's views
=====================================================================

tile_cts_10 again from the floorplan, on five threads, now on the views written from port_route_11's final
database (one corner a session), flow of commit d2cc1a1: ``make tile-place``, ``make stage-tile STAGE=cts``,
``make stage-tile STAGE=grt`` and ``make tile-grt-report``. The partition's ECO (port_eco_3, one flop's flavour)
came after, so these views are the source layout's.

::

    clock: partition pins at 338.6 ps, their registers at 725.6, the top's registers at 733.2 after 11 delay stages
    clock: strip_0 trunk at 767.8 ps against the registers' mean 788.2, setup 160.2 ps in, 186.3 ps out
    clock: strip_1 trunk at 950.2 ps against the registers' mean 788.2, setup -50.1 ps in, 0.7 ps out
    clock: strip_2 trunk at 949.7 ps against the registers' mean 788.2, setup -178.3 ps in, 6.4 ps out
    clock: strip trunks, 15 head buffers added; ...

==========================================  ==================  ==================
Figure                                      tile_cts_10         tile_cts_11
==========================================  ==================  ==================
Partition views                             tree stage          final
Setup WNS, TNS at placement (slow)          -106.7, -2.9 ns     -95.3, -2.8 ns
Setup WNS, TNS at the tree                  -119.8, -6.3 ns     -130.7, -7.5 ns
Setup WNS, TNS at global route (slow)       -134.2, -14.4 ns    -147.6, -15.4 ns
Failing setup endpoints (slow)              531                 580
Hold WNS at global route (fast)             -10.5 ps (280)      -17.4 ps (2)
Overflow, wire                              0, 1.86 m           0, 1.87 m
Worst slew pin (slow)                       405.3 ps            914.0 ps
==========================================  ==================  ==================

With the final views the PCS output ports no longer miss hold; the worst hold path now runs inside the crossbar
(``u_xbar/gen_port_slice[5].u_slice/select_source_q[5]`` to its ``out_vc[0]``). Setup misses in ``u_alloc``
(277), ``u_uplink`` (232) and ``u_xbar`` (52); the uplink's were not read further. The strip trunks of strip_1
and strip_2 reached the balance's bound of 150 ps after the mean and still miss on their inputs by 50.1 and 178.3
ps, where on the tree-stage views they met (tile_cts_10). One clock leaf buffer of the register tree
(``clkbuf_leaf_394_clk_core_regs``) sees 914 ps of slew at its input after global route; its net was not read.
These are for the next top build; the top was not routed on this RTL.
