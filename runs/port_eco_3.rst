port_eco_3: flavour-only ECO on port_route_11, and its sign-off (port_signoff_5)
================================================================================

port_signoff_4 left three pins over the 0.32 ns slew limit at the slow corner, all on one net: the scan flop
``u_replay/replay_data[93]`` (SDFHx1, LVT) drives ``u_replay/_06092_/A`` and the next flop's scan input. The
buffer ECO's route did not converge (port_eco_2), so the driver takes its SLVT twin, which has the same footprint
and pins: no wire changes, and the final report and the GDS are written again. ``make eco-vt-port`` (eight
threads) on port_route_11's ``6_final.odb`` with port_signoff_4's parasitics, flow ``flow/common/eco_vt.tcl``:

::

    u_replay/_06092_/A                    320.00  336.20  -16.20 (VIOLATED)
    u_replay/replay_data[212]$_SDFF_PN0_/SI  320.00  328.00   -8.00 (VIOLATED)
    u_replay/replay_data[93]$_SDFF_PN0_/QN  320.00  327.99   -7.99 (VIOLATED)
    ECO swap: u_replay/replay_data\[93\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, for ...
    ECO cells swapped to SLVT: 1, drivers left: 0
    (no slew violation after the swap, on the source's parasitics)

The variant's final report: setup WNS 0.0 ps, TNS 0, no slew pin, 52% utilization. The GDS's via cells take the
partition's prefix as the source's do. The sign-off configuration now reads this variant (``variant = "eco"`` in
``signoff/swt_port.toml``); ``make signoff`` runs the ECO from a parasitics-only run on the source database.

Sign-off
--------

``signoff run signoff/swt_port.toml -j 10 --record`` on the variant first failed only electrical, on its pending
row, which no longer named a miss; with the row removed, ``signoff run signoff/swt_port.toml -j 12 --record`` is
port_signoff_5:

::

    SIGNOFF PASS swt_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=5891.2 wire_length_um=3.2359e+05 power_mw=132.46 period_ns=0.943 setup_slack_ns=0.009318 hold_slack_ns=0.007258 timed_endpoints=45033

=====================  ===============================  ======================================
Check                  port_signoff_4 (port_route_11)   port_signoff_5 (port_eco_3)
=====================  ===============================  ======================================
verdict                SIGNOFF FAIL, 24 passed          SIGNOFF PASS, 27 passed
slack                  setup +9.3 ps, hold +7.3 ps      setup +9.3 ps, hold +7.3 ps
electrical             3 slew pins (slow)               pass
clocks                 port skew 30.6 ps                port skew 30.6 ps
ir                     0.143% VDD, 0.172% VSS           the same
mutants                pass, 6 survivors                pass, 5 survivors
=====================  ===============================  ======================================

The mutant with ``window_count == 0`` stuck at 1 in ``xbo_acked`` (``rtl/port/port_replay.sv:91``) is no longer
among the survivors: the tile bench now drains a port while a cell it sent waits on its retry timer.
