port_route_10: the partition on the current RTL routed and streamed
===================================================================

The partition rebuilt from synthesis in an empty build folder on eleven threads, on the RTL with the drain ports
(the partition's files are those of port_route_9): ``make cts-port``, ``make stage-port STAGE=grt``, the tree-stage
views for the top (``make abstract-port ABSTRACT_SOURCE=4_cts``), detailed route (``make stage-port
STAGE="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"``), fill, the final report and the GDS (``make
stage-port STAGE="do-finish do-gds"``), the via cells renamed (``scripts/uniquify_gds.py``, 20 cells), and the
views from the final database, one corner a session (``make abstract-port ABSTRACT_SOURCE=6_final``). The top's
tree and global route (tile_cts_9) ran beside it on four threads.

Synthesis to global route repeat port_route_9: 31,420 placed cells, SLVT 21.7%, setup at global route -1.1 ps
(flow report), 436 hold buffers at global route, 420 mm of global-route wire, overflow 0.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 19644.    pass 0          44 min
    [INFO DRT-0199]   Number of violations = 3746.     pass 1
    [INFO DRT-0199]   Number of violations = 3085.     pass 2
    [INFO DRT-0199]   Number of violations = 355.      pass 3
    [INFO DRT-0199]   Number of violations = 64.       pass 4
    [INFO DRT-0199]   Number of violations = 25.       pass 5 (guides)
    [INFO DRT-0199]   Number of violations = 20.       pass 6 (guides)
    [INFO DRT-0199]   Number of violations = 0.        pass 7 (stubborn tiles)
    [INFO DRT-0267] cpu time = 46:42:22, elapsed time = 04:29:58, peak = 28187.65 (MB)
    Total wire length = 344689 um.   Total number of vias = 440740.
    Elapsed time: 4:35:41 (the route stage with pin access and fill cells)

Clean in eight passes, as port_route_8. The cause of the route's length is read in the pending row
port_route_time: the grid's M2 to M5 via stacks (46,198 on the floorplan database, each with a six-cut V2 array).

Finish
------

::

    finish report_tns   tns max -18.50
    finish report_wns   wns max -18.50      u_tx_link/send_beat_copy[15] to u_tx_link/sel_crc_data[6]
    max slew violation count 48             worst u_tx_link/_05974_/A 360.0 ps against 320.0
    Design area 11153 um^2 52% utilization.

========================================  ==================  ==================
Figure                                    port_route_8        port_route_10
========================================  ==================  ==================
RTL                                       a56898f             drain ports (S5)
Cells after synthesis                     31,019              30,855
Setup WNS at global route (report)        0.0 ps              -1.1 ps
Detailed route passes, stage time         8, 4 h 54 min (12)  8, 4 h 36 min (11)
Wire after detailed route                 341 mm              345 mm
Setup WNS, TNS in the final report        -10.2 ps, -0.28 ns  -18.5 ps, -0.02 ns (one endpoint)
Slew pins in the final report (slow)      not read            48
Utilization at final                      52%                 52%
========================================  ==================  ==================

The views from the final database give a clock tree path from 286.1 to 449.6 ps at the slow corner, 175.3 to
273.6 ps at the fast one and 215.5 to 330.1 ps at the typical one (the values of the views' clock tree path arcs).

Sign-off checks on this layout
------------------------------

``signoff run signoff/swt_port.toml --only lock,slack,clocks,electrical -j 8`` on the final database, not recorded
(a part run is not a verdict; the whole run takes about 70 minutes and did not fit this session):

::

    PASS  lock         2 of 2 items passed
    OPEN  electrical   10 of 19 items passed
          fail slew/func/SS: 48 pins over; worst u_tx_link/_05974_/A 0.36 ns (at most 0.32)
          fail slew/func/TT: 21 pins over; worst u_replay/_10266_/C 0.3344 ns
          fail slew/func/FF: 26 pins over; worst u_replay/_10266_/C 0.3436 ns
    OPEN  slack        52 of 54 items passed
          fail setup/func/SS: -0.018503 ns, u_tx_link/send_beat_copy[15] to u_tx_link/sel_crc_data[6];
               1 of 14310 endpoints miss
    FAIL  clocks       6 of 15 items passed
          fail port_skew/func/SS/clk_core: 0.068552 ns (at most 0.04715), u_replay/xbo_acked at 0.4333,
               mean 0.3648; 77 of 1405 port registers over
          fail port_skew/func/FF/clk_core: 0.054644 ns, u_tx_link/beat_data[58] at 0.2683, mean 0.2137
          fail slew/func/TT: 86.613 ps (at most 60), u_tx_link/beat_data[58]/CLK; 1 of 6372 pins over
    figures: period_ns=0.943 setup_slack_ns=-0.018503 hold_slack_ns=0.006301

- slack: one endpoint misses setup by 18.5 ps (port_route_8: 43 endpoints, -10.2 ps); hold passes by 6.3 ps.
- electrical: 48 slew pins at the slow corner against 31 on port_route_8, again mostly in u_tx_link and u_replay.
- clocks fails where port_route_8 passed: the port registers' clock spreads by 68.6 ps against 47.15 ps at the
  slow corner, the latest the acknowledged-cell output register that the drain added (u_replay/xbo_acked), and one
  register of u_tx_link sees 86.6 ps of clock slew at the typical corner. The tree was not read further.

These are for an ECO on the routed database (``make eco-port``), which takes the parasitics of a whole sign-off
run; neither has been run on this layout.
