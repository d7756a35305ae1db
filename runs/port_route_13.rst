port_route_13: the partition rebuilt on a new machine
=====================================================

The build folder was empty at the start of this session (the machine had been replaced), so the partition was
rebuilt from synthesis with ``make final-port NUM_CORES=10``, on the partition RTL of commit 597bd5b (unchanged
since) and the flow of commit c3f90f6, the same command and thread count as port_route_12. The top's rebuild on the
current RTL needs the partition's final views, so this run gates it.

The run repeats port_route_12 step for step as far as it was read: placed setup worst slack 0 and TNS 0, SLVT
24.3% of 31,342 placed cells, 630 hold buffers at global route with worst slack +2.90 ps and no overflow, and the
detailed route's violation counts after each pass are the same numbers::

    [INFO DRT-0199]   Number of violations = 15936.
    [INFO DRT-0267] cpu time = 07:18:28, elapsed time = 00:44:59, memory = 16069.29 (MB), peak = 17690.91 (MB)
    [INFO DRT-0199]   Number of violations = 2646.
    [INFO DRT-0267] cpu time = 11:07:44, elapsed time = 01:07:59, memory = 17323.96 (MB), peak = 19572.26 (MB)
    [INFO DRT-0199]   Number of violations = 2164.
    [INFO DRT-0267] cpu time = 11:23:44, elapsed time = 01:11:25, memory = 17226.55 (MB), peak = 19802.67 (MB)
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0267] cpu time = 07:42:41, elapsed time = 00:48:15, memory = 17101.14 (MB), peak = 19802.67 (MB)
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 44:19:54, elapsed time = 04:46:54, memory = 16821.25 (MB), peak = 19802.67 (MB)

Nine passes to no violation and 330,016 um of wire, as on port_route_12 (330 mm).

This machine is about twice as slow per thread: the detailed route took 44.3 hours of CPU time and 4 h 47 min,
against 18.8 hours and 2 h 03 min for port_route_12's on the same ten threads. Synthesis to the start of detailed
route took 35 minutes, and the fill, the final report, the GDS and the floorplan check six minutes after it. The
final report reads setup worst slack +17.69 ps and TNS 0, as port_route_12's (+17.7 ps), and the floorplan check
on ``6_final.odb`` passes. The chain that writes the partition's ECO and views (sign-off's extraction of the base
layout, ``make eco-vt-port``, ``make abstract-port ABSTRACT_VARIANT=eco``) started at the end of the session and
was ended with it unfinished, so the top's rebuild did not start and the partition's sign-off was not run again on
this database. Whether the GDS is the same file as port_route_12's was not checked, since that file is gone. Beside it ran the RTL's function
items (three jobs) and CI in a clean clone (three and two jobs).
