tile_eco_6: the one ECO on the mended RTL's routed top, its detailed route
=========================================================================

The ECO's session (``make eco-tile ECO_VARIANT=eco``, settings of ``flow/swt_tile/config.mk``, on tile_route_4's
``6_final.odb`` with the extraction of the partial sign-off run ``build/signoff/swt_tile_base``) is recorded in
runs/tile_route_4.rst: 901 cells added, 824 resized, none moved, 3,679 nets routed again, estimated setup -148.8
ps and hold -25.7 ps in its session. Its first detailed route was stopped in the first pass for time.

Detailed route
--------------

``make eco-route-tile ECO_VARIANT=eco NUM_CORES=12`` on the kept ``eco/eco_grt.odb``, alone on the machine but
for flat timing on four threads during its first 25 minutes.

- Attempt 1: first pass 42,788 violations in 32 minutes (the same count as the stopped route of the session
  before: the router repeats at a fixed thread count), second pass 10,489. In the third pass the router met
  DRT-1231, ``Pin u_uplink/u_tx/up_tx_data\[151\]$_DFFE_PP_/SE does not have access point``, on a cell that the
  ECO did not touch, and ``scripts/eco_route.sh`` stopped it after 1 h 16 min and started attempt 2 with that
  flop mirrored in its site and its nets routed again.
- Attempt 2: first pass 42,799, second 10,546 (34 minutes), and in the third pass DRT-1231 again, on
  ``u_uplink/u_rx/up_xbi_data\[34\]$_DFF_P_/SI``, another flop that the ECO did not touch; stopped after 1 h 16
  min. Attempt 3 started at once with both flops mirrored.
- Attempt 3: first pass 41,999, second 10,337, and in the third pass DRT-1231 on
  ``u_xbar/gen_port_slice\[3\].u_slice/out_data\[217\]$_SDFF_PN0_/SE``, a third untouched flop. Attempt 4 started
  with the three flops mirrored and was stopped by hand after a few minutes: at 1 h 45 min a route it could not
  have ended with time left for the sign-off. The pin list (``eco/eco_route_pins.txt``) stays with
  ``eco/eco_grt.odb`` in the build folder, so ``make eco-route-tile ECO_VARIANT=eco`` starts with the three
  mirrored.
- The three flops' neighbours in their rows (read from ``eco_grt.odb``: abutting HB1xp67 hold cells, a clock
  leaf buffer, other scan flops) are the same cells as in the base layout, which routed without DRT-1231, so the
  ECO's cells do not stand next to them; what changes their access in the third pass was not found. The script
  that mirrors one flop an attempt costs a whole route for each pin, which this ECO cannot afford.
- In each attempt the first two passes follow the course of a route from scratch (the base route's: 48,593 and 15,261), not of the
  earlier ECOs' routes (tile_eco_4: 340 nets routed again, 2,674 violations after the first pass). The ECO's
  clock nets taken wide and the 60 nets given the spacing rule run through the spine, where the base route is
  densest; which of its changes made the router move so much of the layout was not read. A lead, not followed up: the
  ECO's incremental global route took 34 minutes, about a full global route's time, and an open upstream change
  to the global router ("grt: ensure only modified nets are rerouted", OpenROAD pull request 5997) describes an
  incremental route on a database read from disk that sets up every net for rerouting.

Route on the ECO's guides, every wire destroyed (attempt 5)
------------------------------------------------------------

``make eco-route-tile ECO_VARIANT=eco NUM_CORES=12`` at commit eed2afb (``ECO_ROUTE_FROM_GUIDES = 1``, later
``ECO_ROUTE_FROM = guides`` in ``flow/common/eco_route.tcl``), alone on the machine, with no pin mirrored: the wires of
all 83,322 routed signal nets of ``eco/eco_grt.odb`` were destroyed, and the router ran on the guides of the ECO's
incremental global route. A reading of a public copy of the router's source (FlexDR::main; the installed build
was not read), not tested: a net read with a wire counts as having its initial routing, the first three passes
then add to their workers only the nets without one, and the three DRT-1231 stops all fell in the third pass, on
pins of nets that kept their wires.

- No DRT-1231 in ten passes.
- Violations after each pass: 57,095; 19,087; 17,919; 5,845; 4,289; 3,892; 3,843; 3,794; 3,538; 3,435. The base
  route on its own global route (tile_route_4) read 48,593; 15,261; 13,556; 1,882; 511; 159; 70; 38; 38; 0.
- From the sixth pass on, a pass took about 9 to 12 minutes with 28 to 34 minutes of processor time on twelve
  threads: the violations lie in few places. After the seventh pass: mostly end-of-line keep-outs and shorts on M2
  to M4 (eolKeepOut 501, 468, 541; shorts 443, 290, 208), 143 cut spacings on V3.
- Stopped by hand after 3 h 34 min, in the eleventh pass, as not converging. No database was written.

Global route from scratch on the ECO's database
-----------------------------------------------

A probe script outside the flow, run in the flow's environment (``make ... run`` with the top's configuration and
variant ``eco``, eight threads, 20 minutes), read ``eco/eco_grt.odb``, destroyed every signal wire, ran
``pin_access`` (286 s) and ``global_route`` with the flow's arguments (``-congestion_iterations 30
-congestion_report_iter_step 5 -verbose``): no overflow after 13 extra iterations, in 766 s, total usage 26.17% and
1,936,234 um of wire. The base layout's global route (tile_route_4) needed 12 extra iterations, 881 s, 26.08% and
1,938,857 um. The ECO's incremental global route on the same netlist took 2,026 s and printed no overflow figure.
So the ECO's netlist routes globally without overflow; whether the incremental guides cause the detailed route's
stall was not shown. These steps are now the option ``ECO_ROUTE_FROM = global`` of ``flow/common/eco_route.tcl``,
which the top's configuration sets.

Route from a global route from scratch (attempt 6)
----------------------------------------------------

``make eco-route-tile ECO_VARIANT=eco NUM_CORES=12`` with ``ECO_ROUTE_FROM = global`` (``flow/swt_tile/config.mk``),
alone on the machine: every signal wire destroyed (83,322 nets), pin access and global route in 1,113 s with the
same figures as the probe (no overflow after 13 extra iterations, 26.17%, 1,936,234 um). Detailed route: 51,327
violations after the first pass (30 minutes; the base route 48,593, the route on the ECO's guides 57,095), 15,221
after the second (41 minutes; the base route 15,261, the route on the guides 19,087), no DRT-1231, the course of
the base route so far. It was stopped at the session's end; no database was written. Whether it converges is open.
