port_eco_1: ECO on the routed partition, stopped in detailed route
==================================================================

``make eco-port`` (4 threads) on port_route_5's routed partition (``6_final.odb``) with the parasitics of
port_signoff_1 (``SS.spef`` and ``FF.spef``), flow of commit 3804c98, then its detailed route again with commit
243e4dd's route script. The ECO is a variant of its own (``results/asap7/swt_port/eco``); the partition that
the top and the sign-off use is still port_route_5's.

Repairs
-------

In the ECO's session, with sign-off's parasitics (new and split nets have no wire load until extraction):

::

    ECO slack before the ECO
    worst slack max -43.5
    tns max -96.1
    worst slack min -5.1
    u_tx_link/_13432_/B  320.00  380.51  -60.51 (VIOLATED)     14 slew misses, all in u_tx_link and u_replay
    ECO port buffers: 8
    ECO slew buffers: 1
    ECO slack after repair
    worst slack max 8.8
    tns max 0.0
    worst slack min 8.3
    ECO cells: 202 added, 11 resized, 0 moved
    ECO nets rerouted: 432

The eight scan outputs got their port buffers, repair_design and one slew buffer cleared the 14 slew misses, and
setup (-43.5 to +8.8 ps) and hold (-5.1 to +8.3 ps, 10 ps margin) were mended in 60 s.

Detailed route
--------------

Routing the touched nets stopped on DRT-1231 twice, both times on the same pin of a flop that the ECO did not
touch, whose net still had its wire:

::

    [ERROR DRT-1231] Pin u_ingress/g_side_vc\[1\].g_side_slot\[39\].entry\[4\]$_DFF_P_/SE does not have access point

- in the ECO's own session, after a separate ``pin_access`` (20 minutes), which the route then reused;
- in a session of its own, from the ECO's saved database (``eco_grt.odb``), with the router's own pin access.

The database holds an access point for that pin (one, as for every other pin of the flop), and no ECO cell stands
near it. In the router's source, a worker keeps only the access points that lie inside its own box, so a pin
whose only point lies just outside the box of a worker that holds its net has none there. That is the likely
cause; it was not confirmed on this pin. The process does not end after the error: it kept four threads busy with
no output until it was stopped.

The route script (``flow/common/eco_route.tcl``, driven by ``scripts/eco_route.sh``) now stops a run that reports
DRT-1231, mirrors the pin's cell in its site (R0 to MY), which moves its pins and their access points, destroys the
cell's wires and starts again, at most four times. With the flop mirrored, the route went past the point where it
had stopped:

::

    ECO route: u_ingress/g_side_vc\[1\].g_side_slot\[39\].entry\[4\]$_DFF_P_ mirrored to MY ..., its nets routed again
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.

It was then stopped by hand at 20% of its first pass, 51 minutes in: it held 17 GB beside the top's detailed
route (22.5 GB), with 1 GB of the machine's 47 GB free. It is to be run again when the top's route has ended.

What is open
------------

- The ECO's routed database, its timing after extraction and its sign-off run.
- The route's first pass took 51 minutes to reach 20% on four threads, beside the top's route on ten.
