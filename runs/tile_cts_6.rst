tile_cts_6: the top with register-driven clock-gate enables, sized drivers and a direct scan entry
================================================================================================

The top was synthesized, placed and given its tree on three threads (``make tile-place``, ``make stage-tile
STAGE=cts``, commits d039a75 to 3944984), beside the partition's detailed route on twelve, on the partition
views of port_route_7's tree stage. It was stopped in global route for the clamp change below (tile_cts_7), so it
has no global-route figures.

What tile_cts_5's tree asked for
--------------------------------

A timing session on tile_cts_5's tree database (slow corner, sign-off's func case analysis, placement parasitics)
listed 526 failing endpoints, worst -239.8 ps, TNS -17.1 ns:

::

    u_clamp/gen_clamp[2].close_q  ->  u_clamp/gen_clamp[1].close_pcs_q/SI        -239.8   a scan link
    up_tx_ready                   ->  u_uplink/u_tx/gen_entry[3].u_entry_icg/ENA  -184.1
    u_clamp/gen_clamp[0].close_q  ->  u_xbar/gen_port_slice[5].u_slice/u_beat_icg/ENA  -177.9
    u_alloc/body_credit_two_q[26] ->  u_alloc/in_shift_q[24]                      -112.3   (479 endpoints in u_alloc)

- The scan link ran from ``u_port5``'s clamped scan output out to the flow's port buffer at the ``scan_out`` pin on
  the west edge and back to the top's first flop (1.2 ns of buffered wire): the stitch kept that buffer when it
  took the port's net for the entry. It now takes the buffer out (``flow/common/scan.tcl``).
- Clock-gate enables: a gate's clock pin is early by the depth of the tree below it (539 ps against 790 ps at the
  registers), so a late enable loses that much. The uplink's entry gates took ``up_tx_ready`` (an input with a 500
  ps budget), and the crossbar's beat gate a source's valid from a partition or through its clamp. The uplink now
  writes the entry at the write pointer on every beat from the crossbar (a bypassed beat lands in a free entry that
  is never read), and ``up_tx_ready`` selects the output register's inputs instead of gating its clock; the beat
  gate opens on the registered select, and a beat without its source is loaded with ``out_valid`` low.
- The allocator's paths run through x1 gates with 150 to 270 ps of slew: synthesis maps without sizing, and the
  resizer's setup repair does not end on the top (runs/tile_repair_trial.rst). A session with the resizer's
  ``repair_timing -setup -sequence "sizeup,swap" -max_passes 4`` on the same database reached -148.7 ps in 63
  iterations and then ran 18 minutes without another line, and was stopped. In its place ``setup_size_up``
  (``flow/common/setup.tcl``) gives each cell on a failing path whose output slew is over 60 ps the next drive
  strength of its function; four rounds on that database:

::

    setup_size_up: round 1, 526 failing paths read, 204 cells sized up, worst -210.2 ps
    setup_size_up: round 4, 162 failing paths read, 10 cells sized up, worst -182.3 ps
    setup_size_up took 567 s
    worst slack max -182.3   tns max -4587.2   worst slack min -4.7   (from -239.8, -17127.3, +4.4)

It runs before legalization at placement (``flow/swt_tile/detail_place.tcl``) and ahead of the SLVT swap in the
tree stage. The bench (14 of 14 runs) and the four-state reset check pass on the changed RTL.

Hold at global route
--------------------

On tile_cts_5's first global route, one round of ``hold_chains`` with the route's parasitics had not ended after
20 minutes outside the incremental route either (each insertion routes again). With the chain lengths set once
from the route's slacks at 15 ps a cell and the cells inserted under placement parasitics, the global-route hook
(``flow/swt_tile/global_route_repair.tcl``) took five minutes in all on that database:

::

    hold_chains: 2953 pins under 15 ps, 6352 cells added at 15 ps a cell
    hold_chains: 6352 cells on 2540 pins, 413 pins skipped for setup
    worst slack min -93.9      (from -102.7; fast corner with the slow one, both loaded)

The pins skipped for setup are those that miss setup at the slow corner and hold at the fast one, which no delay
cell mends. The worst of them (``u_port1/xbi_data[143]`` to slice 1's output register, -102.7 ps) is clocked late
by the global route itself. Clock arrivals on that database at the fast corner (func mode), with each estimate:

========================  =====================  =====================
Clock pins                placement estimate     global-route parasitics
========================  =====================  =====================
Partition pins            208 to 247 ps          211 to 320 ps
u_xbar registers (mean)   482.8 ps               598.7 ps
u_alloc registers         504.3 ps               541.9 ps
u_uplink registers        481.2 ps               527.2 ps
========================  =====================  =====================

The estimate takes clock wires on M5, and the global route may use M4 and up, where the spine's signals crowd
it. Clock nets now route on M5 to M7 (``MIN_CLK_ROUTING_LAYER``), which carried under a fifth of their tracks.

Results
-------

::

    placement: 58,122 cells, 9,340 flops, SLVT 21.1%; 8,718 slew buffers
    placement (slow, ideal clocks): wns -87.2 ps, tns -10.6 ns, every one of the worst endpoints in u_alloc
    global route at placement: overflow 1,968 (M3 1,060, M6 386, M5 265, M2 257)
    tree: partition pins 341.8 ps, their registers 790.0 ps, the top's registers 784.8 ps after 14 delay stages
    tree stage: setup_size_up 279 cells, SLVT swap 637 cells (SLVT 22.1%), hold chains 8,890 cells on 6,018 pins
    worst slack max -185.5   tns max -29991.5   worst slack min +0.9   (flow SDC, placement parasitics)

=====================================  ==================  ==================
Figure                                 tile_cts_5          tile_cts_6
=====================================  ==================  ==================
Placed WNS (functional, slow)          -120.8 ps           -87.2 ps
Placed overflow                        1,282               1,968
Setup after the tree stage             -239.2 ps, -16.8 ns  -185.5 ps, -30.0 ns
Hold after the tree stage              +4.6 ps             +0.9 ps
Hold chain cells                       8,330               8,890
=====================================  ==================  ==================

Failing endpoints after the tree stage, by start and end unit (sign-off func, slow corner):

::

    247   -185.6   u_clamp -> u_xbar         clamp enable through port 3's clamps to slice 5's output register
    358   -107.9   u_alloc -> u_alloc
    240    -38.8   up_tx_ready -> u_uplink   the output register's new input selection
      1    -32.3   up_rx_valid -> u_uplink   the input register's clock gate
      1    -28.0   u_alloc -> u_port0
      6    -18.5   u_clamp -> u_alloc

The worst path starts at port 3's spine-side close register, whose SDFHx1 drives its output with 196 ps of slew
into a five-level buffer tree to about 300 clamps: 470 ps from its clock to the clamp output, before the 300 um to
slice 5. Each close register is now nine copies, one among each 32-bit slice of the data clamps and one for the
rest, placed at the middle of the clamps that it drives (tile_cts_7). The gated crossbar output registers are
clocked at 784 ps on average, so the tree does not make them early. The capture clock of 656 ps in that path is
that register's early arrival with the 5% derate, less the shared part of the two clock paths.

Not done: the first global route of this build; the failing ``up_tx_ready`` paths are new with the changed output
selection and are 145 ps better than the clock-gate enables that they replace.
