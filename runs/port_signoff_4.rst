port_signoff_4: the partition's sign-off run on port_route_11, recorded
=======================================================================

``signoff run signoff/swt_port.toml -j 10 --record`` on port_route_11's routed partition (``6_final.odb`` and
``6_final.gds``), flow of commit 2cbec35, beside the top's placement on five threads. It took 11 minutes and
wrote ``runs/signoff.csv``.

::

    SIGNOFF FAIL swt_port (not signed off): 24 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=30855 die_area_um2=22698 core_area_um2=21415 cell_area_um2=5891.2 wire_length_um=3.2359e+05 power_mw=132.46 period_ns=0.943 setup_slack_ns=0.009318 hold_slack_ns=0.007258 timed_endpoints=45033 exceptions=2 excepted_endpoints=0

slack and clocks fail only on their pending rows, which no longer name a miss:

::

    FAIL  slack        54 of 55 items passed
            fail pending/*: nothing fails under the pending row swt_port:slack: remove the row
    FAIL  clocks       15 of 16 items passed
            fail pending/*: nothing fails under the pending row swt_port:clocks: remove the row
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 3 pins over; worst u_replay/_06092_/A 0.3362 ns (at most 0.32),
                 u_replay/replay_data[212]$_SDFF_PN0_/SI 0.328 ns (at most 0.32)

=====================  ===============================  ======================================
Check                  port_signoff_3 (port_route_8)    port_signoff_4 (port_route_11)
=====================  ===============================  ======================================
slack                  setup -10.2 ps, hold +7.6 ps     setup +9.3 ps, hold +7.3 ps
electrical             31 slew pins (slow)              3 slew pins, the same in every mode
clocks                 pass                             pass: port skew 30.6 ps (at most 47.15)
                                                        at the slow corner, 23.8 ps typical,
                                                        20.6 ps fast; clock slew 29.3 ps
ir                     0.103% VDD, 0.151% VSS           0.143% VDD, 0.172% VSS (at most 0.4%)
mutants                pass, 5 survivors                pass, 6 survivors
others                 pass                             pass
=====================  ===============================  ======================================

The drop rose with the narrower grid stacks and stays well inside the partition's 0.4%. The rows
``swt_port:slack`` and ``swt_port:clocks`` are removed from ``signoff/pending``. The three slew pins are left to
an ECO on the routed database (``make eco-port``, with this run's parasitics).

The mutants check passes, with 90.0% of all and 80.0% of the control set caught by the design's own bench. The
survivors:

- ``rtl/common/cell_icg.sv:9``, a RAM's clock inverted at the pin of an ingress entry's clock gate
- ``rtl/port/port_replay.sv:108``, ``window_count != 0`` stuck at 1 in the retry timer's expiry
- control: ``rtl/port/port_replay.sv:91``, twice (``beat_valid`` stuck at 0, and ``window_count == 0`` stuck at
  1, in the window-empty flag ``xbo_acked``), ``rtl/port/port_regs.sv:179`` (``~rst_n`` inverted in the response
  load), ``rtl/port/port_rx_link.sv:333`` (``s2_valid & is_data`` stuck at 1 in the third stage's load)

The two at ``port_replay.sv:91`` are new: that flag came with the drain ports after port_signoff_3. They are in
the row ``port_mutants``.
