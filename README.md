# Calendula-SWT switch tile

Calendula-SWT is a six-port switch tile for the scale-up fabric of an AI accelerator pod, in ASAP7 at 1.06 GHz
(`clk_core`, 0.943 ns). Each port partition (`swt_port`, placed six times) terminates one 256-bit link to an
Ethernet PCS: it checks the per-hop CRC-32, runs link-level retry from a replay buffer of two 256x128 SRAMs, buffers
cells per virtual channel in eight 128x64 register files and looks up their output port in a 128-entry route table.
The top (`swt_tile`) joins the six ports and a 256-bit uplink to the central fabric through a 7x7 crossbar and its
allocator. Ports 3 to 5 sit on a switched rail, `VDD_P`, which an always-on sequencer drains, clamps and turns off.

![Routed top, run tile_route_5, from the flow's routing image: six partitions in two rows, the spine between them](doc/figures/tile_final.png)

![Routed partition, from the flow's final report image, run port_route_12](doc/figures/port_final.png)

**Status: the RTL of both levels is mended for six faults, the owner watch's view of the uplink twice. The partition is signed off on it (SIGNOFF PASS,
port_signoff_7). The top's last finished layout, tile_route_5, is of the RTL of commit 597bd5b, before the owner
watch's uplink mend (commit 1721714); its whole sign-off reads SIGNOFF OPEN (tile_signoff_8, recorded: 25 passed;
open setup, hold, clock skew and slew, electrical and the drc's 'tool:' row, each on the pending list), and every
figure of the top below is of that layout. The top of the current RTL is to be laid out again from synthesis and
has no layout yet: on a new machine, about twice as slow a thread, the partition's rebuild (port_route_13, which
repeats port_route_12 pass for pass) took the session, and the top waits for its final views. tile_route_5's ECO
(tile_eco_8) was never detailed-routed.** Each fault
was mended at its cause, with a test in the project's benches or checks that fails on the RTL before the mend and
passes after it (runs/rtl_mends_1.rst, runs/rtl_mends_2.rst, runs/rtl_mends_3.rst):

- an open cell whose sender stops sending no longer holds its output VC, or the uplink FIFO behind it, without
  bound: after `STALL_LIMIT` cycles of waits the tile cuts it with a poisoned tail, on every output including the
  uplink's (review cases `s1_open_cell`, `s1_open_uplink`; bench run `open_cells`);
- a cell that the fabric leaves open on one VC is cut in the same way while the fabric goes on sending beats of
  other VCs or configuration reads, and a cell whose next beat waits in the uplink FIFO, or in the fabric while
  `up_rx_ready` is 0 behind a data beat, is not cut: the uplink counts as sending on VC v while a beat of v is
  offered, in its input register or in a data entry of its FIFO, while a tail is owed on v, and on every VC while a
  beat waits behind a data beat at the FIFO's head (review case `s1_open_fabric`; bench run `open_cells`);
- the retry timer does not run during a replay, so `RETRY_TIMEOUT` 1 and 2 send copies (partition bench
  `retry_short_timeout`);
- idle flits carry the next number to be sent after a replay that the acknowledgment overtakes
  (`idle_seq_after_replay`);
- `vddp_en` is `vddp_en_q` or `test_mode` after the register, so scan shift no longer drives the rail enable (the
  tile's scan shift checks `vddp_en` at every shift edge; on the final netlists it never leaves 1);
- `port_replay.sv` declares its replay flags before the retry timer reads them, so every RTL file reads in
  `read_slang` with no compatibility option (`make check-rtl-read`, in CI).

The allocator also keeps a reset register for each of its twelve register groups, since its one reset register
gave the previous layout's worst setup path, and each top `scan_out` is gated by `scan_en`, so that no scan output
is unknown after reset in functional mode.

The partition's layout is the one of port_route_12 and its ECO; its sign-off on the current RTL (port_signoff_7,
recorded) reads SIGNOFF PASS in all three modes: setup +12.9 ps, hold +2.3 ps, port skew 25.8 ps against 47.15 ps,
static drop 0.139% and 0.151% against 0.4%. The top was rebuilt from synthesis on the partition's final views
(until now it was built on the partition's global-route views, whose clock latency is about 40 ps higher, and missed
hold on the final ones): placed WNS -147.1 ps (tile_place_10, worse than tile_place_9's -82.5 ps), no overflow after
29 extra iterations of global route, and no violation after fourteen detailed-route passes (tile_route_5, 1 h 21 min
on twelve threads, 1.79 m). The whole sign-off run on this base layout (tile_signoff_8, `-D variant=base`, fourteen
jobs, alone on the machine, 1 h 11 min, recorded) reads SIGNOFF OPEN with 25 checks passed, among them routing (no
violation, short or open), exceptions (the false path to `scan_out`, which the new gate left with no path in
sign-off's modes, is now in the flow's constraints alone), goals, bench, coverage, mutants, gatesim, equiv, lvs and ir;
open: setup -286.8 ps at 1,017 endpoints (the grant loop), hold met at the slow corner, -14.9 ps typical and -47.4 ps
fast (921 endpoints, the worst at PCS inputs into the partitions), 56 slew pins, one capacitance pin and nine ports
(`scan_en` and the eight gated `scan_out`) with no buffer between port and logic, port skew 82.4 ps and clock slew
122.9 ps; the drop is 1.95% against 2.0%, and the drc fails the same two rules over the partitions' SRAMs as before,
a 'tool:' row whose stand-in passes. Its figures are those of tile_signoff_7's partial runs on the same database. The four-state reset and power-cycling benches now pass on
the final netlists, and so does the tile's scan shift (8 chains). The layout before it (tile_route_4, on the RTL
before the two latest mends and the reset copies) read setup -205.7 ps and hold -36.6 ps at sign-off
(tile_signoff_6), and its one ECO (tile_eco_6) was never routed (runs/tile_eco_6.rst); its databases are no longer
built. The tile bench, coverage and the mutant check pass on the current RTL (26 of 30 and 20 of 20 caught).

The top's figures in the table below are from tile_signoff_8 where they say so, and older rows name their runs.
`make signoff` builds the top as its base layout, the layout of record, and judges it; the top's ECO (`make
eco-chain-tile`, variant `eco`, with the settings in `flow/swt_tile/config.mk`) is left out of it until it has a finished
route. That ECO on tile_route_5 (tile_eco_7, runs/tile_eco_7.rst) added 2,352 cells (2,341 hold
cells on 1,696 pins) and resized 718, and its session estimated setup -192.9 ps and hold -21.7 ps against -286.8 ps
and -33.1 ps before; its global route from scratch had no overflow, and its detailed route (fourteen threads)
held one metal-spacing violation on M2 from its 19th pass to its 53rd and was stopped after 3 h 05 min with no
database written. Bounded at 20 passes, the same route repeated pass for pass and ended with that one violation
after 2 h 13 min; a repair round that routed its two nets again in the same session routed the whole block anew and
was stopped, and its database was lost with it. The route now writes its routed block before fill
(`eco/eco_route.odb`) and leaves a violation to sign-off's routing check; a repair of the one violation at its two
nets alone is still to be found. The ECO was then made again with a buffer on each scan output as well (tile_eco_8,
runs/tile_eco_8.rst: the same repairs and estimate, 2,360 cells added), and its global route from scratch has no
overflow (25 extra iterations) and is saved as a checkpoint; its detailed route has not run. The chain of four ECOs of the layout of commit
d4e9afa (settings in that commit's Makefile, scripts `flow/common/eco.tcl` and `flow/common/eco_vt.tcl`) stays in
the tree.

**RTL:** the freeze of commit fc300f9 ended with the four mends (commits c6aa29a, d4ee795 and 5b36f88, the last
moving the owner watch's loads off the grant loop's start registers with the same function); since then commit
3a3446d changed the owner watch's rule for the uplink and added the allocator's reset copies, and commit 597bd5b
moved two declarations. An RTL change still
needs a reason from a report, a review or a failing test, named in its commit and in `runs/`, and CI runs coverage
at both levels.

Figures are from the runs that each row names, and the commit of each run is in its record. Timing and power
figures that involve the SRAMs are estimates, since their views are typical only (timed with 10% derates).
`make` rebuilds both levels from the committed files; the databases are not in the repository.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Permutation line rate | at least 99.9% | 99.98% | bench `test=workload`, `signoff run signoff/swt_tile.toml --only bench`, commit 3b19be8 |
| Acknowledgment latency | at most 8 cycles | 6 | bench `test=latency`, commit 3b19be8 |
| Cut-through head latency | at most 16 cycles | 12 | bench `test=latency`, commit 3b19be8 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 on the current RTL (commit 1721714 with its bench phases, runs/rtl_mends_3.rst) as on the RTL of commit 597bd5b; survivors `tile_xbar_slice.sv:48`, `port_framer.sv:115`, `tile_alloc.sv:886` and `port_ingress.sv:92`, each read from the RTL or traced as unobservable at the pins (signoff/pending); 23 of 30 before the bench's `open_cells` run and last `window` phase | `signoff run signoff/swt_tile.toml --only lock,design,bench,coverage,mutants` on the RTL of commit 3a3446d (runs/rtl_mends_2.rst); earlier on the bench of commit 4ba1281 (runs/rtl_mends_1.rst) |
| Line and branch coverage | 90% | 99.68% of lines and 99.14% of branches on the current RTL (7 of 7 items, runs/rtl_mends_3.rst); partition 100% / 100% (port_signoff_7) | same run; port_signoff_7 |
| Setup at placement, `swt_port` (slow, 5% OCV) | WNS no worse than -47 ps | 0.0 ps on the mended RTL (port_route_12); at global route +2.9 ps; routed, in the flow's final report, worst slack +17.7 ps with no slew pin; before the mends 0.0 ps and +9.3 ps at sign-off (port_route_11, port_signoff_5) | runs/port_route_12.rst, runs/port_route_11.rst |
| Setup at placement, `swt_tile` (slow, ideal clocks) | WNS no worse than -47 ps | missed after three attempts: -95.8 ps, TNS -17.6 ns, 454 endpoints in `u_alloc` (scan flops sized, tile_place_7); -103.4 ps, TNS -2.8 ns, 113 endpoints with the allocator's flags registered (tile_place_8); -95.3 ps on the routed partition's views (tile_cts_11); on the mended RTL -82.5 ps, TNS -4.06 ns, 149 endpoints with the allocator's guide 120 um wide (tile_place_9); on the RTL of commit 597bd5b and the partition's final views -147.1 ps, TNS -10.25 ns (tile_place_10, runs/tile_route_5.rst); routed, -206.2 ps at sign-off on the RTL before the mends (tile_signoff_2) | runs/tile_place_7.rst, runs/tile_place_8.rst, runs/tile_cts_11.rst, runs/tile_place_9.rst, runs/tile_route_3.rst |
| Global-route overflow | 0 | 0 (partition, port_route_9); top 1,818 at placement (tile_place_10), 0 at global route after 29 extra iterations (tile_route_5, 1.96 m), and the ECO's global route from scratch 0 after 28 (tile_eco_7, 1.98 m); earlier 1,320 at placement (tile_place_8), 0 after 14 extra iterations (tile_cts_8) | runs/port_route_9.rst, runs/tile_place_8.rst, runs/tile_cts_8.rst |
| Detailed route | no violation | partition on the mended RTL 0 after nine passes (port_route_12: 2 h 03 min on ten threads beside other runs, 330 mm); before the mends 0 after nine passes (port_route_11: 1 h 29 min on 11 threads), top on the RTL of commit 597bd5b 0 after fourteen passes (tile_route_5: 1 h 21 min on twelve threads, 1.79 m), and its ECO's route from scratch 1 from its 19th pass to its 53rd, stopped unfinished (tile_eco_7: 3 h 05 min on fourteen threads); on the RTL before the two latest mends 0 after ten passes (tile_route_4: 1 h 43 min on ten threads, 1.78 m); before the mends 0 after nine passes (tile_route_3: 1 h 07 min, 1.72 m) | runs/port_route_12.rst, runs/port_route_11.rst, runs/tile_route_5.rst, runs/tile_eco_7.rst, runs/tile_route_4.rst, runs/tile_route_3.rst |
| SLVT share | at most 28% of cells | 24.3% (partition placed, port_route_12); top 19.5% of 67,237 cells placed on the RTL of commit 597bd5b (tile_place_10), 18.7% placed on the mended RTL (tile_place_9), 15.9% of 81,467 cells routed (tile_route_4); 15.6% of 81,284 routed before the mends | `scripts/vt_share.py`, runs/port_route_12.rst, runs/tile_place_9.rst, runs/tile_route_3.rst |
| Clock insertion and skew | 600 ps, 100 ps | on the rebuilt base layout of the RTL of commit 597bd5b, flat over every flop: 845.2 ps and 184.8 ps (tile_signoff_8 with port_signoff_7, as on tile_signoff_7); on the layout before it 940.5 ps and 278.1 ps (tile_signoff_6 with port_signoff_6); on the RTL before the mends, whole tile, flat: 949.3 ps and 306.4 ps over every flop (slow, tile_eco_4 on port_signoff_5; the same on tile_signoff_3, 949.4 ps and 306.8 ps on tile_signoff_2); partition alone 419.1 ps and 75.1 ps (port_signoff_4) | `make flat-timing` on tile_signoff_8 and tile_signoff_7 (runs/tile_route_5.rst) and tile_signoff_6 (runs/tile_route_4.rst); on tile_eco_4 and port_signoff_5 (runs/tile_eco_5.rst), on port_signoff_4 |
| Top timing, routed (sign-off, every mode) | setup and hold met | on the RTL of commit 597bd5b, rebuilt base layout (tile_signoff_8, whole run; tile_signoff_7's partial runs the same): setup -286.8 ps at the slow corner (1,017 of 24,856 endpoints in func, TNS -80.96 ns, the worst in the grant loop from `u_alloc/candidate_poison[11]`), typical and fast met; hold met at the slow corner, -14.9 ps typical (3 endpoints), -47.4 ps fast (921 endpoints, the worst at the PCS inputs into `u_port5` and `u_port2`). On the layout before it (tile_signoff_6): setup -205.7 ps at the slow corner (1,145 of 24,834 endpoints in func, TNS -55.75 ns: the grant loop, `up_tx_ready`, the allocator's local reset tree, the clamp copies), typical and fast met (+83.5, +143.0 ps); hold -36.6 ps slow, -26.4 ps typical, -25.0 ps fast. On the RTL before the mends: setup -199.0 ps, TNS -21.95 ns (532 endpoints: 343 in `u_alloc`, 180 from `up_tx_ready`), hold +8.1 ps fast, on the third buffer ECO (tile_signoff_5); setup -212.7 ps, TNS -25.6 ns (slow, func, 601 endpoints: 348 in `u_alloc`'s grant loop, 231 from the input `up_tx_ready`); hold met at every corner (+10.7 ps fast, +35.4 ps slow, +19.7 ps typical), on the second buffer ECO (tile_signoff_4); the first read -213.3 ps and +7.7 ps (tile_signoff_3), the routed layout before them -206.2 ps and hold -14.8 ps (tile_signoff_2) | tile_signoff_8 and tile_signoff_7 (runs/tile_route_5.rst), tile_signoff_6 (runs/tile_route_4.rst), tile_signoff_5 and tile_signoff_4 (runs/tile_eco_5.rst), tile_signoff_3 (runs/tile_eco_4.rst), tile_signoff_2 (runs/tile_route_3.rst) |
| Scan shift, every chain of the tile | all pass, `vddp_en` = 1 at every shift edge | on the RTL of commit 597bd5b 8 of 8 chains (6,095 to 6,102 flops, 12,236 cycles), `vddp_en` 1 at every shift edge, on the rebuilt top's base layout (tile_route_5, the layout of record) and the partition's ECO layout; the same on tile_route_4 before; partition alone 8 of 8; before the mends 8 of 8 chains (6,026 to 6,033 flops each, 12,098 cycles) on the base layouts, not the ECO layouts of record then, and without the `vddp_en` check | `make scan-shift-tile TILE_VARIANT=base` on tile_route_5 and port_signoff_6's layout; earlier on tile_route_4, tile_route_3 and port_route_11 |
| Static IR drop, partition | 0.4% | 0.139% VDD, 0.151% VSS on the mended RTL (port_signoff_6); before, 0.143% VDD, 0.172% VSS (sign-off `ir`; maps doc/figures/ir_swt_port_VDD.png and ir_swt_port_VSS.png); 0.103% and 0.151% with the six-cut grid stacks (port_signoff_3) | port_signoff_4 and port_signoff_5, drawn by `scripts/ir_map.py` |
| Static IR drop, top | 2.0% | on the RTL of commit 597bd5b 1.95% at the worst rail (sign-off `ir` passes, tile_signoff_8 as tile_signoff_7; maps doc/figures/ir_swt_tile_VDD.png, 1.950% at `output4115`, and ir_swt_tile_VSS.png, 1.545%, drawn from it; VDD_P 1.878% at `u_port4`); on the layout before it 1.98% (tile_signoff_6); on the RTL before the mends, 1.86% VDD, 1.87% VDD_P (at `u_port4`), 1.54% VSS (sign-off `ir`, passes, tile_signoff_4); tile_signoff_2 read 1.84%, 1.87%, 1.54%; no map for VDD_P, whose voltage file holds three nodes | tile_signoff_7, tile_signoff_6, tile_signoff_4, drawn by `make ir-maps` |
| Four-state power cycling on the final netlists | passes | both benches pass on the final netlists (tile_route_5 and the partition's ECO layout): the reset bench finds 26 control outputs known at 408 checked edges, and power cycling takes VDD_P off twice by request and once by a fault with 3,193 cells delivered; on tile_route_4 the reset bench failed at `scan_out[1]`, whose chain ends on a register without reset, which the gate on `scan_out` now masks outside shift; both pass on the RTL and the synthesis netlist | `make fourstate`, `make fourstate-netlist` (runs/tile_route_5.rst, runs/rtl_mends_1.rst) |
| Sign-off, both levels, three modes | SIGNOFF PASS | `swt_port` on the current RTL: SIGNOFF PASS, 27 passed (setup +12.9 ps, hold +2.3 ps, port skew 25.8 ps, no slew pin, drop 0.139% and 0.151%), on the ECO layout (port_signoff_7; port_signoff_6 on the RTL before the declaration's move, port_signoff_5 before the mends); `swt_tile` on the RTL of commit 597bd5b: SIGNOFF OPEN, 25 passed, on the rebuilt base layout, the layout of record (tile_signoff_8, the whole run, recorded): passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, levels and goals; open: slack (setup -286.8 ps, hold -47.4 ps fast), electrical (56 slew pins, 1 capacitance pin, 9 ports with no buffer), clocks (port skew 82.4 ps, clock slew 122.9 ps) and drc (the same two rules over the partitions' SRAMs, a 'tool:' row whose stand-in passes); tile_signoff_7's partial runs on the same database read the same. On the RTL before the two latest mends SIGNOFF OPEN, 25 passed, on the routed base layout (tile_signoff_6, recorded); open: slack (setup -205.7 ps, hold -36.6 ps), electrical (57 slew pins, 1 capacitance pin), clocks (port skew 155.8 ps, clock slew 97.9 ps) and drc (the same two rules over the partitions' SRAMs, a 'tool:' row; its stand-in `make check-drc-blackbox` passes on it, four M4.S.2 markers lying on SRAM signal pins that the SRAM's own LEF draws 24 nm from a supply pin). On the RTL before the mends SIGNOFF OPEN, 25 passed, on the third buffer ECO (every failed item pending); open: slack (setup -199.0 ps), electrical (5 slew pins), clocks (port skew 191.9 ps, clock slew 97.7 ps) and drc (two rules over the partitions' SRAMs, a 'tool:' row with `make check-drc-blackbox` standing in) | port_signoff_7 (runs/rtl_mends_2.rst), port_signoff_6 (runs/port_route_12.rst), tile_signoff_8 and tile_signoff_7 (runs/tile_route_5.rst), tile_signoff_6 (runs/tile_route_4.rst), tile_signoff_5 (runs/tile_eco_5.rst) |
| Flat timing, partition alone (sign-off netlist and SPEF) | setup and hold met | func slow setup +7.2 ps, fast hold +7.3 ps, func_pdoff the same, shift met (PASS) | `scripts/flat_timing.sh` on port_signoff_4 |
| Flat timing, whole tile (both levels' netlists and SPEF) | setup and hold met | on the rebuilt base layout of the RTL of commit 597bd5b (tile_signoff_8 with port_signoff_7, the same on tile_signoff_7): func slow setup -286.8 ps as at sign-off, slow hold met (+1.5 ps), fast hold -58.7 ps at `pcs2_rx_valid` inside the partition (TNS -11.8 ns), fast and shift setup met; on the layout before it (tile_signoff_6 with port_signoff_6): func slow setup -262.4 ps at a scan-data path between partitions that the top's false path covers only at the hierarchical pin, then -205.7 ps at `u_alloc/rst_n_q` as at sign-off; hold -38.8 ps slow (configuration read data into `u_regnode`), -51.7 ps fast at `pcs2_rx_valid` inside the partition; on the RTL before the mends, func slow setup -212.7 ps (TNS -31.6 ns), slow hold met (+28.2 ps), fast hold -9.2 ps at five endpoints (PCS inputs of ports 1 and 2 into the partition's first register; -17.9 ps on tile_signoff_3, -50.1 ps on tile_signoff_2), shift fast hold -2.1 ps at one endpoint; 48 warnings from the top SDC's false paths to the partitions' scan inputs, which are no endpoints when flat | `make flat-timing` on tile_signoff_7 (runs/tile_route_5.rst), tile_signoff_6 (runs/tile_route_4.rst); on tile_eco_4 and port_signoff_5 (runs/tile_eco_5.rst) |

Cell counts after synthesis: `swt_port` 31,009 at `ROUTE_ENTRIES` = 128 on an earlier layout and 30,855 with
the drain ports (planned 25,000, corrected in the plan); `swt_tile` 53,776 of its own on the mended RTL with 10,742
flops (tile_place_9), and 50,376 before the mends, of which 45,900 logic cells (locked ceiling 51,000 logic cells;
tile_signoff_2). Routed: 81,284 top cells (fill and
taps aside) and 216,330 cells over both levels (tile_signoff_2). Die areas: partition 150.66 x 150.66 um (22,698
um2, core 21,415 um2, 52.0% utilization at final), top 476.17 x 452.52 um (215,477 um2, core 213,476 um2, 69.4%
utilization with the six partitions; 11,600 um2 of standard cells, tile_route_3).

## Open items

Each is a row of `signoff/pending`, except where said.

- The top has no layout of the current RTL: the rebuild from synthesis after the owner watch's uplink mend (commit
  1721714, runs/rtl_mends_3.rst) waits for the partition's final views (runs/port_route_13.rst), so the layout of record, tile_route_5, and its
  sign-off are of the RTL of commit 597bd5b, whose owner watch cuts a whole fabric cell whose tail waits behind a
  beat of another VC and never cuts a fabric cell left open while configuration reads arrive on another VC (not on
  the pending list).
- A configuration read that the fabric sends on the VC of a cell it has left open is dropped by the uplink's cell
  filter as a new head on an open VC, unanswered, and counts as a beat of that VC, so such reads keep the cell from
  being cut; the interface does not say what such a head gets (runs/rtl_mends_3.rst; not in the bench, not on the
  pending list).
- The top's one ECO on the rebuilt layout, which is to mend most of the hold misses, part of setup and the nine
  unbuffered ports, has no routed database: each of tile_eco_7's two routes to an end left one M2 spacing violation,
  and no database was kept (runs/tile_eco_7.rst); tile_eco_8, the same ECO with buffers on the scan outputs, is
  global-routed with no overflow and its detailed route has not run (runs/tile_eco_8.rst; not on the pending list). The layout of record is the base layout, whose whole
  sign-off run (tile_signoff_8) reads SIGNOFF OPEN.
- The top's setup is the allocator's grant loop: -82.5 ps at placement at best (tile_place_9) after three earlier
  attempts, -147.1 ps on the rebuild (tile_place_10), -286.8 ps routed on the RTL of commit 597bd5b (tile_signoff_8) and
  -205.7 ps on the layout before it (tile_signoff_6), of which the clock takes about 50 ps on the worst path
  (tile_place_wns, swt_tile:slack). A cycle-for-cycle restructuring, proven equal, takes about 42 ps off at
  synthesis and is not adopted (alloc_study_1). Smaller misses come from the input `up_tx_ready` into the uplink,
  from the strip copies of the clamp enables into the crossbar and from single PCS inputs.
- The top's hold is met at the slow corner on the rebuild and misses by 47.4 ps at the fast one (921 endpoints)
  at the PCS inputs into the partitions, where the partition's view asks about 143 ps of hold and setup misses too;
  flat timing reads -58.7 ps there (tile_hold, flat_timing).
- Clock insertion is 845.2 ps over every flop of the tile against 600 ps, and skew 184.8 ps against 100 ps, because
  the partition's own tree takes about 420 ps against its 250 ps share (tile_clock_insertion); at sign-off, port skew 82.4 ps at the strip and clamp registers and clock slew 122.9 ps on the rebuild (155.8 ps and 97.9 ps before) (swt_tile:clocks).
- 56 slew pins and one capacitance pin on the rebuild, at the ends of the clamp block's long nets that run on M3
  beside each other between a partition and the die's edge, and nine ports with no buffer between port and logic:
  `scan_en` into the eight AND gates that gate the scan outputs, and `scan_out[0]` to `scan_out[7]`, each driven by
  its gate (swt_tile:electrical).
- DRC: two rules fail only over the partitions' SRAMs, whose layout is empty; the sign-off takes them as their
  LEF pins at the partition's level but not inside the partition at the top, so the row's reason starts with
  'tool:'. Run again on the rebuild (tile_signoff_7 and tile_signoff_8, sign-off 1.6d), the same two rules fail (M4.W.3 9,332 markers,
  M4.S.2 8). `make check-drc-blackbox`, narrowed to those two rules at the SRAMs' M4 supply pins and, for M4.S.2, at
  the SRAM signal pins that the SRAM's own LEF draws 24 nm from a supply pin, stands in and passes on both runs
  (swt_tile:drc).
- The top's global route overflows at placement and reaches 0 only after extra iterations (29 on the rebuild, 12 on
  tile_place_9; with the 100 um allocator guide it did not converge) (tile_place_overflow).
- A rebuild of both levels and both sign-offs does not fit one session (port_route_time).
- Mutants that no stimulus at the tile's pins can show (port_mutants and the mutant_* rows).

## Building

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur
(Debian package `rumur`). `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci` (nine steps; CI failed on commit 5574ea4, whose script still required eight passes after the RTL read was added, and the script now counts its own steps: all nine passed on commit 8a0df0e in a clean clone with an empty HOME and four and three jobs a branch beside the top's ECO, 18 minutes, and on commit 4d97d74 with six and four jobs, alone on the machine, 17 minutes) |
| `make ci` | the RTL read, tile bench, coverage and mutants, partition function checks and coverage, the partition through placement with the flow and floorplan checks, early sign-off of both levels |
| `make place-port`, `make tile-place` | a level through placement |
| `make model` | the Rumur models of the link and the egress pipeline (outside CI, about 5 minutes) |
| `make fourstate`, `make fourstate-netlist`, `make scan-shift-port`, `make scan-shift-tile`, `make review` | four-state reset and power-cycling benches on the RTL and on the netlists of both layouts of record, scan shift simulations of the partition and of the whole tile on the layouts of record (the tile's with `vddp_en` checked), directed cases of the second design review |
| `make stage-port STAGE=route` | one flow stage on the saved database of the stage before |
| `make tile-cts-repair`, `make tile-grt-report` | the top's tree-stage repair again on its saved tree; the top's global-route timing as sign-off's func mode sees it, a corner a session |
| `make eco-vt-port`, `make eco-vt-tile` | a level's flavour-only ECO on its routed database (the top's also swaps for setup and hold), from a sign-off run's parasitics, as the variant `eco` (the partition's sign-off reads it; the top's with `-D variant=eco`) |
| `make signoff` | both levels from sources to GDS: the partition, its ECO and final views, the top's base layout on those views (the layout of record) and its views (`make abstract-tile`); then the sign-off command at each level and every own check (`make -k own-checks`), ending with the highest exit status among them. The earlier chain of four top ECOs is in the Makefile of commit d4e9afa; `make early-views-port` writes the partition's global-route views, on which the top's base layout was built up to commit e36d298 |
| `make eco-tile ECO_SOURCE=.. ECO_VARIANT=.. ECO_PARASITICS=..` | one buffer ECO of the top on a routed variant, with sign-off's extraction of it, as a new variant (`make eco-chain-tile`: the one ECO on the base layout, variant `eco`, not in `make signoff` until it has a finished route) |
| `make eco-route-tile ECO_VARIANT=eco [ECO_ROUTE_FROM=global_db\|routed]` | the ECO's route alone, bounded at `ECO_ROUTE_END_ITERATION` passes, from its saved database, from the checkpoint after its global route, or only fill and the final stages from its routed block |
| `make abstract-port`, `make abstract-tile` (`ABSTRACT_VARIANT=`) | a level's LEF and slow, fast and typical Liberty views, each corner in a session of its own |
| `make flat-timing`, `make ir-maps`, `make check-drc-blackbox`, `make test-own-checks` | flat timing of the whole tile in `sta`, IR maps and the stand-in for the top's drc over the partitions' SRAMs, each from the sign-off runs' outputs, and their bad-input tests |
| `make check-rtl-read` | every RTL file read by Yosys's `read_slang` with no compatibility option, as simulation and as synthesis (in CI) |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers, formats and the outcome wherever requests meet.
- `doc/design_review.rst`: the reviews of the plan and what covers each finding.
- `doc/protocol_models.rst`: the link and egress models and what they found.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided something.
- `signoff/pending`: what is not met yet, with its figure and cause.
