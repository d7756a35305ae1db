port_route_5: the partition's scan links restitched by clock arrival, then global and detailed route
===================================================================================================

The partition's clock tree, global route and detailed route were run again from the placement of port_route_4
(same RTL and placement) with the changes of commit d1b5c0a: 8 threads up to global route, 11 in detailed route.

Cause
-----

port_route_4 had 7,960 hold buffers at the tree and 1,188 more at global route, 9,148 in 47,600 cells. A session
with the fast corner alone on its tree's database traced each scan input back through buffers to its launching
flop:

::

    SI pins 6340 buffer depth histogram: 6 22 0 2812 1 2724 3 158 4 92 2 464 5 62 7 6
    launch-capture clock arrival (fast) over buffered links: n=3520 min -10.4 p10 24.8 median 33.0 p90 37.7 max 65.3

3,520 of the 6,340 shift links carried 1 to 7 buffers (about 5,000 in all), and on those the capture flop was
clocked 33 ps (median) after the launch flop. The chains are stitched by location after global placement, before
the tree exists, so each link meets the tree's skew (60 ps at the fast corner) at random. A direct link from QN to
SI has about 16 ps of hold slack at zero skew, less than the flow's 15 ps margin plus any skew.

Fix
---

- After the tree, each chain keeps its flops, its first and its last and its length, and visits the others in 4 ps
  bands of clock arrival from the latest to the earliest, each band up or down the chain's strip
  (``scan_reorder_by_arrival`` in flow/common/scan.tcl, called from flow/swt_port/clock_repair.tcl). A link then
  runs from a later clock to an earlier one, or within a band.
- The flow's hold margin is 10 ps (15 before): flat timing reads hold inside a block 4 to 6 ps worse than the
  block alone, and signoff's own limit is 0.

In the same fast-corner session on port_route_4's tree, with the old hold buffers removed, the bands left 1,365
links under 10 ps of hold slack (2 ps bands, fast corner) and 2,804 under 15 ps; the shift links' wire grew from
about 10 mm to 30 mm.

Results
-------

::

    scan: 6332 links restitched, 0 dead buffers removed
    [INFO RSZ-0046] Found 2860 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4395 hold buffers.
        final |       4 |      44 |        7 |      0 |     1 |    +0.0% |    4.913 |   -12184.2 |        0.0 |      0 | u_tx_link/u_out_icg/u_icg/ENA
    [INFO RSZ-0032] Inserted 198 hold buffers.
    M2              354178        134332           37.93%             0 /  0 /  0
    M3              350509        195748           55.85%             0 /  0 /  0
    Total          1786228        632482           35.41%             0 /  0 /  0
    Design area 11358 um^2 53% utilization.

==========================================  ==================  ==================
Figure                                      port_route_4        port_route_5
==========================================  ==================  ==================
Hold buffers at the tree                    7,960               4,395
Hold buffers at global route                1,188               198
Cells after global route                    about 48,800        42,528
Setup WNS at global route                   +0.2 ps             +4.9 ps
Hold WNS at global route (flow margin)      +15.0 ps (15)       +10.0 ps (10)
Overflow                                    0                   0
Demand on M3, tracks                        195,204             195,748
Utilization                                 53.5%               53%
Detailed route, first pass                  20,198 (58 min)     21,463 (45 min)
Detailed route, first optimization pass     3,905 (85 min)      4,287 (72 min)
Detailed route, later passes                stopped             3,448, 331, 39, 17, 16, 16, 2, 0
Detailed route, time                        stopped             4 h 46 min
==========================================  ==================  ==================

Half the hold buffers went, but M3's demand stayed where it was: the shift links' extra wire took the place of
the buffers' pins. Detailed route ran about a fifth faster per pass. The second to seventh optimization passes
took 65, 44, 15, 4, 1 and 0.3 minutes and left 16 violations, 13 of them M3 spacing. The eighth, the router's
first pass on stubborn tiles, took 34 minutes for them, and the ninth ended clean:

::

    [INFO DRT-0199]   Number of violations = 16.
    Viol/Layer          M2     M3
    Metal Spacing        0     13
    Recheck              1      0
    eolKeepOut           0      2
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 369743 um.
    Elapsed time: 4:46:09[h:]min:sec. CPU time: user 168584.14 sys 943.47 (987%). Peak memory: 25110792KB.

Finish
------

Fill, the final report and the GDS (``make stage-port STAGE=finish``, 12 threads) took about 6 minutes. The
flow's final report, on the parasitics that it extracts, at the slow corner:

::

    tns max -96.13
    wns max -43.54
    Startpoint: u_tx_link/beat_data[7]$_SDFF_PN0_
    Endpoint: u_tx_link/sel_crc_data[27]$_SDFF_PN0_
                                    -43.54   slack (VIOLATED)
    Startpoint: xbo_data[49] (input port clocked by clk_core)
    Endpoint: u_tx_link/beat_data[49]$_SDFF_PN0_
                                     -4.32   slack (VIOLATED)

Setup fell from +4.9 ps at global route to -43.5 ps. The worst path runs through three hold buffers
(``u_tx_link/hold8134``, ``hold12092``, ``hold8135``, 150 ps together) that repair put on it at the tree and at
global route. The sign-off command's notes on closing (``signoff help closing``, ASAP7 at 20,000 cells and more)
report setup 20 to 45 ps better after routing than at global route, so these hold buffers are the likely cause;
this was not checked path by path.

Open
----

- Setup -43.5 ps and hold -4.3 ps after routing, for an ECO on the routed database.

- The partition's clock insertion is unchanged (about 410 ps at the slow corner in the views).
