# Calendula-SWT switch tile

Calendula-SWT is a six-port switch tile for the scale-up fabric of an AI accelerator pod, in ASAP7 at 1.06 GHz
(`clk_core`, 0.943 ns). Each port partition (`swt_port`, placed six times) terminates one 256-bit link to an
Ethernet PCS: it checks the per-hop CRC-32, runs link-level retry from a replay buffer of two 256x128 SRAMs, buffers
cells per virtual channel in eight 128x64 register files and looks up their output port in a 128-entry route table.
The top (`swt_tile`) joins the six ports and a 256-bit uplink to the central fabric through a 7x7 crossbar and its
allocator. Ports 3 to 5 sit on a switched rail, `VDD_P`, which an always-on sequencer drains, clamps and turns off.

![Placed top: cells by unit (left) and global-route demand (right), run tile_cts_5 (drawn by flow/swt_tile/congestion_map.py in make tile-place)](doc/figures/tile_place.png)

![Routed top, run tile_route_1 (commit 377aca6), a layout that no longer exists: see below](doc/figures/tile_final.png)

![Routed partition, from the flow's final report image, run port_route_8](doc/figures/port_final.png)

**Status: not signed off.** The RTL of both levels is complete at full size and passes its benches but one run
(see Open items). Both levels have constraints in three modes, scan, clock trees and global route. The partition is routed with no
detailed-route violation and streamed to GDS again (port_route_8, runs/port_route_8.rst), and its views were
written from the routed database; its sign-off run on that layout has not been made yet. The top is globally
routed with no overflow on the partition's tree-stage views (tile_cts_7, runs/tile_cts_7.rst) and is not yet
detailed-routed.

Earlier layouts of both levels (port_route_5, tile_route_1) and the partition's sign-off run on port_route_5
(port_signoff_2, SIGNOFF OPEN) were lost with the build folder when the machine was replaced; their records stay
in runs/ and their pictures in doc/figures. The top has no recorded sign-off verdict. `make` rebuilds both levels
from the committed files.

Since then the top's clamp close registers are copied among their clamps, its clock-gate enables come from
registers, drive strength is repaired on failing paths (the resizer's own setup repair does not end on the top),
its clock nets route on M5 to M7, and hold chains are sized once at global route (runs/tile_cts_6.rst,
runs/tile_cts_7.rst). The top's timing at global route is still short: setup -199.1 ps in the allocator and
hold -44.3 ps at the fast corner.

Figures are from the runs that each row names, and the commit of each run is in its record. Timing and power
figures that involve the SRAMs are estimates, since their views are typical only (timed with 10% derates).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Permutation line rate | at least 99.9% | 99.98% | bench `test=workload`, `signoff run signoff/swt_tile.toml --only bench`, commit 3b19be8 |
| Acknowledgment latency | at most 8 cycles | 6 | bench `test=latency`, commit 3b19be8 |
| Cut-through head latency | at most 16 cycles | 12 | bench `test=latency`, commit 3b19be8 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20; survivors `tile_xbar_slice.sv:48`, `port_framer.sv:115` and, in the control set, `tile_uplink_rx.sv:393`, each read from the RTL as unobservable at the pins (signoff/pending) | `signoff run signoff/swt_tile.toml --only lock,design,bench,coverage,mutants`, commit 80a4a08 |
| Line and branch coverage | 90% | passes (7 of 7 items); 99.8% / 99.6% on commit 3b19be8 | same run, commit 80a4a08 |
| Setup at placement, `swt_port` (slow, 5% OCV) | WNS no worse than -47 ps | -9.7 ps, TNS -0.21 ns (worst path scan_en to an SE pin); at global route 0.0 ps and hold +10.0 ps (flow margin); routed, in the flow's final report, -10.2 ps, TNS -0.28 ns | runs/port_route_7.rst, runs/port_route_8.rst |
| Setup at placement, `swt_tile` (slow, ideal clocks) | WNS no worse than -47 ps | -122.1 ps, TNS -24.2 ns, the worst 500 endpoints all in `u_alloc` (tile_cts_6: -87.2 ps from a different placement) | runs/tile_cts_7.rst, runs/tile_cts_6.rst |
| Global-route overflow | 0 | 0 (partition); top 1,652 at placement, 0 at global route after 12 extra iterations (1.81 m of wire) | runs/port_route_7.rst, runs/tile_cts_7.rst |
| Detailed route | no violation | partition 0 after eight passes (4 h 54 min on 12 threads, 341 mm of wire), streamed to GDS; top not started in this build (tile_route_1 had routed clean in 3 h 13 min on 10 threads before the build folder was lost) | runs/port_route_8.rst; runs/tile_route_1.rst |
| SLVT share | at most 28% of cells | 23.0% (partition, placed), 20.7% (top, placed), 21.5% after the top's SLVT swap | `scripts/vt_share.py`, runs/port_route_7.rst, runs/tile_cts_7.rst |
| Clock insertion and skew | 600 ps, 100 ps | top registers mean 788 ps, partition pins 342 ps and the partitions' registers at 796 ps by their tree-stage views (placement parasitics); partition alone 463.3 ps and 100.3 ps (port_signoff_1) | runs/tile_cts_7.rst; `make flat-timing-port` on port_signoff_1 |
| Top timing at global route (func, sign-off's case analysis) | setup and hold met | setup -199.1 ps, TNS -63.3 ns (slow, `u_alloc` 574 and `u_uplink` 292 of 1,017 endpoints); hold +6.2 ps (slow), -44.3 ps (fast, 693 endpoints); on the partition's tree-stage views | runs/tile_cts_7.rst |
| Scan shift, every chain of the tile | all pass | 8 of 8 chains (5,943 to 5,950 flops, each from `u_port0` to the top's segment), the top's tree database with its entry nets renamed and the partition's placed netlist | `make scan-shift-tile`, runs/tile_cts_5.rst |
| Static IR drop, partition | 0.4% | 0.121% VDD, 0.151% VSS (sign-off `ir`, maps in doc/figures/ir_swt_port_*.png) | port_signoff_1, `make ir-maps` |
| Static IR drop, top, estimate | 2.0% | 3.87% VDD in the analyser's model, 1.50% VDD_P with the partition current spread over its pins (on the stand-in die, not rerun) | runs/tile_place_0.rst |
| Sign-off, both levels, three modes | SIGNOFF PASS | `swt_port` on port_route_8, checks of the open items only (not a whole run): rtl passes (64 CRC compare points rest on random cycles, not proved), slack setup -10.2 ps at 43 endpoints (hold met), electrical 31 slew pins at the slow corner; `swt_tile`: no recorded verdict | runs/port_route_8.rst; runs/port_signoff_2.rst |
| Flat timing, partition alone (sign-off netlist and SPEF) | setup and hold met | func slow setup -43.5 ps (TNS -96.1 ps), func fast hold -3.1 ps, as sign-off | `make flat-timing-port` on port_signoff_1 |

Cell counts after synthesis: `swt_port` 31,019 at `ROUTE_ENTRIES` = 128 (planned 25,000, corrected in the plan),
`swt_tile` 45,929 of its own (locked ceiling 51,000 logic cells). Placed: 31,646 partition cells (40,424 after
global route) and 57,836 top cells (runs/port_route_7.rst, runs/tile_cts_7.rst).

## Open items

Each is a row of `signoff/pending`.

- The partition is routed again (port_route_8) and has no whole sign-off run on that layout. Checks of its open
  items there: rtl and clocks (port skew) pass, setup misses by 10.2 ps at 43 endpoints, and 31 pins are over the
  slew limit at the slow corner. The top is not detailed-routed in this build and
  has no recorded whole sign-off run (tile_route, tile_signoff).
- The partition's detailed route takes about five hours (4 h 54 min on 12 threads), set by its dense M5 grid for
  the 0.4% drop; the top's took three. A rebuild from sources to sign-off does not fit one working session
  (port_route_time).
- The top's setup: -122.1 ps at placement and -199.1 ps at global route, in the allocator, whose paths run through
  x1 gates; the uplink's output register, now selected by `up_tx_ready`, misses by up to 75 ps after the tree
  (tile_place_wns).
- The top's hold: bounded delay chains stand in for the resizer's repair, which stalls on the top; at global
  route the fast corner misses by 44.3 ps at 693 endpoints, most of them partition inputs and the uplink's
  registers fed from its inputs (tile_hold).
- Clock insertion is 788 ps against 600 ps, because the partition's own tree takes about 450 ps against its
  250 ps share, and the top's registers are delayed to match.
- The top's global route overflows by 1,652 at placement, in the spine, and reaches 0 after the tree only with
  extra iterations.
- The top's IR drop estimate is over 2.0% in OpenROAD's model, and the sign-off `ir` check has not run on the top.
- The second design review's S1 (a stalled link partner blocked the single uplink FIFO) and S5 (a drain lost
  acknowledged cells) are fixed in the RTL, S1 by an output stall limit in the top. The fix of S5 adds `xbi_drain`
  and `xbo_acked` to the partition, so the layouts above predate the RTL.
- Three mutants survive that, read from the RTL, no stimulus at the pins can show; no better test has been written for them yet.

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
