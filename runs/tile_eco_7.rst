tile_eco_7: the one ECO on the rebuilt top (tile_route_5), its route and sign-off
=================================================================================

``make eco-tile ECO_VARIANT=eco ECO_PARASITICS=build/signoff/swt_tile/parasitics NUM_CORES=12`` with the settings
of ``flow/swt_tile/config.mk`` (stage sizing and SLVT twins for setup, delay chains of HB1xp67 at a 15 ps margin for
hold, sign-off's func-mode constraints, clock nets over 55 ps at the typical corner wide, the spacing rule on long
slew nets, a route from a global route from scratch), on tile_route_5's ``base/6_final.odb`` and the extraction
that tile_signoff_7 made of it (``-D variant=base``, the same database). Twelve threads, alone on the machine but
for a CI run on seven threads during the ECO's session.

ECO session
-----------

- First start: stopped at once in the port-buffer step with ``[ERROR STA-0100] unsupported object type Port``:
  the step buffers an input port that reaches logic other than buffers, and since the scan outputs are gated by
  ``scan_en`` (commit bc8321b) the port ``scan_en`` reaches the eight AND gates directly. ``get_nets -of_objects``
  on a port object fails in the installed timer; the step now names the port's net (commit b62107e).
- The ECO's incremental global route is thrown away by a route from scratch and took 34 minutes on tile_eco_6, so
  it is now left out when ``ECO_ROUTE_FROM = global`` (same commit). The second start was stopped for that after
  its repairs (the same figures as the third) and started a third time.
- Before the ECO, in its session (sign-off's constraints, slow and fast extraction): setup -286.8 ps, TNS -80.96 ns,
  hold -33.1 ps.
- Clock slew: 8 clock nets over 55 ps at sign-off's typical corner took the double-width rule and a stronger
  driver: the trunks of strips 0 and 1 and of ``u_port0``, ``u_port1`` and ``u_port2`` (BUFx16f to BUFx24), two
  leaves of the register tree and one of the register node's gated clock (BUFx12 to BUFx16f). Four leaves that
  clocked only a load inverter were removed.
- Port buffers: one, on ``scan_en`` (8 logic pins).
- Slew: 10 buffers halfway on short nets, 26 long nets (120 to 392 um: clamp nets, the register node's
  configuration address and write data, partition outputs to the allocator) given the triple-spacing rule.
- Setup: 9 long nets on failing paths given the rule; drive-strength sizing 222 cells in four rounds (worst -311.2 ps
  in the session's view after the new rules), stage sizing 241 cells in three (-234.2 ps), SLVT twins 448 cells in
  eight (17.3% SLVT).
- Hold: 2,341 HB1xp67 cells on 1,696 pins in four rounds (10.9 ps a cell at the fast corner), 5 chains ahead of
  the endpoint on the hold path; 6 pins skipped because their setup slack leaves no room for a chain.
- After the repairs, in the session: setup -192.9 ps, TNS -25.44 ns, hold -21.7 ps. 2,352 cells added, 718 resized,
  none moved by legalization; 6,041 nets with new pins or cells (6,040 in the last start, below).

Global route from scratch
-------------------------

``flow/common/eco_route.tcl`` (``ECO_ROUTE_FROM = global``): the wires of all 85,002 signal nets destroyed, pin
access and the flow's global route: no overflow after 28 extra iterations (the base: 29), 26.46% usage,
1,980,807 um of wire (the base 1.96 m), 91,042 nets, 2,796 s.

The detailed route then stopped before its first pass::

    [ERROR DRT-0222] Pin wire14573/Y is not visited by any guide

``wire14573`` (BUFx10) drove only the leaf ``clkbuf_leaf_455_clk_core_regs``, which the ECO's clock clean-up
removed with its load inverter; its output net was left with one pin and the 19 guides of the base layout's global
route, which the route from scratch does not replace on a net that it leaves out (read in ``eco/eco_grt.odb``: the
only one of 61 one-pin nets that had guides). Two mends (commit 7c61bec): the clean-up now also removes a buffer that
drove only a removed leaf, up the branch, and the route from scratch clears every signal net's guides before its
global route. The ECO was made again from the start with both: the clean-up removed ``wire14573``, and the repairs
were the same (2,352 cells added, 718 resized, setup -192.9 ps, TNS -25.44 ns, hold -21.7 ps in the session) and routed on fourteen threads.

Second route: the wires of the 85,002 signal nets destroyed, the guides of 88,690 cleared, global route with no
overflow after 28 extra iterations (26.43%), 2,783 s.

Detailed route
--------------

On fourteen threads, alone on the machine, 25 to 32 GB. Violations after each pass: 50,377; 14,715; 12,935; 1,858;
643; 298; 154; 135; 109; 101; 68; 54; 22; 17; 17; 17; 2; 2; then 1 from the 19th pass to the 53rd (one
metal-spacing violation on M2). The base route (tile_route_5) read 49,701; 15,209; 13,300; 2,217; 651; 361; 142; 79;
57; 41; 4; 1; 1; 0. The first two passes took about 50 minutes, passes 3 to 14 about 5 to 7 minutes each, the
later passes from 20 seconds to more than 11 minutes each (the 53rd), mostly one thread busy. The router ends at a pass
with no violation or after its last pass (the ECO route sets no bound, so the router's own default holds), and
the ECO route writes no database before that. It was stopped by hand in the 53rd pass after 3 h 05 min, at the session's end, with
no database written, so this ECO has no routed layout, no sign-off and no own-check run.

What follows from it: an ECO route from a global route from scratch costs about 47 minutes of global route and more
than three hours of detailed route on this layout. The route needs a bound on its passes, so that it writes its
database with the violations left, and a scripted stage after it that routes again only the nets at those
violations; neither exists yet.

Third route: bounded passes (commits eeed509, 587b2fa)
-------------------------------------------------------

``make eco-route-tile ECO_VARIANT=eco NUM_CORES=14`` on the same ``eco/eco_grt.odb``, with
``ECO_ROUTE_END_ITERATION = 20`` and, in that run, three repair rounds that destroyed the wires of the signal nets
named at each violation left and called ``detailed_route`` again in the same session. Alone on the machine but for
sign-off's exceptions check on the base layout (four threads, nice) during the global route and the first passes.

- Global route from scratch: the same 85,002 wires destroyed and 88,690 guides cleared, no overflow, 2,371 s; the
  checkpoint ``eco/eco_global.odb`` was written after it.
- Detailed route: the same counts pass by pass as the second route (50,377; 14,715; 12,935; ... 17; 2; 2; then 1
  from the 19th pass), so the router repeats at a fixed thread count. It ended at its 21st pass with 1 violation,
  7,968 s, 1,796,631 um of wire and 1,180,793 vias::

      violation type: Metal Spacing
          srcs: net:u_xbar/gen_port_slice\[1\].u_slice/_1405_ net:u_xbar/net23779
          bbox = (267.1780, 228.0420) - (267.2330, 228.0600) on Layer M2

- Repair round 1 destroyed the wires of those two nets and called ``detailed_route`` again. It was no incremental
  route: the router assigned tracks to every wire of the block again (434,046 vertical and 324,367 horizontal) and
  worked through its first pass over the whole block, at the pace of a route from scratch (10% in 1 min 38 s), with
  55 violations at 40% and 56 at 60% after ten minutes. It was stopped there, since its end would have come after
  the session's time for sign-off; the database of the 21st pass was lost with it, since the script wrote none before
  the repair rounds.

What follows from it: the repair rounds are taken out (commit 587b2fa), and the route writes its routed block
(``eco/eco_route.odb``) before fill, so that a bounded route's result is kept and ``ECO_ROUTE_FROM=routed`` finishes
the variant from it. With the bound, a new route of this ECO takes about 40 minutes of global route (or none, from
``eco/eco_global.odb``) and 2 h 13 min of detailed route, and leaves the one M2 spacing violation above to
sign-off's routing check. A repair of that violation at the two nets alone is still to be found; the session's
sign-off ran on the base layout instead (tile_signoff_8).

The whole sign-off of the base layout (tile_signoff_8, runs/tile_route_5.rst) also fails port_buffers at nine ports:
``scan_en`` and ``scan_out[0]`` to ``scan_out[7]``, each driven by the AND gate that the scan stitch adds after
placement's port buffers. This ECO buffers ``scan_en`` only, so its port step now also buffers an output port driven
by a cell other than a buffer (``flow/common/eco.tcl``); a probe of that condition on ``base/6_final.odb`` finds
exactly the eight scan outputs. ``eco/eco_grt.odb`` was made before that change, so the next ECO is made again from
the start.
