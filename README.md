# Calendula-SWT switch tile

Calendula-SWT is a six-port switch tile for the scale-up fabric of an AI accelerator pod, in ASAP7 at 1.06 GHz
(`clk_core`, 0.943 ns). Each port partition (`swt_port`, placed six times) terminates one 256-bit link to an
Ethernet PCS: it checks the per-hop CRC-32, runs link-level retry from a replay buffer of two 256x128 SRAMs, buffers
cells per virtual channel in eight 128x64 register files and looks up their output port in a 128-entry route table.
The top (`swt_tile`) joins the six ports and a 256-bit uplink to the central fabric through a 7x7 crossbar and its
allocator. Ports 3 to 5 sit on a switched rail, `VDD_P`, which an always-on sequencer drains, clamps and turns off.

![Placed top: cells by unit (left) and global-route demand (right), run tile_cts_5 (drawn by flow/swt_tile/congestion_map.py in make tile-place)](doc/figures/tile_place.png)

![Routed top, run tile_route_1 (commit 377aca6), a layout that no longer exists: see below](doc/figures/tile_final.png)

![Routed partition, from the flow's final report image, run port_route_5](doc/figures/port_final.png)

**Status: not signed off.** The RTL of both levels is complete at full size and passes its benches. Both levels
have constraints in three modes, scan, clock trees and global route.

Both levels had been routed with no detailed-route violation and streamed to GDS (runs/port_route_5.rst,
runs/tile_route_1.rst), and the partition had a whole sign-off run (SIGNOFF OPEN, runs/port_signoff_2.rst). The
build folder that held those layouts was lost with the machine before the top's whole sign-off run ended, so the
top has no recorded sign-off verdict, and neither layout can be read again: the pictures above and the figures
of those runs stand as records only. `make` rebuilds both levels from the committed files.

The rebuild carries the fixes that the sign-off runs asked for (runs/port_route_7.rst, runs/tile_cts_5.rst):
packed error counters, scan output buffers and sixteen copies of the transmit data choice in the partition; in the
top, FSM state registers kept in their RTL encoding and copies kept apart for the rtl check, per-partition copies
of the configuration address, data and write flag, chains that end on `scan_out` after the partitions (so that
partition scan inputs keep their nets), the test-mode net repaired in the flow, and the bounded SLVT swap and hold
delay chains in the top's tree stage. The rebuilt partition meets setup (0.0 ps) and hold (+10 ps margin) at
global route with no overflow. Its detailed route was started and stopped in its second pass to try a placement
with cell padding (see the open items); neither level is routed in this build.

Figures are from the runs that each row names, and the commit of each run is in its record. Timing and power
figures that involve the SRAMs are estimates, since their views are typical only (timed with 10% derates).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Permutation line rate | at least 99.9% | 99.98% | bench `test=workload`, `signoff run signoff/swt_tile.toml --only bench`, commit 3b19be8 |
| Acknowledgment latency | at most 8 cycles | 6 | bench `test=latency`, commit 3b19be8 |
| Cut-through head latency | at most 16 cycles | 12 | bench `test=latency`, commit 3b19be8 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 20 (93.3%, 100%); survivors `port_framer.sv:115` and `port_ingress.sv:92`, both unobservable at the pins (signoff/pending) | `signoff run signoff/swt_tile.toml --only coverage,mutants`, commit 3b19be8 |
| Line and branch coverage | 90% | 99.8% / 99.6% (tile) | same run, commit 3b19be8 |
| Setup at placement, `swt_port` (slow, 5% OCV) | WNS no worse than -47 ps | -9.7 ps, TNS -0.21 ns (worst path scan_en to an SE pin); at global route 0.0 ps and hold +10.0 ps (flow margin) | runs/port_route_7.rst |
| Setup at placement, `swt_tile` (slow, ideal clocks) | WNS no worse than -47 ps | -120.8 ps on functional paths (`u_alloc`, 498 of the worst 500 endpoints); -242.6 ps on a scan link that the flow times at the clock period | runs/tile_cts_5.rst |
| Global-route overflow | 0 | 0 (partition); top 1,282 at placement, 0 at global route (1.82 m of wire) | runs/port_route_7.rst, runs/tile_cts_5.rst |
| Detailed route | no violation | partition 19,056 after the first pass (40 min on 12 threads), stopped in the second pass; top not started in this build. Both had routed clean before the build folder was lost: partition 4 h 46 min on 11 threads, top 3 h 13 min on 10 | runs/port_route_7.rst; runs/port_route_5.rst, runs/tile_route_1.rst |
| SLVT share | at most 28% of cells | 23.0% (partition, placed), 21.2% (top, placed), 22.8% after the top's SLVT swap | `scripts/vt_share.py`, runs/port_route_7.rst, runs/tile_cts_5.rst |
| Clock insertion and skew | 600 ps, 100 ps | top registers mean 780 ps, partition pins 342 ps and the partitions' registers at 790 ps by their tree-stage views (placement parasitics); partition alone 463.3 ps and 100.3 ps | runs/tile_cts_5.rst; `make flat-timing-port` on port_signoff_1 |
| Top timing at global route (func, sign-off's case analysis) | setup and hold met | first global route: setup -363.8 ps, TNS -203.7 ns (slow); hold -80.7 ps (slow), -102.7 ps (fast) | runs/tile_cts_5.rst |
| Scan shift, every chain of the tile | all pass | 8 of 8 chains (5,943 to 5,950 flops, each from `u_port0` to the top's segment), the top's tree database with its entry nets renamed and the partition's placed netlist | `make scan-shift-tile`, runs/tile_cts_5.rst |
| Static IR drop, partition | 0.4% | 0.121% VDD, 0.151% VSS (sign-off `ir`, maps in doc/figures/ir_swt_port_*.png) | port_signoff_1, `make ir-maps` |
| Static IR drop, top, estimate | 2.0% | 3.87% VDD in the analyser's model, 1.50% VDD_P with the partition current spread over its pins (on the stand-in die, not rerun) | runs/tile_place_0.rst |
| Sign-off, both levels, three modes | SIGNOFF PASS | `swt_port`: SIGNOFF OPEN on port_route_5's layout, 23 checks pass, rtl, slack, clocks and electrical pending; `swt_tile`: no recorded verdict (its whole run on tile_route_1 had not ended when the build folder was lost) | runs/port_signoff_2.rst, runs/signoff.csv |
| Flat timing, partition alone (sign-off netlist and SPEF) | setup and hold met | func slow setup -43.5 ps (TNS -96.1 ps), func fast hold -3.1 ps, as sign-off | `make flat-timing-port` on port_signoff_1 |

Cell counts after synthesis: `swt_port` 31,019 at `ROUTE_ENTRIES` = 128 (planned 25,000, corrected in the plan),
`swt_tile` 44,236 of its own (locked ceiling 51,000 logic cells). Placed: 31,646 partition cells (40,424 after
global route) and 56,106 top cells (runs/port_route_7.rst, runs/tile_cts_5.rst).

## Open items

Each is a row of `signoff/pending`.

- Neither level is routed in the current build, and the top has no recorded whole sign-off run: the layouts that
  had routed clean, and the partial sign-off run of the top, were lost with the build folder (tile_route,
  tile_signoff). The partition's sign-off failures (rtl, slack, electrical, clocks) were found on the lost layout;
  the rebuilt partition carries fixes for rtl, slack and electrical but is not routed, so sign-off has not judged
  them again.
- The partition's detailed route takes over four hours and the top's about three (port_route_time): a rebuild
  from sources to sign-off does not fit one working session. One site of cell padding, tried to ease the router,
  spread the partition's wire by 11% and overflowed global route (runs/port_route_7.rst).
- The partition misses the port skew limit by 3 ps (50.1 against 47.15 ps on port_route_5): the `pcs_tx_*`
  registers sit on leaves about 60 ps after the mean.
- The top's setup: -120.8 ps at placement in the allocator; after the tree, the SLVT swap and slew repair, the
  worst paths are the allocator's and the PCS clamp enables (runs/tile_cts_5.rst).
- The top's hold: the resizer's repair stalls on the top, so bounded delay chains stand in; hold at the crossbar's
  registers fed from partition outputs misses at the fast corner where setup also misses at the slow one, since
  the top's clock reaches those registers early at one corner and late at the other (tile_hold).
- Clock insertion is 780 ps against 600 ps, because the partition's own tree takes about 450 ps against its
  250 ps share, and the top's registers are delayed to match.
- The top's global route overflows by 1,282 at placement, in the spine, and reaches 0 after the tree only with
  extra iterations.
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
| `bash .ci/run` | the test command: installs what CI uses and runs `make ci` (8 of 8 steps passed on commit f4dcd97, run in a clean worktree, 25 minutes with five jobs a side) |
| `make ci` | tile bench and mutants, partition function checks, the partition through placement with the flow and floorplan checks, early sign-off of both levels |
| `make place-port`, `make tile-place` | a level through placement |
| `make model` | the Rumur models of the link and the egress pipeline (outside CI, about 5 minutes) |
| `make fourstate`, `make scan-shift-port`, `make scan-shift-tile`, `make review` | four-state reset check, scan shift simulations of the partition and of the whole tile, directed cases of the second design review |
| `make stage-port STAGE=route` | one flow stage on the saved database of the stage before |
| `make tile-cts-repair`, `make tile-grt-report` | the top's tree-stage repair again on its saved tree; the top's global-route timing as sign-off's func mode sees it, a corner a session |
| `make signoff` | both levels from sources to GDS, the partition's views, the sign-off command at each level and the project's own checks |
| `make flat-timing`, `make ir-maps`, `make test-own-checks` | flat timing of the whole tile in `sta` and IR maps, both from the sign-off runs' outputs, and their bad-input tests |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the derived sizes.
- `doc/interface.rst`: ports, registers, formats and the outcome wherever requests meet.
- `doc/design_review.rst`: the reviews of the plan and what covers each finding.
- `doc/protocol_models.rst`: the link and egress models and what they found.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided something.
- `signoff/pending`: what is not met yet, with its figure and cause.
