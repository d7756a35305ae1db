tile_route_5: the top rebuilt from synthesis on the partition's final views
==========================================================================

The whole top again from synthesis to GDS (``make final-tile NUM_CORES=12``, twelve threads, with sign-off function
runs and the partition's sign-off beside it on three threads each), on the RTL of commit 3a3446d and 597bd5b
(runs/rtl_mends_2.rst) and the flow of commit bc8321b:

- the owner watch counts the uplink as sending on VC v only for a beat of VC v at its FIFO's head;
- the allocator keeps a reset register for each of its twelve register groups (10,753 flops, 11 more);
- each ``scan_out`` is driven by an AND gate with ``scan_en`` at its pin, so that a chain that ends on a register
  without reset (chain 1 again, on ``u_uplink/u_rx/gen_entry[0].data_q[175]``) no longer shows an unknown value in
  functional mode;
- every stage reads the views of the partition's layout of record (``eco``, port_signoff_6, signed off again on
  the new RTL as port_signoff_7) instead of its global-route views (``early``).

The earlier base layout (tile_route_4) and its unrouted ECO (tile_eco_6, runs/tile_eco_6.rst) are superseded; their
databases were moved out of the build folder.

Placement (tile_place_10)
-------------------------

Synthesis, floorplan and placement took about 10 minutes, the placement's own report 20 minutes (8 min 27 s of it
the congestion estimate). SLVT is 19.5% of 67,237 placed cells (``scripts/vt_share.py``).

- Placed WNS -147.1 ps at the slow corner (ideal clocks), TNS -10.25 ns, the worst from
  ``u_alloc/keep_body_q[29]`` to ``u_alloc/body_go_q[23]``, the grant loop, through an ``AOI221x1`` at fanout 8 with
  268 ps of slew.
- The placement's global-route estimate has 1,818 gcells over capacity (795 on M3, 489 on M6), against 1,227 on
  tile_place_9. Nearly all lie on gcells of no capacity over the partitions, on long wire-buffer nets from the
  south strip to the spine (columns at x = 80, 240 and 400 um).

So this placement is worse than tile_place_9 (-82.5 ps, TNS -4.06 ns) on both counts. Which of the changes moved
the grant loop was not read; the four placements of tile_place_9 spread from -82.5 to -151.2 ps with one RTL.

Tree and global route
---------------------

The tree stage (22 minutes) put the partition pins at 352.0 to 372.2 ps after 31 padding buffers and the top's
registers at 758.6 ps, the three strip trunks within 10 ps of them; hold chains: 8,328 HB1xp67 cells on 6,115 pins
(7,449 on 5,889 on tile_place_9). After it: setup -138.8 ps, TNS -12.29 ns, hold +15.0 ps. A probe on
``4_cts.odb`` with the flow's SDC found 531 failing endpoints: 265 from the input ``up_tx_ready``, 190 from the
grant loop's ``keep_head_q`` and ``keep_body_q``, 20 from the clamp copies.

Global route reached no overflow after 29 extra iterations (8,173 gcells over capacity at the 5th, 3,343 at the
10th, 30, 18 and 12 at the 15th, 20th and 25th, the last ones in the spine between the allocator and crossbar slice
4), in 42 minutes, 1.96 m of wire. The flow's slack before its global-route repair was -277.9 ps.
The global-route stage took 1 h 20 min in all: its repair, with the hold chains of the stage
(``flow/swt_tile/global_route_repair.tcl``), added 4,235 HB1xp67 cells on 1,776 pins and left setup -187.9 ps
(TNS -51.8 ns) and hold -30.1 ps. A probe on ``5_1_grt.odb`` with the flow's SDC found four hold endpoints: two
in crossbar slice 5 (``select_poison_q`` to ``out_vc[0]``, -30.1 ps, its capture clock 133 ps after its launch),
and the inputs ``pcs5_rx_valid`` (-26.6 ps) and ``pcs2_rx_valid`` (-18.1 ps) at the partition pins, whose view
asks 142.9 ps of hold there. The PCS inputs also miss setup by a few ps at the same pins, so no delay chain fits
them. 948 endpoints failed setup: 532 from ``u_alloc/candidate_poison``, 304 from ``up_tx_ready`` and 93 from the
clamp copies.

Detailed route
--------------

Fourteen passes on twelve threads, alone on the machine but for two short probes, 1 h 21 min for the stage and
28.8 GB at the peak: 49,701; 15,209; 13,300; 2,217; 651; 361; 142; 79; 57; 41; 4; 1; 1; 0 (tile_route_4: 48,593;
15,261; 13,556; 1,882; 511; 159; 70; 38; 38; 0 in 1 h 43 min on ten threads). 1.79 m of wire and 1,174,259 vias,
no antenna violation in the flow's check.

Finishing took about 7 minutes (fill, the final report, the GDS with the partition's ECO GDS); synthesis to GDS
took 3 h 37 min in all. The floorplan check passes on the final database (``make tile-check``).

Sign-off on the base layout (tile_signoff_7)
--------------------------------------------

``signoff run signoff/swt_tile.toml -D variant=base`` (sign-off 1.6d) in three runs side by side, since a whole run
(about 1 h 40 min) would not have ended in the session: ``--only
parasitics,slack,electrical,clocks,equiv,rtl,structure,crossings,placement,grid,ir,power,levels,macros,corners,sdc,constrained,exceptions``
on eight threads in the default folder, ``--only drc`` on four (``build/signoff/swt_tile_drc``) and ``--only
gatesim,size,lvs,antenna,goals`` on three (``build/signoff/swt_tile_rest``). The bench, coverage and mutant checks
ran on the same RTL the same day (runs/rtl_mends_2.rst). A fourth run of the routing check alone
(``build/signoff/swt_tile_routing``) ended after 170 s with ``openroad exited with -9`` in one of its tiles, the
kernel's stop for memory beside the other runs, so the routing check has no result on this layout; the goals check
failed for want of the bench's figures in its run, which is the split's doing and not a measure of the design.

- Passed: placement, structure, equiv, crossings, rtl, parasitics, corners, grid, power, macros, ir (worst 1.95%
  against 2.0%), gatesim, size (54,115 cells after synthesis), lvs; antenna not applicable.
- slack: setup -286.8 ps at the slow corner in func and func_pdoff (1,017 of 24,856 endpoints in func, -80.96 ns),
  the worst ``u_alloc/candidate_poison[11]`` to ``u_alloc/head_go_q[45]``; typical and fast meet setup. Hold is met
  at the slow corner, -14.9 ps typical (3 endpoints) and -47.4 ps fast (921 endpoints, -5.83 ns), the worst
  ``pcs5_rx_valid`` into ``u_port5``, where the view asks 142.9 ps of hold after the top's clock at the pin.
- electrical: 56 slew pins at the slow corner (12 typical, 10 fast), the worst ``u_clamp/wire23822/A`` at 542.4 ps
  against 320 ps; one capacitance pin, ``u_alloc/_28721_/Y``, 24.3 fF against 23.04 fF.
- clocks: port skew 58.7 ps slow, 74.5 ps typical, 82.4 ps fast against 47.15 ps (9, 18 and 18 of 605 port
  registers), the worst the clamp copy ``u_clamp/gen_clamp[1].gen_copy[5].close_pcs_q``; clock slew 122.9 ps at the
  typical corner at 19 of 10,557 pins (``u_xbar/gen_port_slice[2].u_slice/out_valid``); clock arrival 707.8 ps at
  the top's registers, skew 123.2 ps (tile_signoff_6: port skew 155.8 ps, clock slew 97.9 ps).
- drc (its own run, 71 minutes): the same two rules over the partitions' SRAMs as on every earlier layout, M4.W.3
  9,332 markers and M4.S.2 8, the row's reason starting with 'tool:'. The stand-in
  (``scripts/check_drc_blackbox.py --run build/signoff/swt_tile_drc`` with the arguments of ``make
  check-drc-blackbox``) passes: every M4.W.3 marker and 4 M4.S.2 markers on the SRAMs' M4 supply pins, 4 M4.S.2 on
  signal pins that the SRAM's LEF draws 24 nm from a supply pin.
- exceptions: FAIL, ``set_false_path -setup -to [get_ports scan_out*]`` (``constraints/swt_tile/func.sdc``) matched
  no path in any mode: sign-off holds ``scan_en`` at 0 in func and func_pdoff, and the new AND gate at each
  ``scan_out`` then passes nothing. The false path now stands only in the flow's branch of the SDC, where
  ``scan_en`` is free, so the flow's constraints, and this layout, are the same. ``signoff run ... --only exceptions`` on the changed SDC was started alone and had not ended
  when this record was written, so the check has no result on the change.
- Figures: 83,271 placed cells, 12,059 um2 of standard cells, 69.6% utilization; power 856.6 mW, 797.9 mW of it in
  the SRAMs' typical views (an estimate).

Own checks on this layout
-------------------------

Run with ``TILE_VARIANT=base`` beside the sign-off, on the partition's ECO layout:

- ``make check-scan-inputs``: PASS. ``make tile-check``: PASS.
- ``make fourstate-netlist``: both benches pass. The reset bench finds 26 control outputs known at 408 checked
  edges; power cycling takes ``VDD_P`` off twice by request and once by a regulator fault, 3,193 cells sent and
  delivered. On tile_route_4 the reset bench failed at ``scan_out[1]``; chain 1 still ends on a register without
  reset, and the gate on the pin holds it at 0 outside shift.
- ``make scan-shift-tile``: it first failed to trace chain 5, whose last flop (a clamp's close copy) also drives
  clamp gates on the partition's scan inputs: with the new AND gate at ``scan_out[5]`` the trace had to pass logic
  and found nine paths. The trace now takes an AND gate whose other inputs are at 1 in shift (``scan_en`` and its
  buffers) as a buffer (commit 061a391), and the check passes: 8 chains of 6,095 to 6,102 flops, 12,236 cycles,
  ``vddp_en`` at 1 at every shift edge. ``scripts/test_sim_checks.sh`` plants ``rst_n`` on that gate's second input
  and sees the split again.
- ``make flat-timing``: FAIL. Func slow setup -286.8 ps, slow hold +1.5 ps, fast hold -58.7 ps (TNS -11.8 ns)::

    flat_timing: func fast hold miss -58.7 ps from pcs2_rx_valid to u_port2/u_rx_link/s1_valid$_SDFF_PN0_/D
    flat_timing: func fast hold miss -48.4 ps from pcs5_rx_valid to u_port5/u_rx_link/s1_valid$_SDFF_PN0_/D
    flat_timing: func fast hold miss -26.5 ps from pcs2_rx_crc[3] to u_port2/u_rx_link/s1_crc[3]$_SDFF_PN0_/D
    flat_timing: clock insertion_max_ps=845.2 skew_ps=184.8

  Clock insertion and skew over every flop fell from 940.5 and 278.1 ps (tile_route_4) with the final views.
- ``make ir-maps``: VDD 13.65 mV (1.950%) at ``output4115``, VSS 10.82 mV (1.545%), VDD_P 13.15 mV (1.878%, three
  nodes); the partition's 0.139% and 0.151%.

Whole sign-off on the base layout (tile_signoff_8)
--------------------------------------------------

``signoff run signoff/swt_tile.toml -D variant=base -j 14 --record`` (sign-off 1.6d) at commit eeed509 (its later
commits change no input of the base layout's sign-off), alone on the machine, in the default folder, 1 h 11 min (18:45 to 19:56), after the ECO's route (runs/tile_eco_7.rst) was stopped. Verdict
SIGNOFF OPEN: 25 passed; open slack, electrical, clocks and drc, each a row of ``signoff/pending``; not applicable
frozen, antenna, rebuilt, faults and record (18 figures written to ``runs/signoff.csv``).

- Every figure of tile_signoff_7 above reads the same: setup -286.8 ps (1,017 endpoints in func, -80.96 ns), hold
  -14.9 ps typical and -47.4 ps fast (921 endpoints), 56 slew pins and one capacitance pin, port skew 58.7, 74.5
  and 82.4 ps, clock slew 122.86 ps at 19 pins, drc M4.W.3 9,332 and M4.S.2 8, worst drop 1.95%.
- routing: passed (0 of 88,755 signal nets open, no short, no violation, none above M7), 1,789,065 um of wire and
  1,174,259 vias.
- exceptions: passed (9 exceptions, 92 excepted endpoints), with the false path to ``scan_out`` in the flow's
  branch alone; the same check alone on the same SDC (``--only exceptions``, ``build/signoff/tile_exc_base``) passed
  earlier in the session. Its note says that the multicycle paths or false paths inside one clock at
  ``constraints/swt_tile/func.sdc:55`` rest on the project's proof or assertion.
- goals: passed (line rate 99.98%, acknowledgment 6 cycles, head latency 12 cycles); bench 15 of 15, coverage 7 of 7,
  mutants 2 of 2 (the same four survivors as before), gatesim 24 of 24, lvs 7 of 7.
- electrical also fails port_buffers, which tile_signoff_7 failed too and its record above left out: 9 ports meet
  logic with no buffer between, ``scan_en`` (into the eight AND gates at the scan outputs) and ``scan_out[0]`` to
  ``scan_out[7]`` (each driven by its gate). The ECO's port step buffers ``scan_en`` only.
- power 856.6 mW, 797.9 mW of it in the SRAMs' typical views (an estimate).

Own checks on tile_signoff_8 (the same session, four threads each): ``make check-drc-blackbox`` passes (M4.W.3
9,332 and M4.S.2 4 on the SRAMs' M4 supply pins, M4.S.2 4 on signal pins that the SRAM's LEF draws closer than 40 nm
to a supply pin, none elsewhere); ``make ir-maps`` draws the same worst drops (VDD 1.950% at ``output4115``, VSS
1.545%, VDD_P 1.878%); ``make flat-timing`` fails with the same figures as on tile_signoff_7 (func slow setup -286.8 ps, slow
hold +1.5 ps, fast hold -58.7 ps, TNS -11.8 ns; insertion 845.2 ps, skew 184.8 ps; shift setup met). The scan, four-state and floorplan checks above were not run
again, since the database is the same.

===============================  ===========================  ===========================
Figure                           tile_route_4 (tile_signoff_6) tile_route_5 (tile_signoff_7)
===============================  ===========================  ===========================
Placed WNS                       -82.5 ps (tile_place_9)      -147.1 ps (tile_place_10)
Setup at sign-off, slow          -205.7 ps, 1,145 endpoints   -286.8 ps, 1,017 endpoints
Hold at sign-off, slow / fast    -36.6 / -25.0 ps             met / -47.4 ps
Slew pins, slow                  57                           56
Flat insertion / skew            940.5 / 278.1 ps             845.2 / 184.8 ps
Static drop, worst rail          1.98%                        1.95%
Four-state reset bench           FAIL (``scan_out[1]``)       PASS
===============================  ===========================  ===========================
