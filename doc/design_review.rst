Design review
=============

The plan was reviewed against the requirements before any design work, by reading it and working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none)
and the test or run that covers it. A second set of cases, also found by reading and not by running, follows in its
own table. Bench runs are named as in ``designs/swt_tile.json``; "open" means the covering test or fix does not exist
yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 38 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - Port 4 powers down after three beats of a 4-beat cell to port 0. The allocator closes the cell, but the link
       header had no poison field, so the partner takes the tail as good. The uplink had no ``err`` either, and a
       replay entry had no room for a flit's sideband.
     - ``err`` in the link header (bit 6) and on both uplink directions; a 256 x 5 sideband array (``vc``, ``sop``, ``eop``, ``err``) in
       ``port_replay``.
     - bench ``power``: the cut cell reaches the partner with ``err``; bench ``retry`` replays a poisoned flit.
   * - 2
     - high
     - Credit counts in the top were not reset with their port. After a power cycle of port 3 the count for output 3
       leaks credits (deadlock) or over-runs the partner by up to 40 beats. A lone port reset fails the same way.
     - Credit counts and owners per output reset with that port (``out_reset``); each end advertises its full
       buffer as its first credit total.
     - bench ``power`` (three power cycles, then port 3 at line rate); bench ``resets`` (port reset in mid-traffic,
       then line rate); Murphi link model (reinitialization).
   * - 3
     - high
     - With the route table invalid after reset, 64 beats on VC1 to unrouted destinations are dropped and never
       credited, so VC1 stays dead after the table is written.
     - The framer returns a credit for every dropped beat at once.
     - bench ``routing``: route-miss traffic on one VC, then full rate on it.
   * - 4
     - high
     - A port reset reached the partition a cycle or two after the top. A grant in the reset cycle sends a zero beat
       into another port's open cell; a route write in the release cycle is lost.
     - Every lone reset and power-down drains first; the top ignores the port until ``link_up``; the first safe
       access cycle is in the interface specification.
     - bench ``resets``: each reset alone in mid-traffic, a configuration write and a cell in the first cycle after
       release.
   * - 5
     - high
     - A fall of ``vddp_pgood`` was clamped two to three cycles late, so unknowns from a dying partition reached the
       allocator. Driving the clamps from the raw power-good was rejected, because it puts an unsynchronized input on
       hundreds of data paths.
     - Grants stop from the synchronizer's output; clamps close within eight edges; power-good must fall at least
       10 ns before ``VDD_P`` leaves its range (integration requirement).
     - bench ``power`` (power-good fall during traffic); four-state netlist run (open).
   * - 6
     - high
     - With 252 flits unacknowledged and about six beats in flight when a retry request arrives, the in-flight beats
       overwrite entries N and N+1 before they are replayed.
     - ``xbo_hold`` also rises when the window plus the in-flight beats could exceed 248.
     - Murphi egress model; bench ``retry`` with a slow acknowledgment that fills the window.
   * - 7
     - medium
     - At line rate there is no transmit slot for the port's own retry request.
     - The retry request is a header bit on any flit.
     - bench ``retry`` under line-rate permutation traffic; Murphi link model.
   * - 8
     - high
     - The IR split could not be met: SRAMs alone give about 3.3 W/mm2 over a partition, which puts the top's drop
       near 2.7% against 1.6%.
     - Split set to 0.4% partition and 2.0% top before locking; dense M8 and M9; ``VDD_P`` takes most south-row
       straps; pad-sized source groups.
     - Early grid and IR run of both levels (runs/); sign-off ``ir`` at both levels (open).
   * - 9
     - high
     - The two replay SRAMs stacked need 168 um against a 140 um partition.
     - Side by side with a pin channel; outline derived from the macro arrangement.
     - Floorplan check script; placed partition.
   * - 10
     - medium
     - An 80 um spine put the crossbar at 72 to 77% of the M4 and M6 tracks.
     - Spine sized from a 60% track budget, about 115 um.
     - Top global route with the congestion map in runs/.
   * - 11
     - medium
     - An outline set to 53% at the first placement ends near 57 to 62% after scan, hold buffers, tree and repair.
     - Outline sized so that the routed partition is at 53%; write mask tied off; hold buffers counted.
     - Floorplan check script on the routed partition (open until routing).
   * - 12
     - medium
     - The drain stopped all grants, so open cells could never finish and every cut cell was poisoned.
     - The drain stops new heads only and grants the rest of open cells until the drain limit.
     - bench ``power`` with 4-beat cells open across the power-down.
   * - 13
     - medium
     - All-to-all traffic delivers only about 0.65 to 0.8 beats per port and cycle, so its power is below full line
       rate.
     - None needed: the reference is all-to-all traffic offered at line rate. The power window takes whichever of the
       two phases draws more.
     - bench ``workload`` (both phases).
   * - 14
     - medium
     - With synchronous resets, flops behind a clock gate whose enable omits the reset are never reset.
     - Every clock gate's enable includes the reset.
     - Four-state reset check (open); mutants of lost resets.
   * - 15
     - medium
     - In ``func_pdoff``, gating the switched ports' clock by case analysis leaves their clock pins unclocked.
     - ``func_pdoff`` holds only the clamp enables by case analysis.
     - Sign-off timing in ``func_pdoff`` (open).
   * - 16
     - medium
     - The request-to-grant path leaves about 600 ps for allocation after 300 um of wire.
     - Eligibility computed a cycle ahead from registered state; allocator at the spine's middle.
     - Placed timing of the top (runs/).
   * - 17
     - low
     - Output 6 had eight possible sources.
     - The uplink never targets output 6 (``dport`` 6 is dropped and counted); the register node takes that slot.
     - bench ``config`` and an uplink cell with ``dport`` 6 in bench ``routing``.
   * - 18
     - low
     - A configuration access to a port that is off could hang or read the clamped 0.
     - The register node answers at once with an error response.
     - bench ``config`` during power-down.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 38 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The partner on port 1 stops returning credits. Its link stays up, so output 1 is not down and the next uplink
       cell for it waits at the head of the single uplink FIFO forever. Uplink traffic to the healthy ports stops,
       and the configuration cell that would reset port 1 is stuck behind it.
     - An output stall limit, ``STALL_LIMIT`` (top register 0x00A, 2048 cycles after reset, 0 turns it off). When a
       beat has waited on an output VC that many cycles in a row with no credit or under hold, the output stalls and
       counts as down until its port's next reset. Heads for it go to the null sink and are counted, and a cell open
       on the stalled VC ends there with no poisoned tail, so the uplink FIFO and the configuration cells in it move
       on. The other VCs of a stalled output stay watched, so a cell open on one of them without credit stalls that
       VC in turn instead of holding the FIFO until the port's reset.
     - ``make review`` case s1: passes. ``up_rx_ready`` is low for 2,054 cycles (882 to 2,935), and by cycle 2,991
       the 16 held beats for ports 0 and 2 have arrived and the ``PORT_RESET`` of port 1 has been answered and
       carried out. Case s1_second_vc: a cell open on a second VC of the stalled output stalls that VC in turn, and
       the cells behind it arrive; passes. Bench ``config`` reads the register's reset value and each of its bits.
   * - S2
     - high
     - Clamping three edges after a power-good fall destroys beats already granted from ports 3 to 5 to live ports:
       the tail vanishes and the live output loses a credit, or an all-zero beat leaves with a good CRC.
     - On the fall, grants from and to the switched ports stop first, and the clamps close four edges after the
       allocator registers the stop, once the crossbar has taken the last granted beat (eight edges in all, inside
       the 10 ns guarantee).
     - ``make review`` case s2: six power-good falls with cells from port 3 open on port 0; passes, clamps closed
       7.1 ns after each fall, cut cells end in poisoned tails.
   * - S3
     - high
     - A partner that resets alone restarts its sequence numbers and advertises 64 new credits while this end is up,
       so the link hangs or the partner's buffer overflows.
     - An init flit with ``seen`` = 0 on an up link drops ``link_up``; the top then resets the port alone with a zero
       drain limit, which clears its credit and owner state, and both ends initialize again.
     - bench ``resets`` (a partner resets alone under full-rate traffic); partition bench runs ``stale_init`` and
       ``lost_init``; link model.
   * - S4
     - medium
     - An output that comes up in mid-cell gets a headless cell, or the cell's remaining beats block a live port's
       VC.
     - A discard bit per requester and VC, set when a head goes to the null sink or a cell is cut at its output,
       cleared at ``eop``, and kept through the output's reset.
     - ``make review`` case s4: the head goes to the null sink and beats 2 to 4 follow it after the link comes up;
       passes.
   * - S5
     - high
     - The drain stops new heads from the port, so complete cells already acknowledged and waiting in its ingress
       buffer vanish at its reset without a poisoned tail or a count.
     - During a drain the port takes no data flits from its link (``xbi_drain``), so the partner keeps them
       unacknowledged, and its queued cells keep being granted. The drain waits for an empty ingress buffer, no
       open cell and every flit sent acknowledged (``xbo_acked``), up to the drain limit. When the port's output
       has stalled (S1), it does not wait for cells open on that output or for acknowledgments. Then open cells
       end in poisoned tails and the rest of the ingress buffer goes to the null sink, counted in ``NULL_BEATS``.
       A poisoned tail that waits for a credit no longer holds the reset.
     - ``make review`` case s5: passes, the six cells go to the null sink at the drain limit (``NULL_BEATS``
       +24). Bench ``resets``, last phase: every port reset behind an output out of credits, with cells for the
       uplink queued behind the blocked ones; the uplink cells arrive whole and in order, 264 blocked beats go to
       the null sink, and each port stops within the drain limit.
   * - S6
     - medium
     - A quick power-up after a power-down takes the power-good left over from before, and then the rail collapses
       with the clamps open.
     - Power-down ends only with the synchronized power-good low, and the sequencer starts from OFF after a tile
       reset.
     - ``make review`` case s6: power-good falls over 300 cycles, a power-up request as soon as ``vddp_en`` falls,
       and a tile reset while the domain is on; passes.
