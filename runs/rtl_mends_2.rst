rtl_mends_2: the owner watch on the uplink, a declaration order, and the allocator's reset copies
==================================================================================================

Two faults were found in the RTL of the routed top (tile_route_4, commit e36d298) and are mended at their cause,
each with a check that fails before the mend. A third change answers the worst setup path of that layout's sign-off.
All three go into the next top layout (tile_route_5).

Open cell of the fabric while it sends on another VC (tile)
-----------------------------------------------------------

The owner watch counted the uplink as sending on every VC whenever any beat headed its FIFO
(``sending[UPLINK] = {VCS{oldest_valid_q[UPLINK] != 0 || rn_oldest_valid_q != 0}} | owed_q[UPLINK]``). A cell that the
fabric left open on VC 0 was so never cut while the fabric kept sending on VC 1: every later beat on VC 1 reloaded
the owner counter of (o, 0), and port 4's cell behind the open one waited for good.

Mend (commit 3a3446d): the uplink sends on VC v while a beat of VC v heads the FIFO, an owed tail is on v, or a
register-node response waits on any VC (``oldest_valid_q[UPLINK] | {VCS{rn_oldest_valid_q != 0}} |
owed_q[UPLINK]``). The plan's output-stall rule says the same. The interface's outcome row already gave this rule.

Test: review case ``s1_open_fabric`` (commit 547bdac): ``STALL_LIMIT`` 115, port 4's route 0 to output 5, the fabric
sends two beats of a four-beat cell on VC 0 for port 5 and no more, port 4 sends a two-beat cell for output 5 on VC 0
20 edges later, and the fabric goes on with cells of one to four beats on VC 1 for port 0, in three rounds: back to
back, one cell in 30 cycles and about half the cycles. Port 4's cell must leave port 5 within ``STALL_LIMIT`` + 200
edges of its head.

========================  ====================================================  ==============================
Round                     RTL of e36d298                                        mended RTL
========================  ====================================================  ==============================
back to back              FAIL: not delivered in 316 edges, the fabric's cell   PASS: cut at 131 edges,
                          open after 2 beats while it sent 137 cells on VC 1    delivered at 133
one cell in 30 cycles     FAIL: not delivered in 316 edges (11 cells on VC 1)   PASS, the same
half the cycles           FAIL: not delivered in 316 edges (63 cells on VC 1)   PASS, the same
========================  ====================================================  ==============================

``scripts/review_cases.sh`` then passed all nine review cases on the mended RTL. The case's other checks (no cut
before the limit, ``CUT_CELLS`` 1, the output's status, every VC 1 cell delivered) were not seen to fail on a bad
input; only the delivery bound was. The case does not send the rest of the cut cell, so the later beats' way to the
null sink is not covered here. A copy of the case with a fabric that sends nothing after its open cell passed on the
RTL of e36d298 (cut at 131 edges), which places the fault in the traffic on the other VC.

Use before declaration (partition)
----------------------------------

``rtl/port/port_replay.sv`` read ``replay_running`` in the retry timer's clear before declaring it, which the
flow's and the sign-off's readers accept under their compatibility options and a standard front end rejects::

    rtl/port/port_replay.sv:117:32: error: identifier 'replay_running' used before its declaration

Mend (commit 597bd5b): the declarations of ``replay_running`` and ``running_next`` move above the timer, with no
change of logic. Check: ``make check-rtl-read`` (``scripts/check_rtl_read.sh``, in CI) reads every RTL file with
``read_slang`` and no compatibility option, once as simulation and once with ``SYNTHESIS`` defined, with the ASAP7
sequential Liberty read as a blackbox for the clock gate cell. It passes on the mended RTL (27 files) and fails on
the RTL of e36d298 with the error above; ``make test-own-checks`` builds that bad copy from the current file and
shows the failure each time.

The partition's layout is not rebuilt for this: its sign-off on the new RTL (port_signoff_7, ``signoff run
signoff/swt_port.toml -j 3 --record`` on the ECO layout of port_signoff_6) reads SIGNOFF PASS, 27 passed, with the
same figures (setup +12.9 ps, hold +2.3 ps).

Reset copies in the allocator (tile)
------------------------------------

The routed top's worst setup path (tile_signoff_6, -205.7 ps) ran from the allocator's one reset register
``u_alloc/rst_n_q`` to ``credit_three_q[14]`` through twelve buffer stages, 963 ps of data; 188 failing endpoints
started there. The allocator now keeps one reset register for each of its twelve register groups (commit 3a3446d),
each written in a kept block of its own: written as one vector in one kept block, the copies were merged into one
by synthesis (seen in the synthesis netlist), and as separate blocks all twelve stand in it. The function does not
change: every copy takes the same synchronized reset at the same edge.

Function checks on the new RTL
------------------------------

``signoff run signoff/swt_tile.toml --only lock,design,bench,coverage,mutants -j 3``: 5 passed, permutation line
rate 99.98%, acknowledgment 6 and head latency 12 cycles, 99.68% of lines and 99.14% of branches, 86.7% of all
mutants (26 of 30) and 100% of the control set caught. The mutant run leaves the same four survivors as before (``tile_xbar_slice.sv:48``, ``port_framer.sv:115``, ``tile_alloc.sv:886``,
the line that was 880, and ``port_ingress.sv:92``).
