tile_cts_10: the top to global route with the strip trunks balanced there
========================================================================

The top rebuilt from synthesis on four threads beside port_route_11, on the partition's tree-stage views (``make
abstract-port ABSTRACT_SOURCE=4_cts``): ``make synth-tile``, ``make tile-place``, ``make stage-tile STAGE=cts``,
``make stage-tile STAGE=grt`` and ``make tile-grt-report``, flow of commit 2cbec35. It repeats tile_cts_9, whose
global route was stopped before it ended, with the strip trunks padded through ``insert_buffer``.

The balance ran to its end this time, without EST-0104:

::

    clock: strip_0 trunk at 784.6 ps against the registers' mean 800.1, setup 149.3 ps in, 221.2 ps out
    clock: strip_1 trunk at 826.4 ps against the registers' mean 800.1, setup 30.0 ps in, 168.1 ps out
    clock: strip_2 trunk at 943.8 ps against the registers' mean 800.1, setup 7.1 ps in, 56.9 ps out
    clock: strip trunks, 6 head buffers added; 0 times a trunk's registers missed more on their outputs than on
      their inputs, which this step does not mend

No strip path misses setup now (tile_cts_8: -177.8 ps from the power-good synchronizer to the copies along the
strip). strip_2 stands 144 ps after the mean, inside the step's 150 ps bound, and sign-off's port skew will read
it against the port registers' mean; that is not measured yet.

=====================================  ==================  ==================
Figure                                 tile_cts_8          tile_cts_10
=====================================  ==================  ==================
Setup WNS, TNS at placement            -103.4, -2.8 ns     -106.7, -2.9 ns
Setup WNS, TNS at the tree             not read            -119.8, -6.3 ns
Hold at the tree                       not read            +9.7 ps
Overflow at global route               0 (14 iterations)   0 (14 iterations)
Global-route wire                      1.88 m              1.86 m
Setup WNS, TNS at global route (slow)  -177.8, -14.2 ns    -134.2, -14.4 ns
Hold WNS at global route (fast)        -57.8 ps            -10.5 ps
=====================================  ==================  ==================

The global-route figures are ``make tile-grt-report``'s, one corner a session. At the slow corner 531 endpoints
miss setup: 270 in ``u_alloc`` (the worst from ``keep_head_q[50]`` to ``body_ok_q[89]``, row tile_place_wns), 234
in ``u_uplink``, 11 in ``u_clamp`` and 8 in ``u_xbar``; the uplink's misses were not read further. At the fast
corner 280 PCS output ports of ``u_port0`` miss hold by up to 10.5 ps, measured against the clamp registers' clock
(the output budget's reference), on the tree-stage view of the partition. Slew misses: u_clamp/_0966_/A 405.3 ps,
then four more over 360 ps, all on long nets of the clamps.

The top is being built again on the views of the routed partition (port_route_11), which is the layout to route.
