# Calendula-SWT switch tile

Calendula-SWT is a six-port switch tile for the scale-up fabric of an AI accelerator pod, in ASAP7 at 1.06 GHz
(`clk_core`, 0.943 ns). Each port partition (`swt_port`, placed six times) terminates one 256-bit link to an
Ethernet PCS: it checks the per-hop CRC-32, runs link-level retry from a replay buffer of two 256x128 SRAMs, buffers
cells per virtual channel in eight 128x64 register files and looks up their output port in a 128-entry route table.
The top (`swt_tile`) joins the six ports and a 256-bit uplink to the central fabric through a 7x7 crossbar and its
allocator. Ports 3 to 5 sit on a switched rail, `VDD_P`, which an always-on sequencer drains, clamps and turns off.

![Placed top: cells by unit (left) and global-route demand (right), run tile_cts_1](doc/figures/tile_place.png)

![Routed partition, from the flow's final report image (make stage-port STAGE=finish), run port_route_5](doc/figures/port_final.png)

**Status: not signed off.** The RTL of both levels is complete at full size and passes its benches. Both levels
have constraints in three modes, scan and a flow through the clock tree. The partition is routed with no
detailed-route violation and has a GDS (runs/port_route_5.rst). Its first whole sign-off run failed seven checks
(runs/port_signoff_1.rst); gate-level simulation and `structure` have passed since, in runs of those checks alone.
Its `rtl` failure comes from synthesis widening the error-counter array; the RTL that fixes it is in a rebuild of
the partition whose global route came out 700 ps slower than the routed one (runs/port_route_6.rst), so the
routed partition is still that of port_route_5. An ECO on the routed partition mends its setup, hold and slew
misses and buffers its scan outputs in the ECO's own session; its incremental detailed route stopped on a router
error at an untouched flop and is not finished (runs/port_eco_1.rst).

The top is placed on the routed partition's views (runs/tile_place_6.rst), has its clock tree and a global route
with no overflow (runs/tile_cts_4.rst), and its detailed route is running. Setup and hold repair on the top are
left to an ECO on the routed database, since the resizer's repairs did not end on the top; bounded repairs of our
own (an SLVT swap for setup, delay chains for hold) ended on the tree database in minutes, taking setup from -342
to -174 ps and hold from -109 to -42 ps there (runs/tile_repair_trial.rst). The top has no GDS yet.
Figures are from the runs that each row names, and the commit of each run is in its record. Timing and power
figures that involve the SRAMs are estimates, since their views are typical only (timed with 10% derates).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Permutation line rate | at least 99.9% | 99.98% | bench `test=workload`, `signoff run signoff/swt_tile.toml --only bench`, commit a2cc244 |
| Acknowledgment latency | at most 8 cycles | 6 | bench `test=latency`, commit a2cc244 |
| Cut-through head latency | at most 16 cycles | 12 | bench `test=latency`, commit a2cc244 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 20; survivors `port_framer.sv:115` and `port_ingress.sv:92`, both unobservable at the pins (signoff/pending) | `signoff run signoff/swt_tile.toml --only mutants`, commit 7b2292c (same verdicts on 243e4dd) |
| Line and branch coverage | 90% | 99.8% / 99.6% (tile, 1,709 of 1,713 lines, 540 of 542 branches) | `signoff run signoff/swt_tile.toml --only coverage`, commit 243e4dd |
| Setup at placement, `swt_port` (slow, 5% OCV) | WNS no worse than -47 ps | -38.9 ps (one path, `xbo_hold`); +4.9 ps and hold +10.0 ps at global route; -43.5 ps, TNS -96 ps and hold -4.3 ps in the flow's final report (extracted) | runs/port_route_4.rst, runs/port_route_5.rst |
| Setup at placement, `swt_tile` (before repair, ideal clocks) | WNS no worse than -47 ps | -243 ps, TNS -36.2 ns (allocator, 498 of the 500 worst endpoints); -159 ps on tile_place_5 | runs/tile_place_6.rst, runs/tile_place_5.rst |
| Global-route overflow | 0 | 0 (partition); 1,629 at the top's placement (M3 1,060), 0 at global route after tile_cts_4's tree (1.79 m of wire) | runs/port_route_5.rst, runs/tile_place_6.rst, runs/tile_cts_4.rst |
| Detailed route, partition | no violation | 0 after nine optimization passes (21,463 after the first pass), 4 h 46 min on 11 threads | runs/port_route_5.rst |
| SLVT share | at most 28% of cells | 22.5% (partition, placed), 21.4% (top, placed) | `scripts/vt_share.py`, runs/port_route_4.rst, runs/tile_place_6.rst |
| Clock insertion and skew | 600 ps, 100 ps | top registers 722 to 912 ps, mean 779 ps (slow), 446 to 577 ps (fast); partition pins 340 ps, the views' path inside 410 ps (placement parasitics); partition alone 463.3 ps and 100.3 ps | runs/tile_cts_4.rst; `make flat-timing-port` on port_signoff_1 |
| Timing after the top's tree (placement parasitics, no repair) | setup and hold met | setup -341.9 ps, TNS -85.9 ns (slow); hold -109.2 ps (slow), -84.0 ps (fast) | runs/tile_cts_4.rst |
| South clock-gate enables, top (slow) | met | +27.5, +99.4 and +40.9 ps (-436 ps on tile_cts_3's tree) | runs/tile_cts_4.rst |
| Scan shift, every chain of the tile | all pass | 8 of 8 chains (5,783 to 5,790 flops), the top's tree database with its chains restitched by arrival and the partition's placed netlist | `make scan-shift-tile`, runs/tile_cts_2.rst |
| Static IR drop, partition | 0.4% | 0.121% VDD, 0.151% VSS (sign-off `ir`, maps in doc/figures/ir_swt_port_*.png) | port_signoff_1, `make ir-maps` |
| Static IR drop, top, estimate | 2.0% | 3.87% VDD in the analyser's model, 1.50% VDD_P with the partition current spread over its pins (on the stand-in die, not rerun) | runs/tile_place_0.rst |
| Sign-off, both levels, three modes | SIGNOFF PASS | `swt_port`: SIGNOFF FAIL, 21 checks pass (drc, lvs, equiv, routing, ir, power, crossings, coverage, mutants among them), fails gatesim, rtl, structure, slack, clocks, electrical, record; since then gatesim (22 of 22) and structure pass alone on the same layout; `swt_tile`: not run, no routed database | runs/port_signoff_1.rst; `signoff run signoff/swt_port.toml --only bench,gatesim` and `--only structure`, commits 3f3216f and 8aca454 |
| Flat timing, partition alone (sign-off netlist and SPEF) | setup and hold met | func slow setup -43.5 ps (TNS -96.1 ps), func fast hold -3.1 ps, as sign-off | `make flat-timing-port` on port_signoff_1 |

Cell counts after synthesis: `swt_port` 32,629 at `ROUTE_ENTRIES` = 128 (planned 25,000, corrected in the plan),
`swt_tile` 43,590 of its own on commit 9b2e812 (locked ceiling 51,000 logic cells). Placed: 33,047 partition
cells and 55,332 top cells, 9,098 of them flops (tile_place_6).

## Open items

Each is a row of `signoff/pending`.

- The partition's detailed route takes nearly five hours, an hour a pass at first (runs/port_route_5.rst). Its
  final setup (-43.5 ps) runs through hold buffers that global route's repair put on setup paths. The ECO that
  mends it, with its slew misses and scan output buffers, has no routed database yet: its incremental route
  stopped on DRT-1231 at an untouched flop, went past it with that flop mirrored in its site, and was stopped to
  leave memory for the top's route (runs/port_eco_1.rst).
- The partition's `rtl` check needs the partition rebuilt on the packed error counters; the rebuild's global route
  came out 700 ps slower than the routed partition's (runs/port_route_6.rst). There, global route needed 8% more
  wire and slew repair buffered 188 nets where port_route_5 buffered 62; its timing repair ended at -84 ps and the
  reroute after it at -714 ps.
- The partition misses the port skew limit by 3 ps at the slow corner (50.1 against 47.15 ps): the registers of
  `pcs_tx_*` sit on eight leaves about 60 ps after the mean.
- The top's setup: an SLVT swap on the tree database leaves -174 ps, on `u_port5/xbo_valid` (an INVx1 drives the
  partition pin) and on the partitions' `cfg_addr`, which one register drives across the die. A register for each
  partition is prepared apart from this RTL and not built.
- The top's hold: the resizer's repair stalls; delay chains leave -42 ps on registers whose setup leaves no room,
  where the top's clock reaches the register early at one corner and late at the other.
- Clock insertion is 770 ps against 600 ps, because the partition's own tree takes 410 ps against its 250 ps share,
  and the top's registers spread over 190 ps at the slow corner against the 100 ps skew target.
- The top's global route overflows by 1,629 at placement, in the spine under the allocator and three crossbar
  slices, and reaches 0 after the tree only with extra iterations.
- The top's IR drop estimate is over 2.0% in OpenROAD's model, and the sign-off `ir` check has not run on the top.
- Two cases of the second design review fail on the design as it stands: a stalled link partner blocks the single
  uplink FIFO (S1), and a drain loses acknowledged cells (S5).
- Two mutants survive that no stimulus at the pins can show (a register that is rewritten before it is read).

## Building

The project needs the installed `signoff` command (the sign-off of record), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur
(Debian package `rumur`). `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci` |
| `make ci` | tile bench and mutants, partition function checks, the partition through placement with the flow and floorplan checks, early sign-off of both levels |
| `make place-port`, `make tile-place` | a level through placement |
| `make model` | the Rumur models of the link and the egress pipeline (outside CI, about 5 minutes) |
| `make fourstate`, `make scan-shift-port`, `make scan-shift-tile`, `make review` | four-state reset check, scan shift simulations of the partition and of the whole tile, directed cases of the second design review |
| `make stage-port STAGE=route` | one flow stage on the saved database of the stage before |
| `make signoff` | both levels from sources to GDS, the partition's views, the sign-off command at each level and the project's own checks |
| `make flat-timing`, `make ir-maps`, `make test-own-checks` | flat timing of the whole tile in `sta` and IR maps, both from the sign-off runs' outputs, and their bad-input tests |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers, formats and the outcome wherever requests meet.
- `doc/design_review.rst`: the reviews of the plan and what covers each finding.
- `doc/protocol_models.rst`: the link and egress models and what they found.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided something.
- `signoff/pending`: what is not met yet, with its figure and cause.
