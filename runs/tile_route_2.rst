tile_route_2: the top routed on tile_cts_7's global route
=========================================================

Detailed route of tile_cts_7's global route (``do-5_2_route do-5_3_fillcell do-5_route`` on ten threads), then
``do-5_route.sdc do-finish do-gds``, on commit a56898f's flow and RTL, with the partition views and GDS of
port_route_8. The hold and slew repair planned on the routed partition's views before detailed route was not
made: the route was started first, since it is the longest step, and the remaining hold misses are left to an
ECO on the routed database.

Detailed route
--------------

Nine passes, 3 h 02 min on ten threads beside the partition's sign-off run (four threads) and short simulations,
24.0 GB at the peak:

::

    [INFO DRT-0199]   Number of violations = 38941.
    [INFO DRT-0199]   Number of violations = 10193.
    [INFO DRT-0199]   Number of violations = 9094.
    [INFO DRT-0199]   Number of violations = 648.
    [INFO DRT-0199]   Number of violations = 97.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1673801 um.
    Total number of vias = 980741.
    [INFO ANT-0002] Found 0 net violations.

=====================================  ==================  ==================
Figure                                 tile_route_1        tile_route_2
=====================================  ==================  ==================
Detailed-route violations              0 (38,571 first)    0 (38,941 first)
Wire                                   1.66 m, 921,931     1.67 m, 980,741
                                       vias                vias
Antenna violations (flow's check)      0                   0
Detailed route time                    3 h 13 min, ten     3 h 02 min, ten
                                       threads             threads
=====================================  ==================  ==================

Finishing
---------

``do-5_route.sdc`` has to come before ``do-finish``: the first try stopped in fill without the route stage's SDC.
Fill, the final report and the GDS took 17 minutes. The GDS holds the six partition instances from port_route_8's
GDS. The top's floorplan check on ``6_final.odb`` passes every row (partition rows and orientation, spine 127.44
um, channels 10.81 um, pins, signal wires up to M7, 162 bumps on a 50 um lattice, ``VDD_P`` bumps over ports 3 to
5 only). The final report's own drop (7.20% on one rail) uses the flow's 140 um bump pattern, not the top's bumps,
so it is not a figure of this design. The layout picture is doc/figures/tile_final.png, from the flow's routing
image.
