port_route_11: narrower grid stacks, a trimmed delay chain, a slew margin
=========================================================================

The partition rebuilt from synthesis in an empty build folder on eleven threads, on the RTL of port_route_10,
with three flow changes, each aimed at a miss of port_route_10:

- The M2 to M5 via stacks of the grid take at most two cuts across the M5 strap (``add_pdn_connect -max_columns
  2``). With six, each stack's M3 pad spanned six M3 tracks, and detailed route took over four hours.
- After the tree, delay buffers come out of the chain that the tree builder put ahead of the registers without a
  clock gate (``port_registers_balance`` in flow/common/clock.tcl), as many as bring the port registers nearest
  their mean. port_route_10 failed port skew by 21 ps.
- Repair leaves a 15% slew margin (``SLEW_MARGIN``). port_route_10 had 48 pins over the slew limit after routing.

Commands: ``make synth-port floorplan-port place-port``, ``make stage-port STAGE=cts``, ``make stage-port
STAGE=grt``, the tree-stage views, ``make stage-port STAGE="do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc"``, ``make stage-port STAGE="do-finish do-gds"``, ``scripts/uniquify_gds.py`` (19 via cells) and
the views from the final database, one corner a session.

Clock tree
----------

The tree builder gives the 258 port registers without a clock gate (the PCS, crossbar and credit output
registers) a tree of their own, ``clk_core_regs``, behind seven delay buffers of 25.8 ps. They came 40 to 70 ps
after the gated ones, in two groups:

::

    clock: 1399 port registers, 258 of them on clk_core_regs behind 7 delay buffers of 25.8 ps; from 367.6 to
      421.9 ps, mean 387.2; 1 buffers out gives 29.6 ps at most from the mean
    clock: port registers from 367.6 to 412.0 ps, mean 383.0, after 1 delay buffers out; 46 beyond 25.0 ps
    (macro clock buffers hung on the register tree)
    clock: 1399 port registers, 258 of them on clk_core_regs behind 6 delay buffers of 26.0 ps; from 367.6 to
      425.1 ps, mean 385.7; 1 buffers out gives 31.1 ps at most from the mean
    clock: port registers from 363.2 to 412.0 ps, mean 381.6, after 1 delay buffers out; 46 beyond 25.0 ps

The step runs before and after the macros' clock buffers are hung on the register tree, since their load brings
its registers later again. Two attempts before it failed on the same tree: moving each late register up one level
loaded the upper nets and widened the spread to 345.1 to 548.1 ps, and moving late leaves up gave 367.6 to 492.9
ps. Neither was kept.

Global and detailed route
-------------------------

At global route: setup +2.9 ps, TNS 0 (flow report), 87 slew buffers, 573 hold buffers, 391 mm of wire, overflow
0. The flow's own drop analysis at placement read 0.39% on ``VDD`` with the narrower stacks, against 0.24% with
six cuts on the same pitch (runs/port_place_2.rst).

::

    [INFO DRT-0199]   Number of violations = 15395.    pass 0, 16 min 36 s
    [INFO DRT-0199]   Number of violations = 2654.
    [INFO DRT-0199]   Number of violations = 2054.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:38:49, elapsed time = 01:26:34, memory = 16841.93 (MB), peak = 20269.71 (MB)
    Total wire length = 323592 um.   Total number of vias = 410016.

Final report: setup WNS 0.0 ps, TNS 0 (worst slack +0.03 ps), 3 slew pins, 52% utilization.

========================================  ==================  ==================
Figure                                    port_route_10       port_route_11
========================================  ==================  ==================
Grid stacks, cuts across the strap        6                   2
Port registers at the tree (estimate)     not read            363.2 to 412.0 ps
Setup WNS at global route (report)        -1.1 ps             +2.9 ps
Hold buffers at global route              436                 573
Detailed route, first pass                19,644, 44 min      15,395, 17 min
Detailed route, stage time                4 h 36 min (11)     1 h 29 min (11)
Wire after detailed route                 345 mm              324 mm
Setup WNS in the final report             -18.5 ps            0.0 ps
Slew pins in the final report (slow)      48                  3
========================================  ==================  ==================

The sign-off run on this layout is port_signoff_4.
