port_signoff_2: the partition's sign-off run, recorded
======================================================

``signoff run signoff/swt_port.toml -j 5 --record`` on the same routed partition as port_signoff_1 (port_route_5's
``6_final.odb`` and ``6_final.gds``; partition RTL unchanged since commit 1805d8d), on commit 7b2292c's bench and
constraints with the open items under their sign-off keys. It took 58 minutes beside the top's detailed route and
wrote ``runs/signoff.csv``.

::

    SIGNOFF OPEN swt_port (not signed off): 23 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=32555 die_area_um2=22698 core_area_um2=21415 cell_area_um2=6196.4 wire_length_um=3.6974e+05 power_mw=133.56 period_ns=0.943 setup_slack_ns=-0.043542 hold_slack_ns=-0.003091 timed_endpoints=44838 exceptions=2 excepted_endpoints=0

==========================  ==================  ==================
Check                       port_signoff_1      port_signoff_2
==========================  ==================  ==================
gatesim                     fail                pass (22 of 22)
structure                   fail                pass (7 of 7)
record                      error               recorded
rtl, slack, clocks,         fail                open (each a row of signoff/pending)
electrical
others (19)                 pass                pass
==========================  ==================  ==================

The four open checks fail with the same figures as before, since the layout is the same: setup -43.5 ps and hold
-3.1 ps, port skew 50.1 ps against 47.15 ps, 14 slew misses and the eight scan outputs without a port buffer, and
48 registers whose next state the rtl check pairs wrongly. The ECO that mends the first three is not routed yet
(runs/port_eco_1.rst).
