tile_cts_2: the top's clock balanced at both corners, scan restitched, global route without overflow
====================================================================================================

The top of commit 5e70136 (placement of tile_cts_1) was taken through its clock tree again with the changes of
commit d1b5c0a, on the partition views of port_route_4 (``ABSTRACT_SOURCE=4_cts``), and then through global
route. 4 threads for the tree, 3 for global route.

Cause
-----

In tile_cts_1 hold repair stopped at the buffer limit. A session with one corner loaded on that run's tree
(``4_1_cts_tree.odb``) showed two faults. The partition trunks differ in length by two partition widths, so the
partitions' clock pins were reached from 149 to 463 ps at the slow corner, and the top's registers, balanced to
their mean, met none of them. The delay stages ahead of the registers' tree were BUFx2, which took 281 ps at the
slow corner and 140 at the fast one, against the trunks' 1.6 to 1.7, so the top's registers came about 177 ps
after the partitions' at the fast corner. The scan links were stitched before the tree and met its skew at random.

Fix
---

- Each trunk is padded at its head with trunk buffers until its pin meets the latest one.
- The register delay stages are trunk buffers too.
- After the tree each scan segment is visited in 4 ps bands of clock arrival, from the latest to the earliest
  (``scan_reorder_by_arrival``, flow/common/scan.tcl), keeping its flops, its first and its last.

Results
-------

::

    clock: partition pins from 465.4 to 473.5 ps after 39 padding buffers
    clock: partition pins at 461.5 ps, their registers at 880.0, the top's registers at 894.5 after 18 delay stages
    scan: 8245 links restitched, 265 dead buffers removed
    [INFO RSZ-0046] Found 4952 endpoints with hold violations.
        final |       0 |    6356 |            0 |    +0.3% |  12.846 |   0.000 | u_uplink/u_rx/in_valid_q$_SDFF_PN0_/D
    Total         12397436       2832308           22.85%             0 /  0 /  0

Measured in separate sessions with one corner each, placement parasitics:

==========================================  ==================  ==================
Figure                                      tile_cts_1          tile_cts_2
==========================================  ==================  ==================
Partition clock pins, slow                  149 to 463 ps       457 to 465 ps
Partition clock pins, fast                  96 to 270 ps        260 to 297 ps
Top registers, mean, slow                   733 ps              895 ps
Top registers, mean, fast                   424 ps              549 ps
Top registers, spread, slow                 671 to 828 ps       833 to 990 ps
Hold endpoints before repair                7,467               4,952
Hold buffers                                13,140, stopped     6,356, +12.8 ps
Global-route overflow                       not reached         0
==========================================  ==================  ==================

With the partitions' view path (410 ps slow, 268 fast) the partitions' registers sit at about 871 and 548 ps, so
the top's registers are within about 25 ps of them at both corners. The price is insertion: 895 ps against the
600 ps target, since every pin now waits for the latest. Global route needed 17 extra iterations (24 minutes),
which ended on two nets of the clamp enables: a buffer of port 5's enable tree stood in the south strip with its
loads at the spine, and one of port 4's joined two channels across the partition, where the partition's view
leaves no horizontal track.

The tree's input to port 3 to 5 was the cause of the latest pin. A session on the saved tree before the own
structure (``4_1_cts_raw.odb``, slow corner) measured the ICGx1 in front of ports 3 to 5 at 115 ps, with 212 ps
of slew into the partition's 13.6 fF clock pin:

=========================================  ======================  =================
Trunk and gate (slow corner)               Partition clock pins    Top registers
=========================================  ======================  =================
BUFx12 every 60 um, ICGx1                  465 to 474 ps           895 ps
BUFx16f every 90 um, ICGx1                 416 to 428 ps           825 ps
BUFx24 every 120 um, ICGx1                 419 to 437 ps           846 ps
BUFx12 every 60 um, ICGx4                  395 to 402 ps           824 ps
BUFx16f every 90 um, ICGx4                 345 to 356 ps           765 ps
BUFx16f every 90 um, ICGx8DC               336 to 347 ps           745 ps
=========================================  ======================  =================

The flow now takes the last row (commit 0397bf4); no flow run has used it yet.

Setup after the tree, without repair
------------------------------------

Setup repair stays out after the tree, as in tile_cts_1. A session with the slow corner alone on ``4_cts.odb``:

::

    worst slack max -991.1
    tns max -290517.4
    u_pgood_sync/first_stage$_SDFF_PN1_/D   865.6 1856.7 -991.1 (VIOLATED)
    u_reset_sync/first_stage$_SDFF_PN0_/D   866.4 1536.1 -669.7 (VIOLATED)
    u_clock_gate5/u_icg/ENA (ICGx1_ASAP7_75t_R) 1133.2 1629.3 -496.1 (VIOLATED)
    pcs5_tx_hdr[3] (output)              1482.3 1947.2 -464.9 (VIOLATED)

Of the first 3,000 violating endpoints, 1,346 are in the crossbar and 546 in the allocator. The PCS outputs and a
crossbar slice's clock-gate enable (-327 ps) start at port 5's clamp register, whose SDFHx1 output fed both sides
of the partition (381 ps of slew); commit 7390009 gives each side a register of its own.

Open
----

- Clock insertion 895 ps at the top's registers against 600 ps, and the reset and power-good bounds (-670 and
  -991 ps) that follow from it.
- Setup repair after the tree, and the allocator's grant stage.
- The run was not repeated with the changes of commits 0397bf4 and 7390009.
