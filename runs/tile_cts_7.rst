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
