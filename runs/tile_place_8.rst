tile_place_8: the allocator with registered output flags, placed
=================================================================

``make tile-place`` on four threads, on the RTL of this branch: the allocator's output state (open cell, freed
output, plain grant) is kept in registers of its own, so that the next cycle's eligibility starts from flops
instead of from the grant logic. Same flow and partition views (the tree-stage views of port_route_9) as
tile_place_7, whose 454 failing endpoints were all in the allocator.

::

    cells    50376, flops 10006                      (synthesis; locked ceiling 51,000)
    setup_size_up: round 1, 394 failing paths read, 141 cells sized up, worst -106.2 ps
    setup_size_up: round 4, 130 failing paths read, 14 cells sized up, worst -93.6 ps
    wns max -103.4
    tns max -2824.5
    M3 795, M5 265, M6 260   overflow 1320 at placement, 1.82 m
    vt_share: PASS, SLVT is 18.8% of the cells, at most 28%
    check_tile_floorplan: PASS

=====================================  ==================  ==================
Figure                                 tile_place_7        tile_place_8
=====================================  ==================  ==================
Cells after synthesis                  49,759              50,376
Placed cells, SLVT share               62,737, 18.2%       63,502, 18.8%
Setup at placement (slow, ideal)       -95.8 ps            -103.4 ps
TNS, failing endpoints                 -17.6 ns, 454       -2.8 ns, 113
Request to grant (slow)                +72.6 ps            +84.1 ps
Global-route overflow at placement     1,151               1,320
=====================================  ==================  ==================

The failing endpoints fell to a quarter and TNS to a sixth. The worst slack is no better: the worst path now ends
at ``body_go_q`` (44 endpoints at ``body_ok_q``, 35 at ``body_go_q``, 23 at ``head_go_q``, 9 in the clamp copies),
after 15 levels from ``keep_body_q``, and its last gate (AOI21x1) drives 21 fF with 329 ps of slew. Drive-strength
repair after the tree sizes such gates, which placement's single legalization pass does not reach. The change is
taken: the request-to-grant path gains 11 ps and the paths left are few enough for the sizing and Vt swap after the
tree. The worst slack stays 56 ps short of the -47 ps target (row tile_place_wns).

On this branch the sign-off's bench (14 of 14 runs) and coverage pass (``signoff run --only
lock,design,bench,mutants,coverage``); the review cases, the four-state run and a random equivalence run against
the allocator before the change passed when the branch was written.
