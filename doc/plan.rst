Calendula-SWT switch tile
=========================

Calendula-SWT is a six-port switch tile for the scale-up fabric of an AI accelerator pod, built in ASAP7 for a
1.06 GHz clock (``clk_core``, 0.943 ns). Twelve tiles sit around a central fabric on one switch chip, and a pod runs
eight such chips as parallel planes. Each port terminates one link to an Ethernet PCS. The tile checks the per-hop
CRC, runs link-level retry, buffers cells per virtual channel (VC) and looks up their output port. A 7x7 cell
crossbar joins the six ports and a 256-bit uplink to the central fabric. Ports 3 to 5 sit on a switched rail,
``VDD_P``, that an always-on sequencer in the top can drain, clamp and turn off. Order is kept per VC and no reorder
state is held.

The port interfaces, registers and every cycle-level rule that verification needs are in the Interface
specification. This document gives the structure, the protocols, the derived sizes and the
floorplan and clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Macros
   * - partition
     - ``swt_port``
     - ``u_port0`` to ``u_port5``, one master
     - 32,600 at ``ROUTE_ENTRIES`` = 128 (first planned at 25,000)
     - 2 ``fakeram_256x128``, 8 ``fakeregfile_128x64``
   * - top
     - ``swt_tile``
     - 1
     - 49,800 of its own (first planned at 17,000; see `Cell counts`_)
     - six ``swt_port``

The sizing parameter ``ROUTE_ENTRIES`` (128 to 512) is the one knob. It was set once, after the first synthesis,
to bring ``swt_port`` nearest the planned 25,000 cells, which put it at its lower end (see `Cell counts`_).

Supplies are ``VDD``, ``VDD_P`` and ``VSS``. ``PD_TILE`` (``VDD``) holds the top and ``u_port0`` to ``u_port2``;
``PD_SW`` (``VDD_P``) holds ``u_port3`` to ``u_port5``. The partition has one power pin, ``VDD``, which the top ties
to ``VDD_P`` on the switched row. Both rails are at the same voltage, so there are no level shifters. The UPF in
``upf/`` describes both domains and the isolation by ``tile_clamp`` in the parent.

Formats
-------

Link flit
~~~~~~~~~

A flit on the PCS interface is 256 data bits, a 34-bit link header and a CRC-32 over both. The bit layout is in
the interface specification. There are three kinds: idle, data and init. Only data flits take sequence numbers.
Every flit, of any kind, carries the cumulative acknowledgment, the retry-request bit and one VC's cumulative
credit count, rotating over the four VCs. Acknowledgments and credits are cumulative, so a flit lost to a CRC error
loses neither.

CRC-32 uses the IEEE 802.3 polynomial 0x04C11DB7 without reflection, starts from 0xFFFFFFFF and has no final
inversion. The message is the 290 bits ``{hdr[33:0], data[255:0]}``, most significant bit first. Because the code
is linear, the transmitter computes the data term one stage early and folds in the header term, which changes
late, in the last stage.

Cell
~~~~

A cell is one to four beats. Inside the tile a beat is 256 data bits with the sideband ``vc``, ``sop``, ``eop`` and
``err``. The head beat carries the cell header in its upper bits: destination, opcode, length and tag. ``err``
marks a cell cut short by a reset or a power-down. It travels in the link header and on both uplink directions, so a
poisoned tail stays poisoned at the next hop. The tile never drops a poisoned cell; it forwards it.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``port_rx_link``
     - Input register, CRC-32 check, link state (init handshake), sequence check, acknowledgment and
       retry-request state, credit counts received from the partner, no data flits taken during a drain
   * - ``port_framer``
     - Cell framing per VC, route lookup on the head beat, ingress write, drop of cells with no route (each
       dropped beat returns its credit at once)
   * - ``port_route_table``
     - ``ROUTE_ENTRIES`` entries of {valid, port[2:0]} in flops, indexed by the low bits of the destination,
       written over ``cfg_*``; valid bits reset to 0
   * - ``port_ingress``
     - Eight ``fakeregfile_128x64`` (four 64-bit banks wide, two deep: 256 beats), four queues of 64 beats, the
       beats' sideband and output port in flops, requests and reads toward the crossbar, credit release
   * - ``port_tx_link``
     - Selection of new, replayed, idle or init flits, header with acknowledgment, retry request and credits,
       CRC-32 generation, output register
   * - ``port_replay``
     - Two ``fakeram_256x128`` (256 flits of data by sequence number), a 256 x 5 flop array for each flit's
       ``vc``, ``sop``, ``eop`` and ``err``, replay pointer, retry timer, ``xbo_hold``, ``xbo_acked``
   * - ``port_regs``
     - Configuration and status registers, error counters

SRAMs are reached only through ``sram_replay_256x128`` and ``sram_ingress_128x64``, clock gates through
``cell_icg`` and synchronizers through ``cell_sync2``. Each wrapper holds the single macro or cell and nothing
else. The ingress write mask is tied to all ones. Every clock gate's enable includes the synchronous reset, so gated
flops that hold state still reset. Beats in the uplink queues, never read before they are written, have no reset.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ``tile_alloc``
     - VC and switch allocator with a request register and a registered grant. Holds per output and VC the credit count and the
       owning input of an open cell, and per input and VC a discard bit
   * - ``tile_xbar``
     - Seven slices, one per output, each with a 7:1 multiplexer, the poisoned-tail source, an output register
       and its own copy of the select register
   * - ``tile_uplink``
     - Uplink input FIFO (``dport`` 7 diverted to the register node, 6 dropped and counted) and uplink output FIFO
   * - ``tile_regnode``
     - Decodes configuration cells, reads and writes top registers and each port over ``cfg_*``, returns
       responses on the uplink through output 6. Each port has its own copy of the address, write data and write
       flag registers
   * - ``tile_pwrseq``
     - Always-on sequencer for ``VDD_P``
   * - ``tile_portctl``
     - Per-port drain and reset control, shared by configuration resets, link loss and the sequencer
   * - ``tile_stall``
     - Output stall watch: a wait counter per output and VC, and the stall bits that count an output as down
   * - ``tile_clamp``
     - AND clamps, to 0, on every output of ``u_port3`` to ``u_port5``; two enable registers per port, one
       for the PCS clamps in the south strip and one for the others at the spine, each built as nine copies that
       stand among their clamps (one for each 32-bit slice of the data, one for the rest)
   * - ``swt_tile``
     - Reset and power-good synchronizers, per-port synchronous resets, one clock gate per switched port

Pipeline and latency
--------------------

Uncontended, at the pins, counted in clock edges from the edge that samples the flit on the receive pins (edge 1).

==============================================  ============  ===============
Step                                            Cut-through   Acknowledgment
==============================================  ============  ===============
Input register                                  1             1
CRC check                                       2             2
Sequence check, route lookup                    3             3
Ingress write and request                       4
Acknowledgment into the transmit header                       4
Request register in the top                     5
Grant register in the top                       6
SRAM read address                               7
Read data register, ``xbi`` output              8
Crossbar output register                        9
Egress input register                           10
Selection, data CRC term                        11            5
Output register (header CRC term folded in)     12            6
Limit                                           16            8
==============================================  ============  ===============

A flit sampled at edge 1 therefore has its acknowledgment on the transmit pins after edge 6, and a cell head
leaves another port after edge 12. The acknowledgment has two cycles to spare and the cut-through path four. The
request register in the top was added because the requests cross about 300 um of the spine before the allocator,
which left too little of the cycle for the table look-ups and both arbitration stages.
Neither limit can absorb a stage added for timing elsewhere, so long paths are cut inside these stages.

Link protocol
-------------

Initialization
~~~~~~~~~~~~~~

After reset a port first stays quiet for ``LINK_QUIET`` cycles: its transmit valid is 0 and it ignores its receive
pins. It acts on the flit sampled at the edge that registers its first init flit, and on every later one.
``LINK_QUIET`` must exceed the link's round trip (both PCS and media delays and both ends' pipelines), so
that every flit the partner sent before it could see this reset is gone. The register resets with the port, so its
reset value, 256, covers the longest round trip that the replay window allows (about 240 cycles). The port then sends init flits every
cycle, with the ``seen`` bit clear. The link states are:

======== ====================================================== ==================================================
State    Sends                                                  Leaves on
======== ====================================================== ==================================================
QUIET    nothing (valid 0)                                      ``LINK_QUIET`` cycles after reset: to INIT
INIT     init flits, ``seen`` = 0                               a good init flit: to SEEN
SEEN     init flits, ``seen`` = 1                               a good init flit with ``seen`` = 1, or a good
                                                                idle or data flit: to UP
UP       data and idle flits                                    a good init flit with ``seen`` = 0: to LOST
LOST     idle flits                                             the port's reset by the top
======== ====================================================== ==================================================

``link_up`` is 1 in UP only. The flit that moves a port from SEEN to UP is handled as in UP. An init flit with
``seen`` = 1 that reaches an UP port is one of the partner's last init flits and is ignored whole. An init flit with
``seen`` = 0 is ignored in SEEN, and in UP means that the partner has reset: the port drops ``link_up`` and goes to
LOST, where it ignores every flit, until the top resets it. The top treats a fall of ``link_up`` as a request to reset
that port alone with a zero drain limit (see `Resets`_), after which both ends initialize again from the start. Idle
and data flits received in INIT are ignored, because they come from a partner that has not yet seen this end's
reset.

Without the quiet time, the link model (Protocol models, "Link model") finds two failures. In the
first, a port reset alone reaches UP on the partner's last init flits of the old session and then accepts an old
data flit. In the second, the reset port's first init flits are lost to CRC errors, the partner's old idle flits move
the reset port to UP, and both ends stay up in different sessions.

Sequence numbers, acknowledgment, retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 8 bits and start at 0 when the link comes up. Acknowledgments start at 255 (nothing
received). The receiver keeps the next expected number ``expected``:

- A good data flit with ``seq`` = ``expected`` is accepted, and ``expected`` advances. The cumulative
  acknowledgment sent back is ``expected`` - 1.
- A good data flit with ``seq`` - ``expected`` (mod 256) in 128 to 255 is an old copy from a replay. Its data is
  discarded without a retry request, and its acknowledgment, credit and retry bit are used.
- A flit with a bad CRC, or a good data flit ahead of ``expected`` (difference 1 to 127), shows a loss. The flit is
  discarded whole (its acknowledgment, credit and retry bit too). If no request is outstanding, the port sets the
  retry-request bit in the next flit it sends, once, and marks a request outstanding until it accepts a flit in
  order again.

The transmitter writes every data flit into the replay buffer at its sequence number before it leaves. A good flit
of any kind in UP carries the partner's acknowledgment ``ack``, which frees every entry up to ``ack``. A good flit
with the retry bit set starts a replay from ``ack`` + 1 through the newest flit written; a retry request during a
replay restarts it from the new ``ack`` + 1. The retry timer starts a replay the same way once it has counted
``RETRY_TIMEOUT`` cycles, which recovers a lost retry request. It restarts from zero at every replay start or
restart and at every advance of the acknowledgment. It does not run while a replay is active, while every flit
written is acknowledged or when ``RETRY_TIMEOUT`` is 0, and after a replay it counts again from zero. It is stopped
during a replay because a restart cancels the flits not yet in the output register, and a timeout shorter than the
replay's read latency would otherwise restart every replay before its first flit. A replayed flit has the same
sequence number, data and sideband as the original, and the current acknowledgment and credit fields. A replay skips
flits acknowledged while it runs, and ends when it has read the newest flit written and that read has left the SRAM.
A restart cancels every data flit not yet in the output register, so the next data flit sent is ``ack`` + 1. An
acknowledgment outside the window is ignored.

Because the window may reach 248, the split at 128 between a flit ahead and an old copy is exact only for smaller
windows. It decides only whether a retry request is sent: a flit is accepted only when ``seq`` equals ``expected``,
so nothing is lost or duplicated, and a loss that the split misses is recovered by the retry timer.

The replay buffer is single-ported. When a replay starts, the egress raises ``xbo_hold`` so that the allocator stops
granting to this output. The top registers ``xbo_hold`` next to the requests, so a hold registered at edge k stops
grants from edge k + 2, and beats already granted keep arriving for up to nine edges. They take new sequence numbers
and are written into the replay buffer but not sent, and the replay reads through them. A write has priority over a
replay read in the same cycle. ``xbo_hold`` also rises whenever the unacknowledged window plus the beats that can
still arrive from the allocator would exceed 248 entries, so that in-flight beats never overwrite an entry that may
still be replayed and the window stays below the 8-bit sequence space.

Credits
~~~~~~~

Each port advertises its ingress space per VC as a cumulative 8-bit count. The count starts at 64 after reset, so
the first total a partner sees after initialization is the full buffer, and it advances by one for every beat
that leaves the ingress buffer or is dropped. The receiving port reads the credit field of every good idle or data flit in UP,
computes the increment from the last count seen for that VC (which starts at 0), and forwards nonzero increments to
the top on ``xbo_credit_*``. The top keeps the credit count for each output and VC, debits one at each grant and
adds the increments.

Allocation
----------

The allocator has eight requesters (ports 0 to 5, the uplink input and the register node) and seven outputs (ports
0 to 5, and output 6 toward the uplink). The uplink input requests outputs 0 to 5 only. Output 6 takes ports 0 to
5 and the register node. Output VC equals input VC.

Each port presents, per VC, its three oldest beats not yet granted, each with ``sop``, ``eop`` and output port. The
top registers the requests next to the allocator, so a request is two edges old when it is used, and the allocator
picks the entry after the ones it granted at those two edges. A VC can so be granted at every edge.

A beat is eligible for its output o on VC v when:

- o is not held (``xbo_hold``) and has a credit for v (output 6: space in the uplink output FIFO);
- for a head beat, no cell is open on (o, v);
- for a body or tail beat, this requester owns (o, v).

In the request register's cycle the allocator shifts each VC's request entries by the grant registered at the
start of that cycle, keeps the two that can still be granted, and brings its per-output credit and free flags up to
date. The grant made in the same cycle is applied to those flags at its end, so each output and VC has three
registered flags that already count every earlier grant: a head may go, a body may go, and a poisoned tail may go.
Hold and the port control bits (see below) are folded into the same registers. An entry of a stopped requester is
registered as not valid, and every head of a flushed one as bound for the null sink. An output that is held or in
reset is registered as having no credit, and a down output as having no room for a head. In the grant cycle each
entry reads its output's flag straight from a register, so the grant cycle holds only that look-up and the two
arbitration stages: each requester picks one eligible VC (round robin), then each output picks one requester
(round robin). A grant to a head sets the owner; a grant to a tail frees it.

Each pair of requesters reads its own copy of the output flags, so a flag bit drives the logic of two requesters
only. These copies are kept apart through synthesis.

An output counts as down while its port is off, in reset or its link is not up, and from a stall until its port's
next reset (see `Output stall`_). Heads for a down output are granted at once to a null sink, without credit, and
the requester's discard bit for that VC is set so the rest of the cell follows the head there; the bit clears at
``eop``. When an output's port is reset, every cell open on it gets its
requester's discard bit set, so those cells also end in the null sink. Discard bits survive the output's reset.
Beats sent to the null sink are counted.

Port control sits at the west end of the spine, about 250 um from the allocator. Its output down, stop, flush, cut
and output reset bits are registered in the allocator's request stage before any use, so each acts one edge after
port control sets it. Stop, down and output reset reach the grant cycle only through the folded registers above,
which take them at the same edge as the plain copies used by the request stage and the state update. Each of those
wires passes at most two gates on its way into a register. Port control's settle times and the sequencer's clamp
timing count that edge. The flush is registered once more before the request stage reads it, so port control
lifts a port's stop one edge after it sets the flush.

While a requester is flushed, an owed poisoned tail does not hold back its VC, because every beat of the requester
goes to the null sink. The tail is owed again when the flush ends and leaves once its output has a credit.

Output stall
------------

A partner that keeps its link up but stops returning credits, or stops acknowledging so that ``xbo_hold`` stays up,
would hold the next beat for its output forever. At the head of the uplink input FIFO, such a beat stops the uplink
for every output and for the configuration cells queued behind it, including the one that would reset the port. We
therefore count an output as down once a beat has waited for it too long.

A wait on output o and VC v is a cycle in which:

- the oldest beat of some requester on v is for o, or a poisoned tail for o is owed on v;
- o is not down, or one of its VCs has stalled;
- (o, v) has no credit, or o is held;
- no beat was granted on (o, v) at the previous edge.

``tile_stall`` keeps a 16-bit counter for each of ports 0 to 5 and each VC. The counter is loaded from
``STALL_LIMIT`` in every cycle without a wait and counts down in each cycle with one, so a new limit, 0 included,
applies from the next wait. When waits on (o, v) have lasted ``STALL_LIMIT`` cycles in a row, (o, v) stalls. A limit
of 0 turns the watch off. Output 6 has no stall counters, because the fabric must take ``up_tx`` beats within a
bounded time.

A partner may also stop in the middle of a cell with its link up (a hung accelerator, or a cable pulled after the
head), and no rule obliges it to finish the cell. Its open cell would then hold the output VC, and every beat
behind it, for good. We therefore watch the owner of every open cell as well, on outputs 0 to 6. An owner wait on
(o, v) is a cycle in which:

- the oldest beat of some requester on v is for o, a poisoned tail for o is owed on v, or (for output 6) a
  response of the register node waits on v;
- o is not down;
- the requester that owns (o, v) has no beat and no owed tail on v;
- no beat was granted on (o, v) at the previous edge.

The uplink counts as sending on v while a poisoned tail is owed on v, or a beat of VC v is offered on ``up_rx``, sits
in the input register or in any data entry of the FIFO. It also counts as sending on every VC while a beat is offered
and ``up_rx_ready`` is 0 behind a data beat at the FIFO's head, because the fabric cannot hand over its next beat of v
before the head moves. Configuration cells in the FIFO and the register node's responses do not count. A cell that the
fabric leaves open is so cut while the fabric goes on sending reads or beats of other VCs, and a cell whose next beat
waits in the FIFO, or in the fabric behind a held beat, is not.

``tile_stall`` counts owner waits with a second counter for each output VC, loaded and counted like the first, so
``STALL_LIMIT`` and its 0 apply in the same way. When owner waits on (o, v) have lasted ``STALL_LIMIT`` cycles in a
row, the owner's cell is cut as a drain cuts it: a poisoned tail closes it (``CUT_CELLS``), the owner's discard bit
sends any later beats of that cell to the null sink (``NULL_BEATS``) up to its tail, and the output does not stall.
The release is dropped if a beat was granted on (o, v) at the previous edge, so that a cell opened after the counted
wait is never cut. A gap of ``STALL_LIMIT`` cycles between two beats of a cell is so treated as a stopped sender.

A stall is kept until the output's reset, that is the port's reset alone (configuration or link loss), the
power-down of ports 3 to 5 or a tile reset. While any VC of an output has stalled, the output counts as down:

- Heads for it go to the null sink with the rest of their cells, and their beats are counted in ``NULL_BEATS``.
  A cell whose head had not left is so dropped whole. The uplink FIFO and the configuration cells in it move on
  after at most ``STALL_LIMIT`` cycles for each output VC that stalls.
- A cell open on a stalled VC is released as under a reset of its output: the requester's discard bit is set and
  the rest of the cell goes to the null sink. No poisoned tail is sent for it, because the VC has no credit to carry
  one, and a tail owed by the requester would block it (for the uplink, the whole FIFO). The partner ends the cell
  when the port's reset restarts the link, as for any reset of an output under an open cell.
- Cells open on the output's other VCs go on while they get credits. The output stays watched although it is
  down, so a VC among them on which a beat then waits out the limit stalls in turn and its open cell is released
  in the same way. Otherwise such a cell would hold its requester until the port's reset, and an uplink cell would
  hold the FIFO with the ``PORT_RESET`` that brings the port back.
- A drain of the port does not wait for cells open on the stalled output (see `Stall and drain`_).

Cells for the other outputs keep their per-VC order, because a stall only sends the stalled output's cells to the
null sink and leaves the order of the queues as it was. ``PORT_STATUS`` shows the stall (output stalled, and output
down with the link up), and software brings the output back by resetting the port.

The reset value of ``STALL_LIMIT``, 2048 cycles (1.9 us), is eight times the longest link round trip (about 240
cycles) and four times the default ``RETRY_TIMEOUT``, so a partner that drains its buffer at all returns a credit
well within it, and a replay's hold ends long before it.

The watch stays off the allocator's two stages. It registers the oldest request entry of each port and VC
(``xbi_req0``), the uplink's first entry and ``xbo_hold`` a second time next to the request register, with no gate
in front, and combines them with the registered credit flags, down bits, owed tails, the grant of the previous edge
and the stall bits into one wait register per output and VC. The counters are in ``tile_stall``. Its stall bits are
registers, which go to port control's down register and to the allocator's release and wait registers; the release
register, taken with the output reset, replaces the output reset in the owner update, so that path keeps its depth.
The allocator registers a stall as a release one edge after ``tile_stall`` sets it, and as a down output (through
port control) two edges after.

Stall and drain
~~~~~~~~~~~~~~~

A drain waits for two things: the port's input side (its ingress buffer empty and no cell from it open) and its
output side (no cell open on its output and every flit sent acknowledged). The partner of a stalled output returns
no credits or keeps it held, so the output side may never finish. Port control therefore takes a drain as quiet
when the input side is quiet and either the output side is quiet or the output has stalled. The stall bit is a
register of ``tile_stall``, so this costs one gate in port control and none in the allocator.

- A drain of a port whose output has stalled waits, up to the drain limit, for the port's ingress buffer and the
  cells it has open. Cells still open on the output are released by the output's reset, and the partner ends them
  when the link restarts, as for any reset of an output under an open cell. The stall clears with the port's
  reset.
- While a port drains, its output is down, so an output that has not stalled is no longer watched. The watch
  stops within three edges of the drain's start and its counters are reloaded, so such an output can stall during
  a drain only in those edges. The drain limit bounds a wait on it instead. An output that has stalled stays
  watched until its reset, so another of its VCs can stall during the drain. That releases the cells open there
  a little before the output's reset would.
- Cells queued or open in a draining port for another port's stalled output do not hold the drain. Their heads go
  to the null sink with their cells, and a cell open on the stalled VC is released.
- A poisoned tail owed after a drain counts as a wait on its output VC, also while its requester is flushed. If
  that VC stalls before a credit comes, the tail is dropped with no count and the port's later cells on that VC go
  on.

Drop and poison
---------------

- A head beat whose route-table entry is invalid (or names port 7) is dropped with the rest of its cell, and each
  dropped beat returns its credit at once. Each dropped cell is counted.
- A beat on a VC with no open cell that is not a head is dropped, credited and counted as a framing error.
- A head on a VC whose cell is still open is dropped with its cell, credited and counted as a framing error; the
  open cell continues.
- A cell cut by a drain (reset or power-down of its input port) is closed by the allocator with a poisoned tail: a
  beat with ``eop`` and ``err`` set and zero data, which takes a credit like any beat.
- Beats still in a port's ingress buffer at the end of its drain go to the null sink, the rest of each cut cell
  included, and are counted with the other null-sink beats.
- An uplink cell with ``dport`` 6 is dropped and counted.
- A cell for a stalled output is dropped whole if its head had not left, and its beats are counted in
  ``NULL_BEATS``. A cell open on the stalled VC sends the rest of its beats to the null sink with no poisoned tail.

Resets
------

All flops use synchronous reset, since ASAP7 scan flops have none. ``rst_n`` and ``vddp_pgood`` pass through
``cell_sync2`` in the top. Each unit of the top registers the synchronized reset once more before its flops, as the
partition does with its pin, so that each reset tree has a whole cycle. The allocator keeps one such register for
each of its twelve register groups, because one register for all of them needed a twelve-stage buffer tree across
the spine that did not fit the cycle. All units leave reset at the same edge, and
no handshake between them opens while the logic behind it is still in reset.

- Tile reset (``rst_n``): nothing resets without a running clock, and no drain is needed. The top's units reset
  three edges after the first edge that samples the pin low, and ports 0 to 2 two edges later, through port control
  and their own reset register. After a pulse shorter than three edges, port control leaves reset before their
  ``link_up`` falls and takes the fall for a link loss. The sequencer's clock enable resets to 1, so ports 3 to 5
  are clocked and reset too, and their clocks stop when the sequencer leaves reset in OFF. Ports 3 to 5 then power
  up through the sequencer (see `Power sequencer`_). The enable is one register, which the flow places beside the
  south partitions' clock gates, since those gates are clocked about 550 ps before the top's registers.
- Reset of one port alone (configuration, or loss of its link): the drain runs first. The port takes no data flits
  from its link (``xbi_drain``), so the partner keeps them unacknowledged, but their acknowledgments and credits
  are still used. No new heads are granted to the port (heads for it go to the null sink), while the cells in its
  ingress buffer and the open cells to and from it keep being granted. The drain ends once nothing is open or
  queued and every flit the port has sent is acknowledged (``xbo_acked``), all for 12 cycles in a row, or when the
  drain limit expires. If the port's output has stalled, the drain does not wait for cells open on that output or
  for acknowledgments (see `Output stall`_). The allocator then closes what is still open with poisoned tails, the
  port's remaining beats go to the null sink, the pipeline empties (eight cycles), and only then is the port's
  reset asserted, for 16 cycles. Every cell the port has acknowledged so leaves whole, ends in a poisoned tail or
  is counted. A poisoned tail that waits for a credit does not hold the reset. The credit counts, owners and stall
  state of its output reset at the same time. After release the top ignores the port's outputs until its
  ``link_up`` rises.
- Reset of the switched domain: the power-down sequence below.

While a port is in reset it accepts no transfer: its ``xbi`` requests, grants and ``cfg`` accesses are blocked in
the top, and its PCS receive pins are ignored by the port itself.

Power sequencer
---------------

============  ==================================================================  ======================================
State         Action                                                              Next
============  ==================================================================  ======================================
OFF           clamps closed, reset held, clock gated, ``vddp_en`` = 0             request on, and synchronized power-good low: UP_WAIT
UP_WAIT       ``vddp_en`` = 1                                                     synchronized power-good high: UP_CLOCK
UP_CLOCK      clock running, reset held (16 cycles)                               UP_RELEASE
UP_RELEASE    reset released, then clamps opened                                  ON
ON            ports 3 to 5 in service once their links are up                     request off: DRAIN; power-good falls: FAULT
DRAIN         no new heads to ports 3 to 5, which take no data flits; their       each port's drain has ended: DOWN_CLOSE
              queued and open cells finish
DOWN_CLOSE    open cells closed with poisoned tails, ingress buffers emptied      CLAMP
              into the null sink, pipeline emptied
CLAMP         clamps closed, reset asserted, clock gated; ``vddp_en`` falls one   synchronized power-good low: OFF
              edge after the clamps close
FAULT         grants from and to ports 3 to 5 stop, clamps close four edges       DOWN_CLOSE, with a zero drain limit
              after the allocator registers the stop, once the crossbar has
              taken the last granted beat
============  ==================================================================  ======================================

The request is a register bit (set after tile reset). A request that arrives during a transition waits for its
end. Power-down ends only when the synchronized power-good is low, so a quick power-up cannot take the power-good
left over from before. The integration notes require ``vddp_pgood`` to fall at least 10 ns before ``VDD_P`` leaves
its operating range. The clamps close within eight edges of the fall (two in the synchronizer, one each for the stop
registers of port control and the allocator, four for the granted beats to clear the crossbar), which is 7.5 ns. The
clamps are not driven from the raw power-good, because that would put an unsynchronized input on hundreds of data
paths. After a fall the stop of ports 3 to 5 holds until their reset, so their ingress buffers are not emptied and
the cells in them are lost with the rail. ``test_mode`` keeps the domain on and the clamps open.

Clocks and test
---------------

- One clock, ``clk_core``: 0.943 ns in ``func`` and ``func_pdoff``, 10 ns in ``shift``. ``vddp_pgood`` and
  ``rst_n`` are asynchronous.
- The clock enters at the middle of the west edge and runs as a trunk along the spine, with a branch to each
  partition's clock pin at the middle of its inner edge.
- Insertion delay at most 600 ps to any flop, skew within 100 ps, flat. Budget: 300 ps from the pin to the partition
  clock pins, 250 ps inside a partition, 50 ps margin. Top flops are delayed to match the partitions. SRAM clock pins
  hang on the register tree.
- Full scan, eight chains in each partition and eight in the top, stitched by location. Tile chain k runs through the
  top's segment k and then chain k of ``u_port0`` to ``u_port5``. ICG test enables take ``scan_en``. Each
  ``scan_out`` is driven through an AND gate with ``scan_en``, so it reads 0 outside shift whatever register ends
  its chain.
- Modes: ``func``; ``func_pdoff``, with ports 3 to 5 clamped by case analysis on the clamp enables only (their clock
  gates stay free, so their clock pins stay clocked); ``shift`` (``scan_en`` = 1, ``test_mode`` = 1). The shift
  constraints hold ``test_mode`` by case analysis but leave ``scan_en`` free, so that its nets to the scan flops and
  the clock gates' test enables are timed at 10 ns. With ``scan_en`` held at 1 the timer passes no rising edge
  through the clock gates and would time no register behind one.
- In test mode ``vddp_en`` and the clamp enables are combined with ``test_mode`` after their registers, which the
  scan chains pass through, so ``VDD_P`` stays on and the clamps open through shift and capture.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn in R0 with its outer (PCS) edge north. The receive path is in the west half and the
transmit path in the east half. The two replay SRAMs (16.7 by 84 um) stand side by side near the east edge with
their pins facing west, with a channel for the eastern one's pins; stacked they would need 168 um. The ingress
SRAMs stand in back-to-back column pairs in the west middle, pins facing out to the framer and the read logic. The
route table sits next to the framer near the receive pins. Signals use M1 to M6, and the grid ends in horizontal M6
straps, which are the power pins.

Top
~~~

The north row holds ``u_port0`` to ``u_port2`` in R0 and the south row ``u_port3`` to ``u_port5`` in MX, so every
outer edge faces the die edge. Channels between partitions in a row are at most 12 um. A 10 um strip along the
north and south die edges holds port buffers and, on the south side, the clamps of the PCS outputs. The spine
between the rows holds the crossbar slices under their output ports, the allocator at its middle, the clamps along
the south row's inner edge, and the uplink, register node and sequencer at its west end. Top signals use up to M7.
The grid is M8 horizontal and M9 vertical, fed by bumps at a 50 um pitch, with ``VDD_P`` bumps over ports 3 to 5
only.

Derived sizes
-------------

The figures below are filled in from the first synthesis and placement runs, each naming its run.

Cell counts
~~~~~~~~~~~

The first synthesis of ``swt_port`` (hierarchical, LVT, RVT and SLVT, 0.943 ns) gave 35,067 cells at
``ROUTE_ENTRIES`` = 256, 40% over the planned 25,000. The route table was 5,656 of them, so the parameter was set to
its lowest accepted value, 128. The partition then synthesized to 32,629 cells (6,339 flops, 650 clock gates) and
placed at 33,146 (run port_place_1). The rest of the excess lies in the CRC-32 trees of both link directions (about
4,500 cells each), the ingress buffer's per-entry sideband and three-entry request lookahead, and the replay
buffer's sideband array, all of which the function needs. The planned partition size is therefore corrected to
32,600 cells; the locked ceiling of 50,000 still holds.

The top's own logic first synthesized to 52,173 cells against the planned 17,000: the allocator with its request
register stage took 18,894, the uplink queues 14,739 and the seven crossbar slices 13,174. A rework for area (two
request entries per VC after the stage-R shift, credit flags per output and VC, one-hot queue pointers, no reset on
beats) brought it to 40,519 with the same behaviour at the ports (run tile_place_2): allocator 12,436, uplink 9,561,
slices 13,174, clamps 2,375. The slices and clamps are set by the 256-bit buses and cannot shrink. The planned size
of the top is therefore corrected to 40,500 cells; the locked ceiling of 51,000 logic cells at synthesis still holds.

The output stall limit of the second review's S1 added its wait counters (one per output VC) and their watch
registers, and the drain of S5 the flush state: the top then synthesized to 49,759 cells and the partition to
30,855 (runs tile_place_7 and port_route_9). The planned size of the top is corrected to 49,800 cells; the 49,759
synthesized are 1,241 under the locked ceiling.

Partition outline
~~~~~~~~~~~~~~~~~

The 53% utilization (cells, taps and macros over the core) holds for the routed partition. Scan, SRAM hold buffers
(about five per SRAM input), the clock tree and repair add about five points, so the outline is sized for about 48%
at the first placement. The macros take 5,056 um2: two replay SRAMs of 16.72 by 84 um and eight register files of
8.36 by 33.6 um. The standard cells synthesize to 4,626 um2, and scan flops and taps bring that to 1.126 times as
much once placed, 5,210 um2. At 48% the core is then (5,210 + 5,056) / 0.48 = 21,390 um2, a square of 146.3 um,
which on the row and site grid is 146.34 um. With a 2.16 um margin the die is 150.66 um square. The replay SRAMs
side by side need 2 x 16.72 um plus an 8 um pin channel, and stand 84 um tall in a 146 um core. Run port_place_1
placed at 48.1%.

Spine height
~~~~~~~~~~~~

All seven input buses (7 x 262 wires, about 1,830) and about 300 control wires run the spine's length, east to
west, on the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). Those give 20.8 and 15.6 tracks per um of
height. At 60% of both, 2,130 wires need 2,130 / (0.6 x 36.4) = 98 um, and the crossbar slices, the allocator and
the clamps in the same strip take part of M2 to M4 for their own pins, so the first estimate was 115 um.

The first placements showed more wires than that across the spine's busiest cut, at its west end: 5,026 nets, of
which about 1,700 are the input buses, about 1,200 the allocator's own and about 300 clamp buses that crossed the
cut twice (run tile_place_1). The router uses M2, M4 and M6 there, 46.6 usable tracks per um after its adjustment.
With the clamps kept beside their partition pins about 4,730 wires remain, and at 80% of the usable tracks (room for
the clock trunk, hold buffers and detours) the spine needs 4,730 / (0.8 x 46.6) = 127 um. It is 127.44 um (472
rows), which puts the die at 476.17 by 452.52 um against a first estimate of 430 by 430 um.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition port budget is the part of the cycle that lies outside ``swt_port``, counted from the mean clock
arrival at the partition's registers: an input delay for inputs and an output delay for outputs. The top must
deliver an input no later, and may take an output no earlier, than the budget says. All hold budgets are 0 ns.
Delays below are for the slow corner (SS, 0.63 V, 100 C) from the kit's Liberty tables, before the 5% derate.

=========================================  =========  =========  =========================================
Ports                                      Input      Output     Basis
=========================================  =========  =========  =========================================
``pcs_rx_*``                               0.380 ns              Tile PCS budget 0.330 ns, plus 50 ps
``pcs_tx_*``                                          0.430 ns   Tile PCS budget 0.330 ns, plus 100 ps
``xbi_valid``, ``xbi_data``, ``xbi_vc``,              0.600 ns   Crossbar stage
``xbi_sop``, ``xbi_eop``, ``xbi_err``
``xbi_req*``, ``xbo_hold``,                           0.600 ns   Allocator's request register
``xbo_credit_*``
All other ports (func and func_pdoff)      0.330 ns   0.330 ns   Registered at both ends, the tile default
All ports in shift                         3.0 ns     3.0 ns     As at the tile
=========================================  =========  =========  =========================================

PCS ports. Outside the tile the PCS takes 0.330 ns of the cycle each way. Between a tile pin and a partition pin
the top adds its port buffer and up to 20 um of wire across the 10 um edge strip on the way in (a BUFx4 driving the
wire and the partition's input buffer, about 45 ps), and on the way out the wire, the clamp AND2 (34 ps) and the port
buffer into the 10 fF pin load (57 ps). With 5% derate and rounding up, the partition gets 0.380 ns on its inputs
and 0.430 ns on its outputs. The same master stands on both rows, so ports 0 to 2 carry the clamp's share too.

Crossbar stage. A beat leaves the ``xbi`` output register in the partition and must reach the crossbar output
register of any of the seven slices in one cycle. Of the 0.943 ns, 28 ps go to setup uncertainty and about 40 ps
to the 5% clock derates on the part of the tree that launch and capture do not share, which leaves about 0.875 ns
of derated data path. The top's share is the long one: from the south-west corner of ``u_port0`` to the slice under
``u_port2`` is about 460 um of repeated wire (about 0.65 ps/um with BUFx8 every 100 um on M4 to M6, 300 ps), a
7:1 multiplexer in two levels (about 75 ps) and the capture register's setup (about 25 ps): 400 ps, or 420 ps
derated. The partition's share is the register's clock-to-output (56 ps), a buffer on the way to the pin and the
port's output buffer: about 140 ps derated. The stage so has about 300 ps to spare, and most of it goes to the top,
whose wires are the less certain estimate: the output budget of the beat ports is 0.600 ns, which leaves the
partition 0.315 ns after its own clock for a path that needs about 0.140 ns.

Allocator inputs. Requests, hold and credits leave partition registers and cross the spine to the allocator's
request register. At the first top placement that path from the pins of the far ports, through the clamps on the
south row, needed about 490 ps, 160 ps more than the 0.330 ns default gave it (run tile_place_0). Like the beat
outputs, these pins leave the partition straight from a register, which needs about 0.140 ns, so their output budget
is 0.600 ns as well.

Other ports. Grants, configuration, reset, ``link_up`` and scan are registered on both sides and keep the tile's
default of 0.330 ns each way. The grant is the tightest of them inside the partition:
``xbi_gnt_*`` selects the queue's read slot and drives the register files' read address in the same cycle, which
leaves 0.585 ns for the multiplexer and the macro's 50 ps setup. The ``xbo_*`` beat from the crossbar output
register under this port has a short way to the partition and also keeps 0.330 ns.

Clock insertion split
~~~~~~~~~~~~~~~~~~~~~

300 ps from the tile pin to the partition clock pins, 250 ps inside a partition and 50 ps margin, against the
600 ps limit.

IR split
~~~~~~~~

3% at 1.25 times the all-to-all line-rate power is 2.4% at the workload's own power, since static drop scales with
current. It is shared as 0.4% for the partition (from its M6 straps) and 2.0% for the top (from the bumps to the
partition pins and top cells). Each SRAM counts 6 mW (an estimate).
