# Calendula-SWT switch tile

Calendula-SWT is a six-port switch tile for the scale-up fabric of an AI accelerator pod, in ASAP7 at 1.06 GHz
(`clk_core`, 0.943 ns). Each port partition (`swt_port`, placed six times) terminates one 256-bit link to an
Ethernet PCS: it checks the per-hop CRC-32, runs link-level retry from a replay buffer of two 256x128 SRAMs, buffers
cells per virtual channel in eight 128x64 register files and looks up their output port in a 128-entry route table.
The top (`swt_tile`) joins the six ports and a 256-bit uplink to the central fabric through a 7x7 crossbar and its
allocator. Ports 3 to 5 sit on a switched rail, `VDD_P`, which an always-on sequencer drains, clamps and turns off.

![Routed top on the mended RTL, run tile_route_4, from the flow's routing image: six partitions in two rows, the spine between them](doc/figures/tile_final.png)

![Routed partition, from the flow's final report image, run port_route_12](doc/figures/port_final.png)

**Status: the RTL of both levels is mended for four faults; the partition is rebuilt and signed off on it
(SIGNOFF PASS); the top on it is routed and run through the whole sign-off on its base layout (SIGNOFF OPEN,
tile_signoff_6); its one ECO is not routed.** Four faults were mended at their causes, each with a test in the
project's benches that fails on the RTL before the mend and passes after it (runs/rtl_mends_1.rst):

- an open cell whose sender stops sending no longer holds its output VC, or the uplink FIFO behind it, without
  bound: after `STALL_LIMIT` cycles of waits the tile cuts it with a poisoned tail, on every output including the
  uplink's (review cases `s1_open_cell`, `s1_open_uplink`; bench run `open_cells`);
- the retry timer does not run during a replay, so `RETRY_TIMEOUT` 1 and 2 send copies (partition bench
  `retry_short_timeout`);
- idle flits carry the next number to be sent after a replay that the acknowledgment overtakes
  (`idle_seq_after_replay`);
- `vddp_en` is `vddp_en_q` or `test_mode` after the register, so scan shift no longer drives the rail enable (the
  tile's scan shift checks `vddp_en` at every shift edge; on the final netlists it never leaves 1).

The partition was rebuilt from synthesis on this RTL and routed with no violation (port_route_12), and its sign-off
run on the ECO layout (port_signoff_6, recorded) reads SIGNOFF PASS in all three modes: setup +12.9 ps, hold +2.3
ps, port skew 25.8 ps against 47.15 ps, static drop 0.139% and 0.151% against 0.4%. The top on this RTL is
placed (tile_place_9: placed WNS -82.5 ps with the allocator's guide widened) and routed with no violation in ten
passes (tile_route_4, 1.78 m). Its whole sign-off on this base layout (tile_signoff_6, recorded, run with
`-D variant=base`) reads SIGNOFF OPEN with 25 checks passed and drc, slack, clocks and electrical open: setup
-205.7 ps at 1,145 endpoints, hold -36.6 ps, 57 slew pins, port skew 155.8 ps, clock slew 97.9 ps, static drop
1.98% against 2.0%. The one ECO meant to mend hold and part of setup (tile_eco_6, estimated -148.8 ps and hold
-25.7 ps in its session, 3,679 nets routed again) is not routed: with the wires of untouched nets kept, its detailed route ran the course of a route
from scratch (first pass about 42,000 violations, second about 10,500), and each of three attempts met DRT-1231 (a
pin without access point) at a flop that the ECO did not touch in its third pass. With every signal wire destroyed,
on the ECO's own guides, it met no DRT-1231 but stalled at 3,435 violations after ten passes (3 h 34 min) and was
stopped. Global-routed again from scratch, the ECO's netlist has no overflow (13 extra iterations); the detailed
route on that global route read 51,327 violations after its first pass (the base route 48,593, the route on the ECO's guides 57,095) and 15,221 after its second (the base 15,261, on the guides 19,087), with no DRT-1231, when it was stopped at the session's end (runs/tile_route_4.rst, runs/tile_eco_6.rst). The tile bench, coverage and the mutant check pass on this RTL (26 of 30 and 20 of 20
caught).

The top's figures in the table below are from tile_signoff_6 where they say so; the rest come from its earlier
layout of record, tile_eco_5, on the RTL before the mends (commit d4e9afa, sign-off run tile_signoff_5: SIGNOFF OPEN, 25 passed, setup -199.0 ps at 532 endpoints,
hold +8.1 ps, 5 slew pins, clock slew 97.7 ps, port skew 191.9 ps). Its databases are no longer built, and the rows
that rest on it say so. The chain of four ECOs that made it (settings in the Makefile's `eco-chain-tile` at commit
d4e9afa, scripts `flow/common/eco.tcl` and `flow/common/eco_vt.tcl`) stays in the tree; `make signoff` now builds
the top as its base layout and one ECO (variant `eco`) with the settings in `flow/swt_tile/config.mk`.

**RTL:** the freeze of commit fc300f9 ended with the four mends (commits c6aa29a, d4ee795 and 5b36f88, the last
moving the owner watch's loads off the grant loop's start registers with the same function). An RTL change still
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
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 on the mended RTL; survivors `tile_xbar_slice.sv:48`, `port_framer.sv:115`, `tile_alloc.sv:880` and `port_ingress.sv:92`, each read from the RTL or traced as unobservable at the pins (signoff/pending); 23 of 30 before the bench's `open_cells` run and last `window` phase | `signoff run signoff/swt_tile.toml --only lock,design,bench,coverage,mutants` on the bench of commit 4ba1281 (runs/rtl_mends_1.rst) |
| Line and branch coverage | 90% | 99.68% of lines and 99.14% of branches on the mended RTL (7 of 7 items); partition 100% / 100% on the RTL before the mends | same run; port_signoff_3 |
| Setup at placement, `swt_port` (slow, 5% OCV) | WNS no worse than -47 ps | 0.0 ps on the mended RTL (port_route_12); at global route +2.9 ps; routed, in the flow's final report, worst slack +17.7 ps with no slew pin; before the mends 0.0 ps and +9.3 ps at sign-off (port_route_11, port_signoff_5) | runs/port_route_12.rst, runs/port_route_11.rst |
| Setup at placement, `swt_tile` (slow, ideal clocks) | WNS no worse than -47 ps | missed after three attempts: -95.8 ps, TNS -17.6 ns, 454 endpoints in `u_alloc` (scan flops sized, tile_place_7); -103.4 ps, TNS -2.8 ns, 113 endpoints with the allocator's flags registered (tile_place_8); -95.3 ps on the routed partition's views (tile_cts_11); on the mended RTL -82.5 ps, TNS -4.06 ns, 149 endpoints with the allocator's guide 120 um wide (tile_place_9); routed, -206.2 ps at sign-off on the RTL before the mends (tile_signoff_2) | runs/tile_place_7.rst, runs/tile_place_8.rst, runs/tile_cts_11.rst, runs/tile_place_9.rst, runs/tile_route_3.rst |
| Global-route overflow | 0 | 0 (partition, port_route_9); top 1,320 at placement (tile_place_8), 0 at global route after 14 extra iterations (tile_cts_8, 1.88 m) | runs/port_route_9.rst, runs/tile_place_8.rst, runs/tile_cts_8.rst |
| Detailed route | no violation | partition on the mended RTL 0 after nine passes (port_route_12: 2 h 03 min on ten threads beside other runs, 330 mm); before the mends 0 after nine passes (port_route_11: 1 h 29 min on 11 threads), top on the mended RTL 0 after ten passes (tile_route_4: 1 h 43 min on ten threads, 1.78 m); before the mends 0 after nine passes (tile_route_3: 1 h 07 min, 1.72 m) | runs/port_route_12.rst, runs/port_route_11.rst, runs/tile_route_4.rst, runs/tile_route_3.rst |
| SLVT share | at most 28% of cells | 24.3% (partition placed, port_route_12); top 18.7% placed on the mended RTL (tile_place_9), 15.9% of 81,467 cells routed (tile_route_4); 15.6% of 81,284 routed before the mends | `scripts/vt_share.py`, runs/port_route_12.rst, runs/tile_place_9.rst, runs/tile_route_3.rst |
| Clock insertion and skew | 600 ps, 100 ps | on the mended RTL's base layout, flat over every flop: 940.5 ps and 278.1 ps (tile_signoff_6 with port_signoff_6); on the RTL before the mends, whole tile, flat: 949.3 ps and 306.4 ps over every flop (slow, tile_eco_4 on port_signoff_5; the same on tile_signoff_3, 949.4 ps and 306.8 ps on tile_signoff_2); partition alone 419.1 ps and 75.1 ps (port_signoff_4) | `make flat-timing` on tile_signoff_6 (runs/tile_route_4.rst); on tile_eco_4 and port_signoff_5 (runs/tile_eco_5.rst), on port_signoff_4 |
| Top timing, routed (sign-off, every mode) | setup and hold met | on the mended RTL, base layout (tile_signoff_6): setup -205.7 ps at the slow corner (1,145 of 24,834 endpoints in func, TNS -55.75 ns: the grant loop, `up_tx_ready`, the allocator's local reset tree, the clamp copies), typical and fast met (+83.5, +143.0 ps); hold -36.6 ps slow, -26.4 ps typical, -25.0 ps fast. On the RTL before the mends: setup -199.0 ps, TNS -21.95 ns (532 endpoints: 343 in `u_alloc`, 180 from `up_tx_ready`), hold +8.1 ps fast, on the third buffer ECO (tile_signoff_5); setup -212.7 ps, TNS -25.6 ns (slow, func, 601 endpoints: 348 in `u_alloc`'s grant loop, 231 from the input `up_tx_ready`); hold met at every corner (+10.7 ps fast, +35.4 ps slow, +19.7 ps typical), on the second buffer ECO (tile_signoff_4); the first read -213.3 ps and +7.7 ps (tile_signoff_3), the routed layout before them -206.2 ps and hold -14.8 ps (tile_signoff_2) | tile_signoff_6 (runs/tile_route_4.rst), tile_signoff_5 and tile_signoff_4 (runs/tile_eco_5.rst), tile_signoff_3 (runs/tile_eco_4.rst), tile_signoff_2 (runs/tile_route_3.rst) |
| Scan shift, every chain of the tile | all pass, `vddp_en` = 1 at every shift edge | on the mended RTL 8 of 8 chains (6,094 to 6,101 flops, 12,234 cycles), `vddp_en` 1 at every shift edge, on the routed top's base layout (tile_route_4) and the partition's ECO layout; partition alone 8 of 8 (row scan_shift_final: the sign-off file names the unrouted ECO); before the mends 8 of 8 chains (6,026 to 6,033 flops each, 12,098 cycles) on the base layouts, not the ECO layouts of record, and without the `vddp_en` check (row scan_shift_final) | `make scan-shift-tile TILE_VARIANT=base` on tile_route_4 and port_signoff_6's layout; earlier on tile_route_3 and port_route_11 |
| Static IR drop, partition | 0.4% | 0.139% VDD, 0.151% VSS on the mended RTL (port_signoff_6); before, 0.143% VDD, 0.172% VSS (sign-off `ir`; maps doc/figures/ir_swt_port_VDD.png and ir_swt_port_VSS.png); 0.103% and 0.151% with the six-cut grid stacks (port_signoff_3) | port_signoff_4 and port_signoff_5, drawn by `scripts/ir_map.py` |
| Static IR drop, top | 2.0% | on the mended RTL 1.98% at the worst rail (sign-off `ir` passes, tile_signoff_6; maps doc/figures/ir_swt_tile_VDD.png, 1.979% at `output4219`, and ir_swt_tile_VSS.png, 1.545%, drawn from it); on the RTL before the mends, 1.86% VDD, 1.87% VDD_P (at `u_port4`), 1.54% VSS (sign-off `ir`, passes, tile_signoff_4); tile_signoff_2 read 1.84%, 1.87%, 1.54%; no map for VDD_P, whose voltage file holds three nodes | tile_signoff_6, tile_signoff_4, drawn by `make ir-maps` |
| Four-state power cycling on the final netlists | passes | power cycling passes on the final netlists (tile_route_4 and the partition's ECO layout: VDD_P off twice by request and once by a fault, 3,193 cells delivered); the reset bench fails there: `scan_out[1]` is unknown in reset and after it, since chain 1 ends on a data register of the uplink's receive buffer without reset, which functional mode shows at the pin (row fourstate_netlist); both pass on the RTL and the synthesis netlist | `make fourstate`, `make fourstate-netlist` (runs/rtl_mends_1.rst) |
| Sign-off, both levels, three modes | SIGNOFF PASS | `swt_port` on the mended RTL: SIGNOFF PASS, 27 passed (setup +12.9 ps, hold +2.3 ps, port skew 25.8 ps, no slew pin, drop 0.139% and 0.151%), on the ECO layout (port_signoff_6; port_signoff_5 before the mends); `swt_tile` on the mended RTL: SIGNOFF OPEN, 25 passed, on the routed base layout (tile_signoff_6, recorded); open: slack (setup -205.7 ps, hold -36.6 ps), electrical (57 slew pins, 1 capacitance pin), clocks (port skew 155.8 ps, clock slew 97.9 ps) and drc (the same two rules over the partitions' SRAMs, a 'tool:' row; its stand-in `make check-drc-blackbox` passes on it, four M4.S.2 markers lying on SRAM signal pins that the SRAM's own LEF draws 24 nm from a supply pin). On the RTL before the mends SIGNOFF OPEN, 25 passed, on the third buffer ECO (every failed item pending); open: slack (setup -199.0 ps), electrical (5 slew pins), clocks (port skew 191.9 ps, clock slew 97.7 ps) and drc (two rules over the partitions' SRAMs, a 'tool:' row with `make check-drc-blackbox` standing in) | port_signoff_6 (runs/port_route_12.rst), tile_signoff_6 (runs/tile_route_4.rst), tile_signoff_5 (runs/tile_eco_5.rst) |
| Flat timing, partition alone (sign-off netlist and SPEF) | setup and hold met | func slow setup +7.2 ps, fast hold +7.3 ps, func_pdoff the same, shift met (PASS) | `scripts/flat_timing.sh` on port_signoff_4 |
| Flat timing, whole tile (both levels' netlists and SPEF) | setup and hold met | on the mended RTL's base layout (tile_signoff_6 with port_signoff_6): func slow setup -262.4 ps at a scan-data path between partitions that the top's false path covers only at the hierarchical pin, then -205.7 ps at `u_alloc/rst_n_q` as at sign-off; hold -38.8 ps slow (configuration read data into `u_regnode`), -51.7 ps fast at `pcs2_rx_valid` inside the partition; on the RTL before the mends, func slow setup -212.7 ps (TNS -31.6 ns), slow hold met (+28.2 ps), fast hold -9.2 ps at five endpoints (PCS inputs of ports 1 and 2 into the partition's first register; -17.9 ps on tile_signoff_3, -50.1 ps on tile_signoff_2), shift fast hold -2.1 ps at one endpoint; 48 warnings from the top SDC's false paths to the partitions' scan inputs, which are no endpoints when flat | `make flat-timing` on tile_signoff_6 (runs/tile_route_4.rst); on tile_eco_4 and port_signoff_5 (runs/tile_eco_5.rst) |

Cell counts after synthesis: `swt_port` 31,009 at `ROUTE_ENTRIES` = 128 on an earlier layout and 30,855 with
the drain ports (planned 25,000, corrected in the plan); `swt_tile` 53,776 of its own on the mended RTL with 10,742
flops (tile_place_9), and 50,376 before the mends, of which 45,900 logic cells (locked ceiling 51,000 logic cells;
tile_signoff_2). Routed: 81,284 top cells (fill and
taps aside) and 216,330 cells over both levels (tile_signoff_2). Die areas: partition 150.66 x 150.66 um (22,698
um2, core 21,415 um2, 52.0% utilization at final), top 476.17 x 452.52 um (215,477 um2, core 213,476 um2, 69.4%
utilization with the six partitions; 11,600 um2 of standard cells, tile_route_3).

## Open items

Each is a row of `signoff/pending`, except where said.

- The top on the mended RTL is routed and signed off on its base layout (tile_signoff_6, SIGNOFF OPEN); its one
  ECO (tile_eco_6) is not routed: three attempts of its detailed route with untouched wires kept each stopped on
  DRT-1231 at an untouched flop; a fourth on the ECO's guides with every wire destroyed stalled at 3,435
  violations after ten passes; a fifth from a global route from scratch
  read 51,327 violations after its first pass (the base route 48,593, the route on the ECO's guides 57,095) and 15,221 after its second (the base 15,261, on the guides 19,087), with no DRT-1231, when it was stopped at the session's end (not on the pending list
  as a row of its own; rows swt_tile:slack and tile_hold name it). The four-state reset bench fails on the final netlists at `scan_out[1]`,
  whose chain ends on a register without reset; the mend, ending each of the top's chains on a register with a
  reset, is in the scan stitching at placement and not made (fourstate_netlist). The scan checks read the base
  layout while the sign-off file names the ECO (scan_shift_final).
- The top's setup is the allocator's grant loop: -82.5 ps at placement at best (tile_place_9) after three earlier
  attempts, -205.7 ps routed on the mended RTL (tile_signoff_6, with the allocator's local reset tree as the worst
  path) and -199.0 ps at sign-off on the RTL before the mends, of which the clock takes about 50 ps on the
  worst path (tile_place_wns, swt_tile:slack). A cycle-for-cycle restructuring, proven equal, takes about 42 ps off
  at synthesis and is not adopted (alloc_study_1). Smaller misses come from the input `up_tx_ready` into the uplink,
  from the strip copies of the clamp enables into the crossbar and from single PCS inputs.
- The top's hold misses by 36.6 ps on the mended RTL's base layout (no ECO); it was met at sign-off before the mends; flat timing read -17.5 ps at a PCS input of port 2 inside
  the partition (tile_hold, flat_timing).
- Clock insertion was 949 ps over every flop of the tile against 600 ps, and skew 306 ps against 100 ps, because
  the partition's own tree takes about 420 ps against its 250 ps share (tile_clock_insertion); port skew 155.8 ps
  at the strip registers and clock slew 97.9 ps on the mended RTL (191.9 ps and 97.7 ps before) (swt_tile:clocks).
- 57 slew pins on the mended RTL's base layout (5 on the last ECO before the mends) at the ends of long nets that run on M3 beside each other between a partition and the die's edge
  (swt_tile:electrical).
- DRC: two rules fail only over the partitions' SRAMs, whose layout is empty; the sign-off takes them as their
  LEF pins at the partition's level but not inside the partition at the top, so the row's reason starts with
  'tool:' and `make check-drc-blackbox`, narrowed to those two rules at the SRAMs' M4 supply pins and, for
  M4.S.2, at the SRAM signal pins that the SRAM's own LEF draws 24 nm from a supply pin, stands in; it passes on
  tile_signoff_6 (swt_tile:drc).
- The top's global route overflows at placement and reaches 0 only after extra iterations (12 on the mended RTL
  with the allocator's guide 120 um wide; with the 100 um guide it did not converge) (tile_place_overflow,
  tile_place_9).
- A rebuild of both levels and both sign-offs does not fit one session (port_route_time).
- Mutants that no stimulus at the tile's pins can show (port_mutants and the mutant_* rows).
- Not on the pending list: `rtl/port/port_replay.sv` uses `replay_running` before its declaration; the flow's and
  the sign-off's readers accept it, a plain `read_slang` does not.

## Building

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur
(Debian package `rumur`). `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci` (8 of 8 steps passed on commit 46401f5, with coverage at both levels, run in a clean worktree with an empty HOME and four jobs a branch beside a whole sign-off run, 17 minutes) |
| `make ci` | tile bench, coverage and mutants, partition function checks and coverage, the partition through placement with the flow and floorplan checks, early sign-off of both levels |
| `make place-port`, `make tile-place` | a level through placement |
| `make model` | the Rumur models of the link and the egress pipeline (outside CI, about 5 minutes) |
| `make fourstate`, `make fourstate-netlist`, `make scan-shift-port`, `make scan-shift-tile`, `make review` | four-state reset and power-cycling benches on the RTL and on the netlists of both layouts of record, scan shift simulations of the partition and of the whole tile on the layouts of record (the tile's with `vddp_en` checked), directed cases of the second design review |
| `make stage-port STAGE=route` | one flow stage on the saved database of the stage before |
| `make tile-cts-repair`, `make tile-grt-report` | the top's tree-stage repair again on its saved tree; the top's global-route timing as sign-off's func mode sees it, a corner a session |
| `make eco-vt-port`, `make eco-vt-tile` | a level's flavour-only ECO on its routed database (the top's also swaps for setup and hold), from a sign-off run's parasitics, as the variant `eco` (the partition's sign-off reads it; the top's with `-D variant=eco`) |
| `make signoff` | both levels from sources to GDS: the partition, its global-route views (`make early-views-port`) on which the top's base layout is built, its ECO and final views, the top's base layout and one ECO (`make eco-chain-tile`, variant `eco`), the top's views (`make abstract-tile`); then the sign-off command at each level and every own check (`make -k own-checks`), ending with the highest exit status among them. The earlier chain of four top ECOs is in the Makefile of commit d4e9afa |
| `make eco-tile ECO_SOURCE=.. ECO_VARIANT=.. ECO_PARASITICS=..` | one buffer ECO of the top on a routed variant, with sign-off's extraction of it, as a new variant |
| `make abstract-port`, `make abstract-tile` (`ABSTRACT_VARIANT=`) | a level's LEF and slow, fast and typical Liberty views, each corner in a session of its own |
| `make flat-timing`, `make ir-maps`, `make check-drc-blackbox`, `make test-own-checks` | flat timing of the whole tile in `sta`, IR maps and the stand-in for the top's drc over the partitions' SRAMs, each from the sign-off runs' outputs, and their bad-input tests |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers, formats and the outcome wherever requests meet.
- `doc/design_review.rst`: the reviews of the plan and what covers each finding.
- `doc/protocol_models.rst`: the link and egress models and what they found.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided something.
- `signoff/pending`: what is not met yet, with its figure and cause.
