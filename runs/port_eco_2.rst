port_eco_2: buffer ECO on port_route_11, stopped in detailed route
==================================================================

``make eco-port`` (ten threads) on port_route_11's routed partition with port_signoff_4's parasitics, flow of
commit d2cc1a1. The repairs were small:

::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 81 hold buffers.          (hold margin 10 ps, sign-off read +7.3 ps)
    ECO cells: 83 added, 1 resized, 0 moved
    ECO nets rerouted: 167

The route stopped twice:

- attempt 1 on DRT-1231 at a pin that the ECO did not touch,
  ``u_ingress/g_side_vc\[2\].g_side_slot\[58\].entry\[0\]$_DFF_P_/SE``, as in port_eco_1;
- attempt 2, with that flop mirrored, did not converge. Each pass took 16 to 21 minutes, and the violations
  stayed at about 3,100, nearly all metal spacing on M1 and M2:

::

    [INFO DRT-0199]   Number of violations = 3245.
    [INFO DRT-0199]   Number of violations = 3085.
    Viol/Layer          M1     M2     M3     M4
    Metal Spacing     1248   1809     13      0
    [INFO DRT-0199]   Number of violations = 3085.

The run was stopped by hand after its third pass, 55 minutes in. The source route ended with no violation, and
only 167 nets were routed again, so the ECO's database or its route session differs from the flow's in a way that
the router counts against wires it did not touch. The pin access, guide and shape counts of the two sessions are
nearly the same (4,004 against 3,993 pins). The cause was not found; the ECO's database was not kept.

The three slew pins all lie on one net, driven by an SDFHx1 (``u_replay/replay_data[93]``), so they were mended
by a flavour-only ECO that needs no route (port_eco_3).
