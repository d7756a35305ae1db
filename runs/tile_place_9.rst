tile_place_9: the top placed on the mended RTL
==============================================

The top from synthesis on the RTL with the owner watch and the ``vddp_en`` mend (runs/rtl_mends_1.rst), on the
partition's global-route views of port_route_12 (folder ``early``, ``make early-views-port``), flow of tile_cts_11
otherwise. Commands: ``make tile-place NUM_CORES=5`` (6 for the last two), then ``make stage-tile STAGE=cts`` and
``make stage-tile STAGE=grt`` on six threads. Synthesis gives 53,776 cells with 10,742 flops (50,376 before the
mends); SLVT is 23.5% at synthesis and 18.7% placed.

Four placements
---------------

1. The owner watch as first written reads the one-hot owner table ``own_at_q`` that the grant loop starts from.
   Placed WNS -130.7 ps, TNS -12.0 ns; the worst path starts at ``u_alloc/own_at_q[147]`` at fanout 4 and 133 ps
   of slew. The watch was changed to compare the owner's output number (commit 5b36f88, same function).
2. Placed WNS -151.2 ps, TNS -7.97 ns, 229 endpoints, the worst ``keep_body_q[39]`` to ``body_go_q[16]`` in the
   grant loop. After the tree -79.7 ps, TNS -5.9 ns, hold +13.4 ps (6,982 hold cells on 5,473 pins). Global route
   did not converge: 7,022 gcells over capacity at its 5th extra iteration, 2,459 at the 10th, then 55, 63 and 65
   at the 15th, 20th and 25th, all in one column at x = 271.3 to 271.9 um, y = 206 to 231 um, at the east side of
   the allocator's 100 um guide, with the allocator's and the crossbar slices' nets. It was stopped.
3. The guide widened to 120 um and the stall and owner counters taken out of it: global placement spread
   ``u_stall`` over the spine, and placement read WNS -454.5 ps from ``u_stall/rst_n_q`` through six BUFx16f wire
   buffers. Stopped.
4. The counters back in the 120 um guide: placed WNS -82.5 ps, TNS -4.06 ns, 149 endpoints, the best placement of
   the top so far (tile_place_8: -103.4 ps; tile_cts_11: -95.3 ps). The placement's global-route estimate has 1,227
   gcells over capacity (1,060 on M3, 167 on M6), against 1,320 on tile_place_8.

====================================  ==============  ==============  ==============  ==============
Figure                                1               2               3               4
====================================  ==============  ==============  ==============  ==============
Allocator guide                       100 um          100 um          120 um, no      120 um
                                                                      ``u_stall``
Placed WNS (slow, ideal clocks)       -130.7 ps       -151.2 ps       -454.5 ps       -82.5 ps
Placed TNS                            -12.0 ns        -7.97 ns        -43.5 ns        -4.06 ns
Failing endpoints                     not read        229             416             149
====================================  ==============  ==============  ==============  ==============

The placed WNS target of -47 ps stays missed (row tile_place_wns).

Tree and global route of the fourth placement
---------------------------------------------

After the tree (``make stage-tile STAGE=cts``, six threads, 30 minutes): worst setup -85.2 ps, TNS -5.58 ns, hold
+10.9 ps, with 7,449 hold cells on 5,889 pins. The partition pins come at 354.3 to 373.5 ps, the top's registers at
776.0 ps, and the three strip trunks at 768.8 to 784.8 ps, within 9 ps of the registers' mean (150 ps after it on
tile_cts_11). Global route (``make stage-tile STAGE=grt``, six threads, 59 minutes) reached 0 overflow after 12
extra iterations, 1.94 m of wire:

::

    M2   2121071   747840   35.26%   0 / 0 / 0
    M3   2717367   751357   27.65%   0 / 0 / 0
    M6   1424574   371952   26.11%   0 / 0 / 0
    Total  11804956  3079168  26.08%  0 / 0 / 0

Its repair added 756 slew buffers on 464 nets and 3,593 hold cells on 1,364 pins. The flow's own report then reads
worst setup -122.5 ps, TNS -24.0 ns, and hold -33.4 ps (tile_cts_11: -147.6 ps, -15.4 ns, hold -17.4 ps). These are
the flow SDC's figures on the global route's estimate. Sign-off's func-mode view of it (``make tile-grt-report``,
one corner a session) reads:

::

    corner slow, func mode, global-route parasitics
    worst slack max -122.5
    tns max -27667.4
    worst slack min 16.9
    setup: 800 failing endpoints (u_alloc 436, u_uplink 264, u_xbar 84, u_clamp 10, single ones in ports 0, 1, 3, 4)
    corner fast: setup met (+102.5 ps), hold +5.9 ps
    max slew: 8 pins over 320 ps at both corners, the worst u_clamp/_2259_/A1 394.6 ps (slow)

So hold is met at both corners on the estimate, and the misses are the allocator's grant loop, the uplink's
``up_tx_ready`` input and the strip clamp copies, as before the mends. The database ``5_1_grt.odb`` is saved; detailed route was not started, since it would not end
within the session.

