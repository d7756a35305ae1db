tile_cts_3: the top's tree on tile_place_5, with the faster trunks and the ports' larger clock gates
===================================================================================================

The clock tree of the top was built on the placement of tile_place_5 (commit 3ad9609) with the trunk and clock
gate of commit 0397bf4, the delay stages measured one at a time (ed571d2) and the constraints of 559d42c, on the
partition views of port_route_4. 4 threads. The first try added its register delay stages by a count taken from
the first stage and put the top's registers at 885 ps against 766; it was stopped and the loop changed.

Clock
-----

::

    clock: partition pins from 347.4 to 366.9 ps after 31 padding buffers
    clock: partition pins at 339.7 ps, their registers at 765.7, the top's registers at 769.0 after 13 delay stages
    scan: 9155 links restitched, 254 dead buffers removed

Sessions with one corner each on the saved tree (``4_1_cts_tree.odb``), placement parasitics:

=====================================  ==================  ==================  ==================
Figure                                 tile_cts_1          tile_cts_2          tile_cts_3
=====================================  ==================  ==================  ==================
Partition clock pins, slow             149 to 463 ps       457 to 465 ps       332 to 351 ps
Partition clock pins, fast             96 to 270 ps        260 to 297 ps       205 to 237 ps
Top registers, mean, slow              733 ps              895 ps              769 ps
Top registers, mean, fast              424 ps              549 ps              476 ps
Top registers, spread, slow            671 to 828 ps       833 to 990 ps       727 to 921 ps
=====================================  ==================  ==================  ==================

With the views' path (410 ps slow, 268 fast) the partitions' registers sit at about 742 to 761 ps slow and 473
to 505 ps fast, within about 30 ps of the top's registers at both corners. Only three registers arrive after 830
ps: both clamp registers of port 5 and one in crossbar slice 5. The placement script puts the clamp registers
at the channel mouths and below the partition after global placement, apart from every other register, and the
tree reaches them last (921 ps).

Setup repair after the tree
---------------------------

Repair on the worst tenth of the 1,513 violating endpoints ran at about eight iterations a minute:

::

    [INFO RSZ-0094] Found 1513 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 151 out of 1513 (10.00%) violating endpoints...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -391.930 |   -48600.8 |  -105918.0 |   1513 | u_clock_gate4/u_icg/ENA
         380* |      25 |     167 |       60 |      0 |    16 |    +0.0% | -189.292 |   -22256.7 |   -35038.7 |   1513 | u_clock_gate4/u_icg/ENA

It was stopped after 45 minutes. The worst endpoint is the clock-gate enable in front of port 4: the gate stands
beside the partition's clock pin and is clocked at 309 ps, while the register that drives its enable
(``u_reset_sync/data_out``) is clocked at 775 ps, so the enable has about 480 ps of the cycle. The flow leaves
setup repair out again, with that reason in flow/swt_tile/clock_repair.tcl.

Hold repair
-----------

The rerun without setup repair found 5,547 hold endpoints. Repair reached -59 ps at the scan input of port 5's
spine-side clamp register, the latest register of the tree, and then went on at about 20 iterations a minute
with neither the worst slack nor the total moving. It was stopped after 50 minutes, to free the cores for the
partition's route and the checks:

::

    [INFO RSZ-0046] Found 5547 endpoints with hold violations.
         2160 |       1 |    2841 |            0 |    +0.1% | -59.390 | -501.301 | u_clamp/gen_clamp[2].close_q$_DFF_P_/SI
         3590 |       1 |    4257 |            0 |    +0.2% | -59.390 | -501.301 | u_clamp/gen_clamp[2].close_q$_DFF_P_/SI

Repair did not mend the scan input of the register that the tree reaches 150 ps after the others, and why was
not looked into. Either the clamp registers need a place among the other registers, or their branch of the tree
needs the others' delay.

Open
----

- Insertion 769 ps against 600 ps; skew 194 ps at the slow corner with the clamp registers, 48 ps from the tenth
  to the ninetieth percentile.
- The clock-gate enables of ports 3 to 5 (-392 ps before repair).
- Hold repair after the tree did not end (stopped at -59 ps, 4,257 buffers); no 4_cts.odb, global route not reached.
