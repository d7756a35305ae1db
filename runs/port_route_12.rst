port_route_12: the partition rebuilt on the mended replay buffer
================================================================

The partition rebuilt from synthesis in an empty build folder on ten threads, on the RTL of commit c6aa29a (the
retry timer held while a replay runs, idle flits with the next number to be sent; runs/rtl_mends_1.rst), with the
flow of port_route_11 unchanged. Commands: ``make final-port NUM_CORES=10``, then ``make early-views-port``
(the global route's views for the top's base layout), then the chain of ``make signoff``: sign-off's extraction of
the base layout (``--only parasitics``), ``make eco-vt-port`` and ``make abstract-port ABSTRACT_VARIANT=eco``,
each on six threads. The detailed route shared the machine with the top's synthesis, placement and tree and with
bench runs, so its time is not the partition's own.

========================================  ==================  ==================
Figure                                    port_route_11       port_route_12
========================================  ==================  ==================
Setup WNS at placement (slow)             0.0 ps              0.0 ps
Setup WNS at global route (report)        +2.9 ps             +2.9 ps
Hold buffers at global route              573                 630
Global-route overflow                     0                   0
Detailed route, first pass                15,395, 17 min      15,936, 20 min
Detailed route, passes                    9                   9
Detailed route, stage time                1 h 29 min (11)     2 h 03 min (10, shared)
Wire after detailed route                 324 mm              330 mm
Setup worst slack, final report           +0.03 ps            +17.7 ps
Slew pins in the final report (slow)      3                   0
========================================  ==================  ==================

::

    [INFO DRT-0199]   Number of violations = 15936.
    [INFO DRT-0199]   Number of violations = 2646.
    [INFO DRT-0199]   Number of violations = 2164.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:46:42, elapsed time = 02:02:46, memory = 16162.61 (MB), peak = 19066.56 (MB)

SLVT is 24.3% of the placed cells. The final report reads setup WNS 0 and TNS 0 (worst slack +17.7 ps), no slew,
capacitance or fanout violator, and one hold violation at the flow's own corner, which sign-off judges with its
own extraction.

The floorplan check on ``6_final.odb`` (the last step of ``make final-port``) passed every row up to the scan
chains (6,371 scan flops in eight chains of 796 and 797, laid west to east) and then ran for 38 minutes in its
routing-layer rows, which decode every signal wire in Tcl. It was stopped so that the chain could go on, and run
again on its own (see below).

The global route's views (folder ``early``) block M1 to M6 over the whole outline, and their LEF is the same file,
byte for byte, as the LEF written from the ECO's final database (``diff`` finds no line), so the top's base layout
is built on the final footprint, pins and blockages, and only its timing views differ.

Sign-off (port_signoff_6)
-------------------------

The whole sign-off on the ECO variant (``make eco-vt-port`` found no slew driver to swap in sign-off's extraction
of the base layout, so the variant is the base database unchanged) first read SIGNOFF FAIL on ``record`` alone: the
shift mode now times ``scan_en`` and every register behind a clock gate, so the timed endpoints went from 45,033 to
52,048, the exceptions from 2 to 1, and the cell area from 5,891.2 to 6,030.9 um2. Run again with ``--record``
(six threads, 21 minutes), it reads SIGNOFF PASS, 27 passed, and wrote ``runs/signoff.csv``.

================================  ==================  ==================
Figure                            port_signoff_5      port_signoff_6
================================  ==================  ==================
Setup, slow                       +9.3 ps             +12.9 ps
Hold, fast                        +7.3 ps             +2.3 ps (func and shift)
Port skew, slow                   30.6 ps             25.8 ps
Slew, worst                       under 0.32 ns       0.298 ns, 0 pins over
Static drop VDD / VSS             0.143% / 0.172%     0.139% / 0.151%
Power                             not read            133.0 mW
Mutants, all / control            28 / 17 of 30 / 20  28 / 17 of 30 / 20
================================  ==================  ==================

The five survivors are those of row port_mutants. The project's floorplan check on ``6_final.odb``, run again on
its own at low priority, had not finished its routing-layer rows when this record was written.

Floorplan check on the final database, mended
---------------------------------------------

The routing-layer rows of ``scripts/check_floorplan.tcl`` compared the wire decoder's opcode, which Tcl receives as
a number (``END_DECODE`` is 12), with the name ``END_DECODE``, so the loop never ended on a net with no wire above
the top layer: the 38 minutes above were an endless loop, not a slow decode. With the comparison made against
``$odb::dbWireDecoder_END_DECODE`` the check on the ECO's ``6_final.odb`` reads PASS in 10 s on one thread. Its
own test (``make test-checks-port``) now plants a signal wire on M7 in a copy of the base ``6_final.odb``
(``scripts/damage_routing.tcl``) and wants "FAIL  signal wires up to"; the routed case had no planted input
before, since the other cases use the placed database, which has no wires. All six cases of the test pass.
