tile_eco_1: ECO repairs on the routed top, stopped at incremental global route
==============================================================================

``flow/common/eco.tcl`` on tile_route_1's routed top (``6_final.odb``), one thread, with the SS and FF parasitics
of tile_signoff_1 (copied out of its folder while that run went on), commit 15d1c62's flow: the top's repairs are
those of runs/tile_repair_trial.rst (``ECO_SETUP = vt``, ``ECO_HOLD = chains``). The session ran the repairs and
then crashed, so no ECO database was written.

::

    ECO slack before the ECO
    worst slack max -474.8
    tns max -201767.9
    worst slack min -155.6
    ECO port buffers: 0
    [INFO RSZ-0034] Found 299 slew violations.
    [INFO RSZ-0038] Inserted 364 buffers in 297 nets.
    ECO slew buffers: 120
    setup_vt_swap: round 8, 1075 failing paths read, 0 cells to SLVT, SLVT 23.0%
    hold_chains: 9358 cells on 4670 pins, 719 pins skipped for setup, 4325 ports, macro pins or full chains skipped
    ECO slack after repair
    worst slack max -337.5
    tns max -165109.7
    worst slack min -79.7
    ECO cells: 9842 added, 1108 resized, 0 moved
    ECO nets rerouted: 17351
    Signal 11 received
     2# odb::dbBlockCallBackObj::removeOwner() in /usr/local/bin/openroad.bin
     3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

=========================================  ==================  ==================
Figure (sign-off's parasitics)             before              after the repairs
=========================================  ==================  ==================
Setup WNS, TNS                             -474.8 ps, -201.8 ns  -337.5 ps, -165.1 ns
Hold WNS                                   -155.6 ps           -79.7 ps
Cells added, resized                                           9,842, 1,108
=========================================  ==================  ==================

What this shows:

- The SLVT swap gained far less here than on the tree database (-342 to -174 ps there): the routed top's worst
  paths carry long wires, which a threshold swap does not shorten, and 1,075 paths still fail after eight rounds.
- Hold chains took hold from -155.6 to -79.7 ps with 9,358 cells; 4,325 failing endpoints are partition input pins
  and output ports, which the chains leave to the budgets, and 719 pins had no setup room.
- The slew misses come from the clamp enables: the buffers that the placement hook puts beside the south
  partitions are fed from the close registers across the die with no buffering, 1.73 ns at the buffer's input.
  The top's flow has no slew repair after global placement (the tree and global-route repairs are off), so
  2,064 pins miss the limit at the slow corner. repair_design mended 297 nets; with extracted parasitics it leaves
  the longest nets alone, and the ECO's midpoint buffers did not bring them under the limit.
- Incremental global route crashed at its end on the top (the partition's ECO passed the same step).

Not run: the ECO's detailed route and anything after it. The input-port buffers that the ECO now adds (for
``scan_in[0]`` to ``[2]``, which sign-off's electrical check names) were written after this run and have not run.
