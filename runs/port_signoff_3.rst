port_signoff_3: the partition's sign-off run on port_route_8, recorded
======================================================================

``signoff run signoff/swt_port.toml -j 4 --record`` on port_route_8's routed partition (``6_final.odb`` and
``6_final.gds``), commit a56898f, beside the top's detailed route on ten threads. It took 69 minutes and wrote
``runs/signoff.csv``.

::

    SIGNOFF OPEN swt_port (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=31009 die_area_um2=22698 core_area_um2=21415 cell_area_um2=5980.6 wire_length_um=3.4099e+05 power_mw=133.1 period_ns=0.943 setup_slack_ns=-0.010212 hold_slack_ns=0.00759 timed_endpoints=45018 exceptions=2 excepted_endpoints=0

=====================  ===============================  ======================================
Check                  port_signoff_2 (port_route_5)    port_signoff_3 (port_route_8)
=====================  ===============================  ======================================
slack                  setup -43.5 ps, hold -3.1 ps     setup -10.2 ps (43 endpoints), hold
                                                        +7.6 ps
electrical             14 slew pins, 8 scan outputs     31 slew pins at the slow corner, 4 at
                       without a port buffer            the typical one
clocks                 port skew 50.1 ps                pass
rtl                    48 registers paired wrongly      pass (64 CRC compare points on 20,000
                                                        random cycles, not a full proof)
others (21)            pass                             pass
=====================  ===============================  ======================================

The two open checks are rows of ``signoff/pending`` (``swt_port:slack``, ``swt_port:electrical``). The worst setup
path runs from ``rst_n_q`` to the enable of a sideband row's clock gate in ``u_replay``; the slew misses are on
``u_tx_link``'s data choice and ``u_replay``'s read data. Both are to be mended by an ECO on the routed database
(``make eco-port``); it was not run, since its detailed route needs about 17 GB beside the top's route.

Mutants pass their bar (90% of all, 85% of the control set, by the design's own bench). The survivors that the
run names still need better tests (row ``port_mutants`` of ``signoff/pending``):

- ``rtl/common/cell_icg.sv:9``, a RAM's clock inverted at the pin of an ingress entry's clock gate
- ``rtl/port/port_replay.sv:99``, ``window_count != 0`` stuck at 1 in the retry timer's expiry
- control: ``rtl/port/port_regs.sv:179`` (``~rst_n`` inverted in the response load),
  ``rtl/port/port_regs.sv:142`` (bit 12 of counter 60 stuck at 0), ``rtl/port/port_rx_link.sv:319``
  (``s2_valid & is_data`` stuck at 1 in the third stage's load)

Coverage reached 100% of lines and branches. The drop and the rest of the layout checks pass.
