tile_eco_6: the one ECO on the mended RTL's routed top, routed
============================================================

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
