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
