tile_cts_5: the top rebuilt to global route on the rebuilt partition's tree-stage views
=====================================================================================

The top was synthesized, placed, given its tree and globally routed from a new build folder, on the partition
views that ``make abstract-port ABSTRACT_SOURCE=4_cts`` wrote from port_route_7's tree database (one corner a
session). The layout of tile_route_1 and its build folder were lost with the machine before its sign-off run
ended; this run starts the top again. Placement on five threads (``make tile-place``), the tree stage and global
route on three to five (``make cts-tile``, ``make tile-cts-repair``, ``make stage-tile STAGE=grt``), commits
3b19be8 to d4b3cd7.

The partition's tree-stage abstract blocks M1 to M6 over the whole partition, as the routed one does, so the top's
routing sees the same obstruction; its timing views carry the tree stage's clock, which the closing notes of the
sign-off command put about 40 ps over a routed block's. The top is to be timed again on the routed partition's
views before sign-off.

Changes since tile_cts_4
------------------------

- RTL: per-partition copies of the configuration address, write data and write flag in ``tile_regnode``; the port
  control's and register node's state registers keep their encoding (``fsm_encoding = "none"``), where synthesis
  had recoded them one-hot under new names (18 flops of ``u_portctl`` without an RTL name, which the rtl check
  could not pair); ``out_closing_q`` kept apart from its grant-stage copies. The synthesized top has 9,535 flops,
  every one with its RTL name.
- Scan: each tile chain runs through the six partitions first and the top's segment last, ending on ``scan_out``,
  so the partitions' scan inputs keep the nets that synthesis gave them (sign-off's equiv had failed on
  ``u_port0/scan_in``, where the top's segment used to end).
- Constraints: ``test_mode`` is held at 0 in sign-off only; the flow leaves it untimed so that its net to the
  clamps is buffered and repaired.
- Tree stage: the bounded repairs of runs/tile_repair_trial.rst (SLVT swap, then hold delay chains) run in the
  stage. The first run stopped in hold repair with EST-0104 after the swap, 37 minutes in; placement parasitics are
  now estimated again after the swap, and the stage's repair can run again on the saved tree
  (``make tile-cts-repair``).

Placement
---------

::

    synthesis: 44,236 cells; SLVT 27.6% at synthesis, 21.2% placed
    [INFO RSZ-0034] Found 2447 slew violations.
    [INFO RSZ-0038] Inserted 8652 buffers in 2255 nets.
    placed cells 56,106; global route at placement: overflow 1,282 (tile_place_6: 1,629)
    wns max -242.6   tns max -26603.6    (slow, ideal clocks; the worst is a scan link between clamp registers,
                                          timed in the flow, where scan_en is free)
    u_alloc/in_shift_q[22]$_SDFF_PN0_/D   -120.8   (the worst functional endpoint; 498 of the worst 500 in u_alloc)

The spine's busiest cut carries 4,974 wires at 84% of the usable tracks (place_spine_demand.txt).

Tree stage
----------

::

    clock: partition pins from 343.8 to 370.0 ps after 30 padding buffers
    clock: partition pins at 341.8 ps, their registers at 790.0, the top's registers at 780.4 after 14 delay stages
    scan: 9332 links restitched, 269 dead buffers removed
    setup_vt_swap: round 6, 581 failing paths read, 14 cells to SLVT, SLVT 22.8%
    hold_chains: 6049 cells on 4072 pins, 66 pins skipped for setup, 5983 ports, macro pins or full chains skipped
    worst slack max -363.9   tns max -52832.6   worst slack min -19.9      (placement parasitics, flow SDC)

First global route
------------------

Global route (three threads, 58 minutes, 20 of them in pin access) ended with no overflow after extra
iterations; 1.82 m of wire:

::

    M2 31.89%  M3 25.26%  M4 32.48%  M5 18.31%  M6 19.64%  M7 4.79%   overflow 0

Timing of the global route as sign-off's func mode sees it (``make tile-grt-report``: scan_en and test_mode at 0,
one corner a session, global-route parasitics):

=====================================  ==================  ==================
Figure                                 slow                fast
=====================================  ==================  ==================
Setup WNS, TNS                         -363.8 ps, -203.7 ns  +47.7 ps
Failing setup endpoints                1,800 (output ports 646, u_alloc 703, u_xbar 399)  0
Hold WNS                               -80.7 ps            -102.7 ps
Failing hold endpoints                 274                 1,994 (u_xbar 921, partition inputs 824, u_uplink 173)
Slew misses                            615 pins            110 pins
=====================================  ==================  ==================

The worst setup path runs from ``u_clamp/gen_clamp[0].close_pcs_q`` (its clock at 1,054 ps, below its partition)
through the PCS clamp enable to ``pcs3_tx_data``. The register's output also drives a restitched scan link:
the reorder by clock arrival joins registers of one arrival band wherever they stand and takes the old links'
buffers out, so that output carried 73 fF and 0.95 ns of slew, and 73 scan inputs reached up to 1.7 ns. The
clamp enables, which route around the partitions, and the nets from the register node and the port control to
the partitions make up most of the other slew misses (u_alloc 161, u_clamp 146, u_xbar 130, u_regnode 99,
u_portctl 66). The hold misses at partition inputs were left by the chains, which took register inputs only.

Second global route
-------------------

Changes (commit d4b3cd7): slew repair right after the scan reorder in the tree stage; a global-route hook
(``flow/swt_tile/global_route_repair.tcl``) that repairs slew again with the global route's parasitics and runs the
hold chains again; the hold chains also take partition inputs, each chain beside its pin. The tree stage's repair
was run again on the saved tree (``make tile-cts-repair``), then global route.

::

    [INFO RSZ-0034] Found 31 slew violations.          (after the scan reorder, placement parasitics)
    [INFO RSZ-0038] Inserted 42 buffers in 28 nets.
    setup_vt_swap: round 6, 53 failing paths read, 14 cells to SLVT, SLVT 22.6%     (581 paths in the first run)
    hold_chains: 8330 cells on 5569 pins, 66 pins skipped for setup, 0 ports, other cells' pins or full chains skipped
    worst slack max -239.2   tns max -16769.8   worst slack min 4.6     (placement parasitics, flow SDC)

    global route: overflow 0 after 22 extra iterations, 1.82 m of wire
    M2 32.04%  M3 25.52%  M4 32.55%  M5 17.87%  M6 19.38%  M7 4.91%
    global-route hook, with its parasitics:
    [INFO RSZ-0034] Found 185 slew violations.
    [INFO RSZ-0038] Inserted 265 buffers in 178 nets.

=====================================  ==================  ==================
Figure after the tree stage            first run           second run
(placement parasitics, flow SDC)
=====================================  ==================  ==================
Setup WNS, TNS                         -363.9 ps, -52.8 ns  -239.2 ps, -16.8 ns
Hold WNS (15 ps margin in the chains)  -19.9 ps            +4.6 ps
Hold chain cells                       6,049 on 4,072 pins  8,330 on 5,569 pins
Paths failing after the SLVT swap      581                 53
=====================================  ==================  ==================

The slew repair after the reorder took the failing setup paths that the swap saw from 1,462 to 841 before its
first round and its TNS to a third; the chains now reach the partition inputs. The global-route hook's hold
chains, its detailed placement and incremental route had not ended when these figures landed (its first round of
hold chains, which reads every failing path with the global route's parasitics, had run 25 minutes), so the second global route has no
timing report yet; ``make tile-grt-report`` gives it once the stage has written its database.

Its first round of hold chains ran 25 minutes and more with the global route's parasitics, against about two
minutes for all four rounds after the tree; three rounds there would cost over an hour of the stage. Whether that
round mends the fast-corner hold that the first global route showed is not known yet.

Scan shift on the tree database
-------------------------------

``make scan-shift-tile`` on the first tree database (4_cts.odb, with the partition's placed netlist) failed: every
chain split after ``u_port5``'s last flop into ``scan_out[k]`` and the top's segment. The net into each scan entry
buffer had kept the name of the ``scan_out`` port that it used to drive, and the netlist written from the
database joined it to the port again. scan.tcl now renames it when it stitches (commit f4dcd97); on a copy of the
tree database with those nets renamed by ``flow/swt_tile/scan_entry_names.tcl``
(``SCAN_ODB_IN=... SCAN_ODB_OUT=... openroad -exit flow/swt_tile/scan_entry_names.tcl``, then
``make scan-shift-tile TILE_SCAN_ODB=...``):

::

    0    5943      yes  u_port0/u_ingress/xbi_data[45]$_SDFF_PN0_ .. u_uplink/u_rx/in_data_q[211]$_DFF_P_
    7    5950       no  u_port0/u_tx_link/beat_data[179]$_SDFF_PN0_ .. u_clamp/gen_clamp[2].close_pcs_q$_DFF_P_
    scan shift: PASS, 8 chains of swt_tile

Each chain now starts in ``u_port0`` and ends in the top's segment (5,943 to 5,950 flops).
