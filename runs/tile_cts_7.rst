tile_cts_7: the top with copied clamp close registers
====================================================

The top rebuilt from synthesis on commit 52bb894 (clamp close registers copied, each copy placed among its
clamps), with the clock nets' layers of commit 80a4a08 from global route on, on three threads beside the
partition's detailed route (``make tile-place``, ``make stage-tile STAGE=cts``, ``make stage-tile STAGE=grt``,
``make tile-grt-report``), on the partition views of port_route_7's tree stage.

Placement and tree
------------------

::

    clamp enable cells at the middle of their clamps: 261, 54 registers
    setup_size_up: round 4, 503 failing paths read, 1 cells sized up, worst -128.6 ps     (before legalization)
    placement (slow, ideal clocks): wns -122.1 ps, tns -24.2 ns, the worst 500 endpoints all in u_alloc
    global route at placement: overflow 1,652
    clock: partition pins at 341.8 ps, their registers at 795.6, the top's registers at 787.9 after 13 delay stages
    setup_size_up: round 4, 792 failing paths read, 7 cells sized up, worst -218.2 ps
    setup_vt_swap: round 6, 263 failing paths read, 6 cells to SLVT, SLVT 21.5%
    hold_chains: 8121 cells on 5842 pins, 115 pins skipped for setup
    worst slack max -151.3   tns max -32962.3   worst slack min -6.2     (flow SDC, placement parasitics)

Failing endpoints after the tree stage, by start and end unit (sign-off func, slow corner, placement parasitics):

=====================================  ============================  ============================
From, to                               tile_cts_6                    tile_cts_7
=====================================  ============================  ============================
u_clamp to u_xbar                      247, worst -185.6 ps          4, worst -23.9 ps
u_alloc to u_alloc                     358, worst -107.9 ps          492, worst -151.3 ps
up_tx_ready to u_uplink                240, worst -38.8 ps           266, worst -74.9 ps
up_rx_valid to u_uplink                1, -32.3 ps                   1, -66.5 ps
others                                 7, worst -28.0 ps             2, worst -28.2 ps
=====================================  ============================  ============================

The copies took the clamp enables off the critical list. The allocator's placement came out worse than
tile_cts_6's (-122.1 against -87.2 ps placed, from one netlist change outside it). Its worst path starts at an
SDFHx1 that drives 21 fF with 207 ps of slew into an OAI21x1, the largest of its kind, so drive-strength repair
had nothing to give there; scan flops are now sized too (commit after this run). ``up_tx_ready`` loses 142 ps to
the clocks: its input delay counts from the registers' mean late arrival (817 ps), and the output register
behind the uplink's clock gate is clocked at 675 ps with the early derate.

Global route
------------

Global route on three threads, with clock nets on M5 to M7, ended with no overflow after 12 extra iterations
(22 on tile_cts_5), in 64 minutes with its hook (23 of them):

::

    M2 32.46%  M3 25.36%  M4 32.98%  M5 17.90%  M6 19.04%  M7 3.77%   overflow 0
    [INFO GRT-0018] Total wirelength: 1809083 um
    global-route hook: [INFO RSZ-0038] Inserted 170 buffers in 134 nets.
    hold_chains: 2037 pins under 15 ps, 2721 cells added at 15 ps a cell
    hold_chains: 2721 cells on 1886 pins, 151 pins skipped for setup

Timing of the global route as sign-off's func mode sees it (``make tile-grt-report``, one corner a session):

=====================================  ===============================  ===============================
Figure                                 tile_cts_5 (first global route)  tile_cts_7
=====================================  ===============================  ===============================
Setup WNS, TNS (slow)                  -363.8 ps, -203.7 ns             -199.1 ps, -63.3 ns
Failing setup endpoints (slow)         1,800                            1,017 (u_alloc 574, u_uplink 292,
                                                                        u_xbar 131, others 20)
Hold WNS (slow)                        -80.7 ps                         +6.2 ps
Hold WNS (fast)                        -102.7 ps, 1,994 endpoints       -44.3 ps, 693 endpoints (partition
                                                                        inputs 422, u_uplink 179, u_xbar 85)
Slew misses (slow)                     615 pins                         54 pins
=====================================  ===============================  ===============================

The worst setup path is the allocator's of the tree stage (``body_credit_one_q[1]`` to ``in_shift_q[24]``), 48 ps
worse with the route's parasitics. The worst hold path runs from ``up_tx_ready`` (input delay 0 at the registers'
early mean, 441.5 ps) to the uplink's read pointer, clocked at 559 ps with the late derate; its chain got one cell.
The clock's layers, the global-route hold chains and the copied clamp registers together halved the fast-corner
hold miss and took 87% of the slew misses away.

The same global route timed again on the routed partition's views (port_route_8, written after this run's tree;
``make tile-grt-report`` with nothing else changed):

=====================================  ===============================  ===============================
Figure                                 tree-stage views                 routed views
=====================================  ===============================  ===============================
Setup WNS, TNS (slow)                  -199.1 ps, -63.3 ns              -199.1 ps, -63.2 ns
Hold WNS (slow)                        +6.2 ps                          -15.4 ps
Hold WNS (fast), endpoints             -44.3 ps, 693                    -58.0 ps, 711 (u_alloc 209,
                                                                        u_port2 208, u_uplink 179,
                                                                        u_xbar 109)
Slew misses (slow)                     54 pins                          63 pins
=====================================  ===============================  ===============================

The routed views moved hold at the top's registers fed from partition outputs by 14 to 22 ps, as the sign-off
command's closing notes put it for views from the tree stage. The top's tree was balanced on the tree-stage views;
the views' clock tree paths differ by at most 6 ps (runs/port_route_8.rst), so the tree stands, and hold is to be
repaired again on the routed views.

Not done: detailed route; hold and slew repair on the routed views.
