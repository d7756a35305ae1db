tile_place_7: the top with the output stall and the new drain, placed
=====================================================================

``make tile-place`` on four threads on the RTL of this commit (the output stall of the second review's S1, the
drain of S5, the allocator's watch of a stalled output's other VCs), on the tree-stage views of port_route_9. It
is the first placement with scan flops among the cells that drive-strength repair may size up.

::

    cells    49759, flops 10215                      (synthesis; locked ceiling 51,000)
    setup_size_up: round 1, 566 failing paths read, 146 cells sized up, worst -103.7 ps
    setup_size_up: round 4, 463 failing paths read, 4 cells sized up, worst -99.6 ps
    wns max -95.8
    tns max -17634.9
    M3 795, M6 356   overflow 1151 at placement, 1.83 m
    check_tile_floorplan: PASS

=====================================  ==================  ==================
Figure                                 tile_cts_7          tile_place_7
=====================================  ==================  ==================
Cells after synthesis                  45,929              49,759
Placed cells, SLVT share               57,836, 20.7%       62,737, 18.2%
Setup at placement (slow, ideal)       -122.1 ps           -95.8 ps, TNS -17.6 ns,
                                                           454 endpoints
Request to grant (slow)                met                 +72.6 ps
Global-route overflow at placement     1,652               1,151
=====================================  ==================  ==================

All 454 failing endpoints are in ``u_alloc`` (keep_head_q 63, keep_null_q 56, keep_body_q 56, out_plain_q 50,
out_freed_q 48, credit_taken_q 48 and others). The worst path runs 15 levels from ``credit_taken_q`` through an
OAI21x1, the strongest cell of its kind, that drives 19 fF with 305 ps of slew. Sizing has nothing left to give
there, so the allocator's logic depth is to be cut in the RTL.

A trial on this placement with the design's slew limit lowered to 150 ps for repair_design alone put 4,122 buffers
on 2,053 nets and left setup at -157.6 ps: buffering every slow net adds more delay than it saves, so it was not
taken into the flow.
