rtl_mends_3: the owner watch's view of the uplink
=================================================

The owner watch took the uplink for a stopped sender on VC v whenever no beat of v headed its one input FIFO
(``sending[UPLINK] = oldest_valid_q[UPLINK] | {VCS{rn_oldest_valid_q != 0}} | owed_q[UPLINK]``). Two wrong outcomes
followed from it on the RTL of the top's layout of record (tile_route_5, commit 3a3446d's rule):

- A fabric cell whose next beat waited behind a beat of another VC, in the FIFO or in the fabric while
  ``up_rx_ready`` was 0, counted a gap, and a port head waiting for the same output VC had it cut after
  ``STALL_LIMIT`` cycles although the fabric had sent the cell whole.
- Any response of the register node marked the uplink as sending on every VC, so configuration reads on another VC,
  answered faster than one in ``STALL_LIMIT`` cycles, kept reloading the owner counter and a cell the fabric had
  left open was never cut.

Mend (commit 1721714): ``tile_uplink_rx`` registers ``up_vc_held``, one bit per VC, set while a beat of v is
offered on ``up_rx``, is in the input register or in a data entry of the FIFO, and on every VC while a beat is
offered with ``up_rx_ready`` at 0 behind a data beat at the FIFO's head. Configuration entries do not count. The
owner watch takes ``oldest_valid_q[UPLINK] | up_vc_held | owed_q[UPLINK]``. The plan's "Output stall" section and
the interface's uplink paragraph give the rule as built. The partition's RTL is unchanged.

Tests
-----

Four phases were added to the bench's ``open_cells`` run, after its existing rounds, with one tile reset before
them. Both builds ran the same bench with Verilator; the RTL before the mend is that of commit c3f90f6.

=============================================  ===========================================  ==========================================
Phase                                          RTL of c3f90f6                               mended RTL
=============================================  ===========================================  ==========================================
Tail queued in the FIFO (limit 131, port 4's   FAIL: cell 1101 (source 6, output 3, vc 0)   PASS: port 0's cell delivered 213 cycles
slow cell on VC 3 for output 2, gaps 74)       closed by a poisoned tail after 1 beat       after its head left, behind the whole
                                                                                            fabric cell
Tail held in the fabric by a full FIFO (limit  FAIL: cell 1105 (source 6, output 2, vc 0)   PASS: port 3's cell delivered 248 cycles
155, port 5's cell on VC 2, eight fillers)     closed by a poisoned tail after 1 beat       after its head left
Open fabric cell, reads back to back on VC 2   FAIL: port 3's cell still waits 2,389        PASS: fabric cell cut after 155 cycles,
(limit 139)                                    cycles after its head left                   port 3's cell delivered after 157
Open fabric cell, one read every 125 cycles    FAIL: the same, 2,389 cycles                 PASS: cut after 155, delivered after 157
(0.9 x limit)
=============================================  ===========================================  ==========================================

Each phase also checks ``CUT_CELLS``, ``NULL_BEATS``, ``PORT_STATUS``, the order of the cells and every read's
answer. On the mended RTL with the new phases ``signoff run signoff/swt_tile.toml --only
lock,design,bench,coverage,mutants`` (three jobs) passed every item: bench 15 of 15, coverage 99.68% of lines and
99.14% of branches, mutants 26 of 30 and 20 of 20 in control logic, with the same four survivors as before
(``tile_xbar_slice.sv:48``, ``port_framer.sv:115``, ``tile_alloc.sv:887``, the former line 886, and
``port_ingress.sv:92``). The nine review cases (``make review``) and ``make fourstate`` passed.

Open points
-----------

- The bench's twelve runs took 36.8 s together in the run above and 41.4 s in an earlier one, each at a load average
  of 11 to 14 beside the partition's detailed route, against the 40 s that the sign-off's function help asks for.
  Before the phases the same command took 30.2 s at a load of about 4.5; the runs grew from 87,039 to 89,458
  cycles. The figure on a quiet machine was not measured.
- The phases use the fixed ports, VCs and limits above; the run has one seed and does not vary them.
- A configuration read sent on the VC of a cell that the fabric has left open is a new head on an open VC, and the
  cell filter drops it as a framing error, unanswered; being a beat of that VC, it also counts as the fabric
  sending on v, so such reads keep that cell from being cut. A probe bench showed both (no response in 4,000
  cycles; the cell still waiting 2,389 cycles later). The interface does not say what a head on a VC with an open
  cell gets on the uplink. This is not in the bench.
