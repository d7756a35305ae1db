port_route_8: the rebuilt partition routed and streamed
======================================================

Detailed route of port_route_7's global route (commit f6a5f56's partition, unchanged since) on twelve threads
(``make stage-port STAGE=route NUM_CORES=12``), beside the top's runs on three, then fill, the final report and the
GDS (``make stage-port STAGE=finish NUM_CORES=12``), the floorplan check on the final database and the views from
it, one corner a session (``make abstract-port ABSTRACT_SOURCE=6_final``).

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 19056.    pass 0          53 min
    [INFO DRT-0199]   Number of violations = 3600.     pass 1          71 min
    [INFO DRT-0199]   Number of violations = 2655.     pass 2          59 min
    [INFO DRT-0199]   Number of violations = 207.      pass 3          50 min
    [INFO DRT-0199]   Number of violations = 39.       pass 4          15 min
    [INFO DRT-0199]   Number of violations = 13.       pass 5 (guides)  2 min
    [INFO DRT-0199]   Number of violations = 10.       pass 6 (guides)  1 min
    [INFO DRT-0199]   Number of violations = 0.        pass 7 (stubborn tiles)  38 min
    [INFO DRT-0267] cpu time = 53:00:49, elapsed time = 04:49:10, peak = 22256.96 (MB)
    Total wire length = 340985 um.   Total number of vias = 432812.
    Elapsed time: 4:54:24 (the route stage with pin access and fill cells)

The route is clean in eight passes, 4 h 54 min for the stage; the first pass was slower than port_route_7's
(53 against 40 minutes) while timing sessions of the top shared the machine. The passes keep the pace of
port_route_5 (4 h 46 min on 11 threads), so the time of this route is set by the partition's dense grid (M5 straps
at 1.2 um with their M2 to M5 via stacks, chosen for the 0.4% drop, runs/port_place_2.rst), not by this run.

Finish
------

::

    finish report_tns   tns max -283.60
    finish report_wns   wns max -10.21      rst_n_q to u_replay/g_sideband[119].u_row_icg (clock gate enable)
    u_tx_link/hold7315/A   limit 320.00   slew 321.84   -1.84 (VIOLATED)
    Design area 11142 um^2 52% utilization.
    ok    utilization 52.0% of a 146.3 x 146.3 um core, target 50 to 56% at final

Setup lost 10.2 ps from global route (0.0 ps) to the routed and extracted database in the flow's own report, at
a reset-to-clock-gate path, and one hold buffer's input is 1.8 ps over the slew limit. Both are sign-off's to
judge (slack, electrical). The floorplan check on the final database passed its 48 rows of utilization,
keep-outs, macro orientation, pins and chains; its routing-layer rows, which walk every wire of the routed database,
had not ended after 30 minutes when these figures landed, so they are not judged.

========================================  ==================  ==================
Figure                                    port_route_5        port_route_8
========================================  ==================  ==================
Cells after synthesis                     32,629              31,019
Setup WNS at global route (report)        -9.3 ps             0.0 ps
Detailed route passes, time               9, 4 h 46 min       8, 4 h 49 min
Wire after detailed route                 not read            341 mm
Setup WNS, TNS in the final report        not read            -10.2 ps, -0.28 ns
Utilization at final                      52%                 52%
========================================  ==================  ==================

Views
-----

``make abstract-port ABSTRACT_SOURCE=6_final`` wrote the LEF and one Liberty view a corner, each in a session with
one corner loaded and without the SDC's driving cells, from the final database and its SPEF. The clock tree path
inside the partition, as the views state it, barely moved from the tree-stage views that the top was built on:

=========  =========================  =========================
Corner     tree stage (port_route_7)  routed (port_route_8)
=========  =========================  =========================
slow       340.2 to 432.3 ps          336.5 to 430.7 ps
fast       219.7 to 271.0 ps          213.6 to 275.5 ps
typical    265.2 to 329.5 ps          260.1 to 327.1 ps
=========  =========================  =========================

Sign-off checks of the open items
---------------------------------

``signoff run signoff/swt_port.toml --only lock,rtl,slack,clocks,electrical -j 8`` on this layout, not recorded
(a part run is not a verdict):

::

    PASS  lock         2 of 2 items passed
    OPEN  electrical   13 of 19 items passed
          fail slew/func/SS: 31 pins over; worst u_tx_link/sel_data[187]$_SDFF_PN0_/SI 0.3528 ns (at most 0.32),
               u_replay/_06088_/A 0.3444 ns
          fail slew/func/TT: 4 pins over; worst u_tx_link/_08591_/A 0.3228 ns (at most 0.32)
    OPEN  slack        52 of 54 items passed
          fail setup/func/SS: -0.010212 ns (at least 0), rst_n_q$_DFF_P_/QN to
               u_replay/g_sideband[119].u_row_icg/u_icg/ENA; 43 of 14306 endpoints miss, by 0.2836 ns in all
    FAIL  clocks       15 of 16 items passed
          fail pending/*: nothing fails under the pending row swt_port:clocks: remove the row
    FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row swt_port:rtl: remove the row
          note: not a full proof: 64 of 21376 compare points rest on 20000 random cycles
                (u_rx_link.s2_syndrome[0], u_rx_link.s2_syndrome[10], u_rx_link.s2_syndrome[11] and 61 more)

- rtl passes: the packed error counters keep their registers' names, and the row is removed. The comparison is not
  a full proof. The 32 bits of the receive CRC syndrome and the 32 of the transmit CRC data choice (64 of 21,376
  points) rest on 20,000 random cycles, since the solver did not decide their XOR cones.
- slack: setup -10.2 ps at the slow corner (43 endpoints), on the partition's reset register's fan-out to clock
  gate enables and data choices; port_route_5's -43.5 ps at the CRC data choice is gone. Hold is met.
- electrical: 31 slew pins at the slow corner, most in u_tx_link, against 14 on port_route_5. The eight scan
  outputs pass with their buffers.
- clocks passes (port skew within its limit; port_route_5 missed it by 3 ps), and its pending row is removed.

Not done: the whole sign-off run (``--record``) on this layout; the top on these views beyond global-route timing.
