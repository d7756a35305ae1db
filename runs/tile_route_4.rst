tile_route_4: the top on the mended RTL routed, its base sign-off timing and the one ECO (tile_eco_6)
====================================================================================================

Detailed route of tile_place_9's global route (``make stage-tile STAGE="do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc" NUM_CORES=10``, then ``do-finish`` and ``do-gds``), flow of commit 1b81a91 (the floorplan
check's mend of commit c0dd382 does not touch the flow). The global route was made on the partition's
global-route views (``early``, port_route_12); the finish and GDS read the views and GDS of the partition's ECO
layout of record (``eco``, port_signoff_6), whose LEF is the same file.

Detailed route
--------------

Ten passes, 1 h 43 min of routing (1 h 48 min for the stage) on ten threads, with two short single-thread runs
beside it (the floorplan check's test and the partition's scan shift), 27.6 GB at the peak:

::

    pass  violations  elapsed
       1      48,593  21 min 39 s
       2      15,261  27 min 42 s
       3      13,556  17 min 23 s
       4       1,882  12 min 18 s
       5         511   4 min 18 s
       6         159   2 min 32 s
       7          70   1 min 22 s
       8          38   2 min 17 s
       9          38   3 min 22 s
      10           0   9 min 31 s
    Total wire length = 1782502 um.
    Total number of vias = 1146716.
    [INFO ANT-0002] Found 0 net violations.

=====================================  ==================  ==================
Figure                                 tile_route_3        tile_route_4
                                       (before the mends)
=====================================  ==================  ==================
Detailed-route violations              0 (41,558 first)    0 (48,593 first)
Passes                                 9                   10
Wire                                   1.72 m, 1,063,106   1.78 m, 1,146,716
                                       vias                vias
Antenna violations (flow's check)      0                   0
Detailed route time                    1 h 07 min          1 h 43 min
Top cells (fill and taps aside)        81,284              81,467
SLVT share (scripts/vt_share.py)       15.6%               15.9%
=====================================  ==================  ==================

The route took half as long again as tile_route_3's: its first three passes took 67 minutes against about 40,
with more violations at the start (48,593), which follows the global route's 1.94 m against 1.88 m and the
twelve extra iterations it needed (tile_place_9).

Finishing: fill 19 s, the final report 14 s (``SKIP_REPORT_METRICS``), then the GDS with the six partition
instances from the partition's ECO GDS.

Sign-off's timing of the routed base layout
-------------------------------------------

``signoff run signoff/swt_tile.toml -j 10 -D variant=base --only parasitics,slack,electrical --out
build/signoff/swt_tile_base`` (9 min 8 s), the extraction and constraints that the ECO reads:

- parasitics: every loaded net of 86,901 extracted at each corner;
- setup at the slow corner -205.7 ps in func and func_pdoff (1,145 of 24,834 endpoints in func, TNS -55.75 ns);
  typical and fast corners meet setup (+83.5 ps, +143.0 ps), shift meets setup (+491.7 ps);
- hold -36.6 ps slow, -26.4 ps typical, -25.0 ps fast (38, 53 and 90 endpoints in func), the worst from
  ``u_port0/cfg_rdata[12]`` to ``u_regnode/cfg_rdata_q[12]`` and from the input ``pcs2_rx_valid`` to
  ``u_port2/pcs_rx_valid``;
- 57 slew pins at the slow corner (11 typical, 10 fast), the worst ``u_clamp/wire9398/A`` at 533.5 ps against 320
  ps, and one capacitance pin, ``u_alloc/_28508_/Y`` at 23.5 fF against 23.04 fF.

The failing setup endpoints at the slow corner (func) by start point and by block:

==================================  =========  ==================  =========
Start point                         Endpoints  Block of endpoint   Endpoints
==================================  =========  ==================  =========
``u_alloc/keep_head_q``             332        ``u_alloc``         785
``up_tx_ready`` (input)             223        ``u_uplink``        224
``u_alloc/keep_body_q``             193        ``u_xbar``          117
``u_alloc/rst_n_q`` (local reset)   188        ``u_clamp``         9
``u_clamp/gen_clamp`` copies        116        partitions          10
others                              93
==================================  =========  ==================  =========

The worst path is new with this layout: the allocator's local reset register ``u_alloc/rst_n_q`` (launched at
778.8 ps) reaches ``u_alloc/credit_three_q[14]`` through twelve stages of buffers and wire buffers (BUFx3 stages
at fanout 10 with 124 to 164 ps of slew), 963 ps of data. The grant loop (``keep_head_q``, ``keep_body_q``) and
``up_tx_ready`` are the misses of every earlier layout.

The one ECO (tile_eco_6), stopped in its route
----------------------------------------------

``make eco-tile ECO_VARIANT=eco ECO_PARASITICS=build/signoff/swt_tile_base/parasitics NUM_CORES=12`` with the
settings of ``flow/swt_tile/config.mk`` (setup ``size_stage_vt``, hold ``chains`` of HB1xp67, timing by sign-off's
constraints, net rule ``space``, clock slew 55 ps). Its session, timed with the source's extraction and so an
estimate for the cells it adds:

- clock: four leaf buffers that drove only a load-balancing inverter cleaned up; seven clock nets over 55 ps at
  the typical corner widened, their drivers one size up (the strip trunks of strips 0 and 1, the trunks into
  ports 0 to 2 and two leaf nets of the register tree);
- slew: 43 long nets (160 to 395 um: configuration address and write data from ``u_regnode``, request and credit
  nets from the partitions, clamp outputs) take the spacing rule, two short ones a buffer;
- setup: 17 long nets on failing paths take the rule; sizing in seven rounds (685 cells sized up) and 430 cells to SLVT in
  eight (SLVT 16.5%): worst setup -205.7 to -148.8 ps, TNS -21.5 ns;
- hold: 899 HB1xp67 cells on 687 pins in four rounds; worst hold after it -25.7 ps (nine pins left for setup).

In all 901 cells added, 824 resized, none moved, 3,679 nets routed again. The incremental global route took 34
minutes and took the rule off two nets for congestion (GRT-0273: ``clknet_1_1_1_clk_core_regs`` and
``u_xbar/net22247``). Its detailed route (attempt 1, twelve threads) ended its first pass after 31 minutes with
42,788 violations spread over M2 to M7 (shorts 16,297, eol keep-out 12,525, spacing 6,577), against 2,674 in the
first pass of tile_eco_5's route (340 nets routed again there, 3,679 here).
At that rate the route alone would have taken over an hour more, and the whole sign-off after it about two, which
did not fit the session, so the route was stopped and the whole sign-off was run on the routed base layout instead.
The database before the route (``eco/eco_grt.odb``) is kept in the build folder; ``make eco-route-tile
ECO_VARIANT=eco`` routes it again. In a later session the route ran again (runs/tile_eco_6.rst): its first pass
gave the same 42,788 violations and its second 10,489, the course of a route from scratch (the base route's first
two passes: 48,593 and 15,261).

Whole sign-off of the base layout (tile_signoff_6)
--------------------------------------------------

``signoff run signoff/swt_tile.toml -j 12 -D variant=base --record`` (sign-off 1.6d, configuration of commit
082358d; it ended after 1 h 40 min, the routing check last), with the partition's run of record
(port_signoff_6) in its default folder. It wrote ``runs/signoff.csv``.

::

    SIGNOFF OPEN swt_tile (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- Passed: lock, size, placement, structure, design, bench (permutation line rate 99.98%, acknowledgment 6 and
  head latency 12 cycles), equiv, crossings, coverage (99.68% / 99.14%), rtl, gatesim, grid, power (856.2 mW, of
  it 797.9 mW in the SRAMs' typical views, an estimate), parasitics, corners, macros, lvs, mutants (86.7% of all,
  100% of the control set), ir (worst 1.98% against 2.0%), exceptions, constrained, sdc, routing, levels, goals.
- slack and electrical: as read on the partial run above (setup -205.7 ps, hold -36.6 ps, 57 slew pins, one
  capacitance pin).
- clocks: port skew 155.8 ps slow (151.1 typical, 146.7 fast) against 47.15 ps, 18 of 605 port registers, the
  worst ``u_clamp/gen_clamp[1].gen_copy[5].close_pcs_q`` at 879.9 ps against the mean 724.0 ps; func_pdoff meets
  it (37.5 ps); clock slew 97.9 ps at the typical corner at 20 of 10,546 pins, the worst
  ``u_xbar/gen_port_slice[5].u_slice/out_valid``.
- drc: M4.W.3 (10,095 markers) and M4.S.2 (8), 741,987 markers in rules that stock blocks break too.

Own checks on this layout (``TILE_VARIANT=base``, the partition's ECO layout), run beside the sign-off:

- ``make tile-check``: PASS; ``make check-scan-inputs``: PASS.
- ``make scan-shift-tile``: PASS, 8 chains of 6,094 to 6,101 flops (48,772 scan flops), 12,234 cycles;
  ``vddp_en`` checked in 12,234 cycles, never off its test-mode value. ``make scan-shift-port`` on the partition's
  ECO layout: PASS, 8 chains of 796 and 797.
- ``make test-sim-checks``: each of its eight planted inputs fails as it should.
- ``make fourstate-netlist``: FAIL. The reset bench reports ``scan_out`` unknown from cycle 25 in reset (value
  ``...X``); the power-cycling bench passes (two power-downs by request and one by a regulator fault, 3,193 cells
  sent and delivered). Traced in a later session with a probe module compiled beside the bench on the same
  netlists: the unknown bit is ``scan_out[1]``, not bit 0 (bits 7 to 0 read ``000001x0`` from the fourth edge,
  before and after the release). Chain 1 ends on ``u_uplink/u_rx/gen_entry[1].data_q[157]``, a data register of
  the uplink's receive buffer without reset, which stays unknown until a word is written to it, and in functional
  mode ``scan_out[1]`` shows it. The clamp's close registers at the end of chain 0 are known from the fourth edge
  (reset register ``u_clamp/rst_n_q`` 0 at the third).
- ``make check-drc-blackbox``: FAIL on its first real report: the 10,095 M4.W.3 markers and 4 M4.S.2 markers lie
  on the SRAMs' M4 supply pins; 4 M4.S.2 markers lie over an SRAM off those pins (zero-width, x = 431.312 um,
  y = 375.2 to 382.2 um). Traced in a later session in the deck's window GDS (``drc/window359.gds``): each is the
  east end of a partition wire on M4 that lands on a signal pin of ``u_port2``'s
  ``u_replay/u_buffer_high/u_ram`` (``wd_in[44]`` and its neighbours, which fakeram_256x128's LEF draws at x 0 to
  0.024 um), 36 nm west of the grid pad on the supply pin that the same LEF starts at x 0.048 um in that track;
  the LEF sets the two pins 24 nm apart, under the rule's 40 nm. The stand-in now counts such markers apart and
  passes them (three planted cases); on this run it passes.
- ``make abstract-tile ABSTRACT_VARIANT=base``: LEF and slow, fast and typical Liberty written.
- Run in a later session on this run: ``make ir-maps`` (VDD 13.85 mV, 1.979%, at ``output4219`` on the south
  edge; VSS 10.82 mV, 1.545%; doc/figures/ir_swt_tile_VDD.png and ir_swt_tile_VSS.png) and ``make flat-timing``
  (25 minutes beside the ECO's route), FAIL::

    flat_timing: func slow setup_wns_ps=-262.4 setup_tns_ps=-67341.3 hold_wns_ps=-38.8 hold_tns_ps=-838.2
    flat_timing: clock insertion_max_ps=940.5 skew_ps=278.1
    flat_timing: func fast setup_wns_ps=64.3 setup_tns_ps=0.0 hold_wns_ps=-51.7 hold_tns_ps=-995.3
    flat_timing: func_pdoff slow setup_wns_ps=-262.4 setup_tns_ps=-63958.4 hold_wns_ps=-38.8 hold_tns_ps=-593.9
    flat_timing: func_pdoff fast setup_wns_ps=64.3 setup_tns_ps=0.0 hold_wns_ps=-51.7 hold_tns_ps=-580.7
    flat_timing: shift slow setup_wns_ps=491.7 setup_tns_ps=0.0 hold_wns_ps=-38.8 hold_tns_ps=-826.3
    flat_timing: shift fast setup_wns_ps=529.4 setup_tns_ps=0.0 hold_wns_ps=-51.7 hold_tns_ps=-979.2
    flat_timing: func slow setup miss -262.4 ps from u_port2/u_tx_link/beat_data[20]$_SDFF_PN0_/QN to u_port3/u_tx_link/beat_data[37]$_SDFF_PN0_/SI
    flat_timing: func slow setup miss -205.7 ps from u_alloc/rst_n_q$_DFF_P_/QN to u_alloc/credit_three_q[14]$_SDFF_PN0_/D
    flat_timing: func slow hold miss -38.8 ps from u_port0/u_regs/cfg_rdata[28]$_SDFF_PP0_/QN to u_regnode/cfg_rdata_q[28]$_DFF_P_/D
    flat_timing: func fast hold miss -51.7 ps from pcs2_rx_valid to u_port2/u_rx_link/s1_valid$_SDFF_PN0_/D
    flat_timing: func fast hold miss -33.6 ps from pcs5_rx_valid to u_port5/u_rx_link/s1_valid$_SDFF_PN0_/D

  The worst setup path is scan data from one partition's chain into the next one's, which the top's SDC holds
  false at the hierarchical pin ``u_port3/scan_in``; the flat netlist has no such pin (48 warnings a corner).
