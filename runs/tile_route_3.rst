tile_route_3: the top routed on the current RTL, its sign-off (tile_signoff_2) and ECOs (tile_eco_2, tile_eco_3)
==================================================================================================================

Detailed route of tile_cts_11's global route (``make stage-tile STAGE="do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc"`` on ten threads, then ``do-finish do-gds``), flow of commit b2829c3 with the RTL of the partition's
sign-off (port_signoff_5). The global route was made on the views of port_route_11's final database; the routed top
reads the views and GDS of its flavour-only ECO (port_eco_3), which differ from them in one flop's threshold
flavour only.

Detailed route
--------------

Nine passes, 1 h 07 min of routing (1 h 12 min for the stage) on ten threads with nothing else running at the
start, 30.7 GB at the peak:

::

    [INFO DRT-0199]   Number of violations = 41558.
    [INFO DRT-0199]   Number of violations = 10957.
    [INFO DRT-0199]   Number of violations = 9603.
    [INFO DRT-0199]   Number of violations = 771.
    [INFO DRT-0199]   Number of violations = 98.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1722103 um.
    Total number of vias = 1063106.
    [INFO ANT-0002] Found 0 net violations.

=====================================  ==================  ==================
Figure                                 tile_route_2        tile_route_3
=====================================  ==================  ==================
Detailed-route violations              0 (38,941 first)    0 (41,558 first)
Wire                                   1.67 m, 980,741     1.72 m, 1,063,106
                                       vias                vias
Antenna violations (flow's check)      0                   0
Detailed route time                    3 h 02 min, ten     1 h 07 min, ten
                                       threads beside      threads alone
                                       the partition's
                                       sign-off
=====================================  ==================  ==================

The three hours of tile_route_2 were not the top's own: its route ran beside a sign-off run of the partition on
four threads and short simulations on a machine of 15 cores. The kinds of the first pass's violations were not
read (the router writes no report before its fifth pass).

Finishing
---------

Fill 12 s, the final report 9 min 39 s, then the GDS with the six partition instances from port_eco_3's GDS. The
top's floorplan check (``make tile-check``) passes every row on ``6_final.odb``: partitions in two rows, the south
row mirrored, spine 127.44 um, channels 10.81 um, no cell over a partition, PCS pins over their partitions, signal
wires up to M7, 162 bumps on a 50 um lattice, ``VDD_P`` bumps over ports 3 to 5 only. ``make check-scan-inputs``
passes on the final netlists. SLVT is 15.6% of the top's 81,284 cells (``scripts/vt_share.py`` on
``6_final.v``). The final report's own drop (3.14%) uses the flow's bump pattern, not the top's bumps, so it is
not a figure of this design. The layout picture doc/figures/tile_final.png is the flow's routing image of this
run.

Sign-off (tile_signoff_2)
-------------------------

``signoff run signoff/swt_tile.toml -j 10 --record`` on the routed top (variant ``base``), commit 93649a1's
configuration, started right after finishing; it took 1 h 55 min, most of it in three single-threaded timing
audits of the slow corner (96 minutes each) and the drc deck (58 minutes). It wrote ``runs/signoff.csv``.

::

    SIGNOFF FAIL swt_tile (not signed off): 22 passed; failed: macros, ir, lvs; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=50376 die_area_um2=2.1548e+05 core_area_um2=2.1348e+05 cell_area_um2=11600 wire_length_um=1.7221e+06 power_mw=850.77 period_ns=0.943 setup_slack_ns=-0.20623 hold_slack_ns=-0.014798 timed_endpoints=76307 exceptions=11 excepted_endpoints=101

=====================  ===================================================================================
Check                  tile_signoff_2
=====================  ===================================================================================
lock, size, design,    pass (levels passes too: the partition's own run passed on this GDS and RTL,
structure, placement,  port_signoff_5); coverage 99.7% of lines and 99.1% of branches; mutants 86.7% of all
bench, equiv,          and 100% of the control set, survivors ``tile_xbar_slice.sv:48`` and
crossings, coverage,   ``port_framer.sv:115``, both listed in signoff/pending
gatesim, parasitics,
corners, rtl, grid,
power, mutants,
routing, sdc,
constrained,
exceptions, levels,
goals
macros, lvs, ir        fail only on their pending rows, which named no miss any more: the partition LEF is
                       the final one, the GDS's wires trace to their pins with no short, and the static
                       drop is 1.84% on VDD (at ``output4194`` in the south strip), 1.87% on VDD_P (at
                       ``u_port4``) and 1.54% on VSS (at ``u_port3``) against 2.0%. The rows are removed.
slack                  setup -206.2 ps (slow, func and func_pdoff; 820 of 23,754 endpoints in func, TNS
                       -37.2 ns), the worst ``u_alloc/keep_body_q[51]`` to ``u_alloc/body_ok_q[89]``;
                       typical and fast corners meet setup (+77.8 ps, +146.4 ps); shift meets setup
                       (+490.9 ps). Hold -14.8 ps at the fast corner in every mode (26 endpoints, the worst
                       from the input ``pcs2_rx_valid`` to ``u_port2/pcs_rx_valid``) and -1.7 ps at the
                       typical one (3 scan inputs of the crossbar's uplink slice, from the uplink's
                       transmit buffer)
electrical             48 slew pins at the slow corner, 6 at the typical and fast ones; the worst
                       ``clkbuf_leaf_394_clk_core_regs/A`` 0.562 ns, a leaf buffer of the register tree that
                       drives only a load-balancing inverter, in the south strip at (256, 10) um, 163 um
                       from its driver in the spine; then long nets of the clamp block; one or two pins up
                       to 1.5 fF over their capacitance limit
clocks                 port skew 191.3 ps at the slow corner against 47.15 ps, 18 of 605 port registers,
                       the worst the clamp close copy ``u_clamp/gen_clamp[2].gen_copy[1].close_pcs_q`` at
                       888.8 ps against the mean 697.5 ps (the strip trunks at the balance's 150 ps bound,
                       tile_cts_11); clock slew 95.1 ps at the typical corner against 60 ps at 22 pins
drc                    two rules, M4.W.3 (7,990 markers) and M4.S.2 (8), in 442 of 2,208 windows; 676,407
                       markers lie in 18 rules that stock blocks break too and are not judged. Every judged
                       marker lies over one of the 60 SRAMs of the six partitions (``make
                       check-drc-blackbox``): they are the partition grid's M4 pads (216 x 96 nm, via cell
                       ``VIA_via4_5_216_96_2_1``) on the SRAMs' M4 supply pins. The SRAMs have no layout; the
                       partition's own run takes them as their LEF pins, which the pads join, and passes; the
                       top's run does not do so inside the partition's GDS, so the pads stand alone. The V6
                       and M6 rules of tile_signoff_1 no longer fail with the cut pitch in the top's grid.
=====================  ===================================================================================

The worst slew pin's buffer is one of three leaf buffers of the register tree in the south strip
(``clkbuf_leaf_392``, ``394`` and ``395`` at x = 418, 256 and 95 um) that drive no register, only a
load-balancing inverter, read on the tree stage's database (``4_1_cts_tree.odb``); most likely the strip
registers they were built for were moved onto the strip trunks after the tree. The flow does not remove such
leaves yet.

Read at global route on the same database (``5_1_grt.odb`` with the router's estimate), the worst setup path
loses 49.4 ps to the clock: its launching register is clocked at 777.7 ps late and the capturing one at 666.4 ps
early, with 61.9 ps of common path given back. The top's 10,006 registers are clocked between 733 and 954 ps
(slow, late): ``u_alloc`` 745 to 830 ps, ``u_xbar`` 752 to 920 ps, ``u_clamp`` 756 to 954 ps.

Flavour-only ECO (tile_eco_2)
-----------------------------

``make eco-vt-tile`` (four threads) on the routed top with the parasitics of a ``--only parasitics`` run on it
(``-D variant=base``), flow ``flow/common/eco_vt.tcl`` with ``ECO_VT_TIMING = 1``, timed as sign-off's func mode.
No cell moves and no wire changes; the final report and the GDS are written again as the variant ``eco``.

- Slew: the drivers of 38 slew pins took their SLVT twins; four were already SLVT or the partition.
- Hold: no failing hold path holds an SLVT cell, so none was slowed (the swap to LVT where setup keeps 20 ps).
  LVT cells are not moved to RVT: on port_route_11's database one such swap left the timer's worst setup slack at
  -693.7 ps against 0.0 ps until a later edit, and undoing it did not restore it, so it could not be judged in
  the session.
- Setup: 436 cells on failing paths took their SLVT twins in eight rounds (SLVT 15.6% to 16.2%).

Sign-off's timing group on the variant (``signoff run signoff/swt_tile.toml -D variant=eco --only timing -j 4``)
read slack and electrical, and was then stopped by hand to free memory for the buffer ECO's route, before its
audits ended (sdc, constrained, exceptions and clocks were not read):

=====================================  ==================  ==================
Figure (sign-off)                      tile_signoff_2      tile_eco_2
=====================================  ==================  ==================
Setup WNS, slow, func                  -206.2 ps           -207.9 ps
Failing setup endpoints, TNS           820, -37.2 ns       677, -31.0 ns
Hold WNS, fast                         -14.8 ps (26)       -15.8 ps (26)
Hold WNS, typical                      -1.7 ps (3)         -1.7 ps (3)
Slew pins, slow / typical / fast       48 / 6 / 6          10 / 6 / 6
=====================================  ==================  ==================

The worst path did not gain, and why was not read on the variant: most of its gates were SLVT already at global
route, and its buffers keep their flavour, since the flow uses no SLVT buffer. The remaining slew pins sit at the
ends of long wires.

Buffer ECO (tile_eco_3)
-----------------------

``make eco-tile ECO_SOURCE=../eco/6_final ECO_VARIANT=eco2`` on tile_eco_2's database with the same parasitics,
flow ``flow/common/eco.tcl`` with the top's settings (size-up and SLVT swaps for setup, delay chains of
``HB1xp67_ASAP7_75t_R`` for hold with a 15 ps margin, timed by the flow's own SDC, which leaves ``scan_en`` free
so that shift paths count too). The first try stopped with EST-0104 (an inconsistent parasitics state): the
size-up estimated placement parasitics after each pass over sign-off's extraction. It now keeps the extraction
(``setup_size_up ... extracted``). The second:

::

    [INFO RSZ-0034] Found 27 slew violations.
    [INFO RSZ-0038] Inserted 22 buffers in 30 nets.
    setup_size_up: round 1, 647 failing paths read, 106 cells sized up, worst -199.0 ps
    setup_size_up: round 4, 426 failing paths read, 2 cells sized up, worst -195.7 ps
    setup_vt_swap: round 4, 403 failing paths read, 0 cells to SLVT, SLVT 16.3%
    hold_chains: 2011 cells on 1694 pins, 2 of them ahead of the endpoint on the hold path, 3 pins skipped for setup
    ECO slack after repair: setup -195.7 ps, TNS -20.4 ns, hold -9.4 ps (flow SDC, on the extraction, new nets
    without parasitics)
    ECO cells: 2034 added, 185 resized, 0 moved
    ECO nets rerouted: 4053

Its detailed route (``scripts/eco_route.sh``) ran out of memory the first time, beside the sign-off run's routing
check (the kernel stopped the router at 23 GB). Started again on six threads, it converged where port_eco_2 did
not: 5,281 violations after the first pass (44 minutes), mostly shorts and end-of-line keep-outs on M2 and M3 at
the new nets, and 620 after the second (29 minutes). The third pass stopped on DRT-1231 at a pin that the ECO did
not touch, ``u_alloc/oldest_dport_q[39]$_DFF_P_/SE``, as in port_eco_1. The script then mirrors that flop and
routes the ECO again from its global route. Restarted on ten threads with that flop mirrored, the route ended
clean in 51 minutes (3,042 s), seven passes: 5,259, 620, 484, 26, 1, 1 and 0 violations. The first detailed route
of an ECO on the top thus converges; the partition's (port_eco_2) did not.

Sign-off's ``--only parasitics,slack,electrical`` on the variant (``-D variant=eco2``, ten threads, 8 minutes):

::

    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 8 pins over; worst u_clamp/_0966_/A 0.6829 ns (at most 0.32), wire24304/A 0.6272 ns
            (7 at the typical corner, 5 at the fast one; no capacitance miss)
    OPEN  slack        43 of 45 items passed
            fail setup/func/SS: -0.21328 ns, u_alloc/keep_head_q[50]$_SDFF_PN1_/QN to u_alloc/body_ok_q[89]$_SDFF_PN0_/D;
            644 of 23754 endpoints miss, by 28.64 ns in all (func_pdoff the same)
    SIGNOFF PARTIAL swt_tile (not signed off): 1 passed; open: slack, electrical

Hold is met at every corner in every mode, and capacitance too; setup is 7.1 ps worse than tile_signoff_2 at the
worst endpoint, with 644 failing endpoints against 820 and TNS -28.6 ns against -37.2 ns. The remaining slew pins
are the clamp block's long nets. The other checks (drc, lvs, clocks and the rest) were not run on this variant
before the session ended; the configuration still signs off the ``base`` variant.
