Interface specification
=======================

This is what the tile and its partition show at their ports and registers. Times are in clock edges of
``clk_core``. An input is sampled at a rising edge; an output changes just after one. Every output of both levels
comes from a register, through nothing but buffers and, on ``u_port3`` to ``u_port5``, the clamps. ``vddp_en`` also
passes an OR with ``test_mode``, which is static.

Link header and CRC
-------------------

=========  ===============  ==========================================================================
Bits       Field            Meaning
=========  ===============  ==========================================================================
1:0        ``kind``         0 idle, 1 data, 2 init, 3 reserved (treated as a bad CRC)
3:2        ``vc``           virtual channel of a data flit
4          ``sop``          data: first beat of a cell. init: ``seen`` (this end has received an init flit)
5          ``eop``          data: last beat of a cell
6          ``err``          data: the cell is poisoned
14:7       ``seq``          data: sequence number. idle and init: the next number to be sent (during a
                            replay, that of the next flit to be replayed)
22:15      ``ack``          cumulative acknowledgment (last data flit accepted in order; 255 after init)
23         ``retry``        retry request: replay from ``ack`` + 1
25:24      ``credit_vc``    VC of the credit field
33:26      ``credit``       cumulative credit count of ``credit_vc`` (64 after reset)
=========  ===============  ==========================================================================

Idle and init flits carry zero data and zero ``vc``, ``eop`` and ``err``. ``credit_vc`` advances by one in every flit
sent, of any kind, so the four counts take turns.

The CRC is CRC-32 with polynomial 0x04C11DB7, no reflection, initial value 0xFFFFFFFF and no final inversion, over
the 290-bit message ``{hdr[33:0], data[255:0]}`` sent most significant bit first. As a reference::

    crc = 0xFFFFFFFF
    for i in 289 down to 0:
        feedback = crc[31] ^ message[i]
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback: crc ^= 0x04C11DB7

Cell header
-----------

The head beat of every cell carries:

===========  ==============  ===================================================================
Data bits    Field           Use
===========  ==============  ===================================================================
255:240      ``dest``        destination; its low bits index the route table
239:236      ``opcode``      carried; configuration cells use it (below)
235:234      ``length``      beats - 1, carried and not checked (``eop`` frames the cell)
233:218      ``tag``         carried
217:0        payload
===========  ==============  ===================================================================

Tile ports (``swt_tile``)
-------------------------

PCS pins of ports 0 to 2 are on the north edge, of ports 3 to 5 on the south edge, the rest on the west edge.

==========================  =====  =====  ======================================================================
Port                        Dir    Width  Description
==========================  =====  =====  ======================================================================
``clk_core``                in     1      clock, 0.943 ns (10 ns in shift)
``rst_n``                   in     1      tile reset, active low, sampled on ``clk_core``. It must be held low
                                          for at least three rising edges of a running ``clk_core``.
``pcs<n>_rx_valid``         in     1      a flit is present (n = 0 to 5)
``pcs<n>_rx_data``          in     256    flit data
``pcs<n>_rx_hdr``           in     34     link header
``pcs<n>_rx_crc``           in     32     CRC-32 of header and data
``pcs<n>_tx_valid``         out    1      a flit is present
``pcs<n>_tx_data``          out    256
``pcs<n>_tx_hdr``           out    34
``pcs<n>_tx_crc``           out    32
``up_rx_valid``             in     1      uplink beat offered
``up_rx_ready``             out    1      the tile takes a beat at each edge where valid and ready are both 1
``up_rx_data``              in     256
``up_rx_vc``                in     2
``up_rx_sop``               in     1
``up_rx_eop``               in     1
``up_rx_err``               in     1
``up_rx_dport``             in     3      read on head beats: output 0 to 5, 6 dropped and counted, 7 register node
``up_tx_valid``             out    1      uplink beat offered
``up_tx_ready``             in     1      the fabric takes a beat at each edge where valid and ready are both 1
``up_tx_data``              out    256
``up_tx_vc``                out    2
``up_tx_sop``               out    1
``up_tx_eop``               out    1
``up_tx_err``               out    1
``vddp_en``                 out    1      regulator enable for ``VDD_P``
``vddp_pgood``              in     1      regulator power-good, asynchronous
``scan_en``                 in     1      scan shift enable
``test_mode``               in     1      test mode: ``VDD_P`` kept on, clamps open
``scan_in``                 in     8      scan chain inputs
``scan_out``                out    8      scan chain outputs
==========================  =====  =====  ======================================================================

Every output, ``vddp_en`` included, is undefined until the tile reset has reached its register. Counting the first
edge that samples ``rst_n`` low as edge 1, ``vddp_en``, the clamp enables and the uplink outputs are reset at edge 4,
and the outputs of ports 0 to 2 at edge 6. The board must therefore keep the regulator off until edge 4.

PCS interface
~~~~~~~~~~~~~

A flit is sent on every edge where ``pcs<n>_tx_valid`` is 1, and received on every edge where ``pcs<n>_rx_valid``
is 1. There is no back-pressure on the PCS interface. Out of reset a port stays quiet (valid 0) for ``LINK_QUIET``
cycles, then sends a flit every cycle: init flits until its link is up, then data and idle flits. While a port is in reset or off, its transmit valid is 0 and its receive
pins are ignored. While it is drained it accepts no data flit, so the partner keeps those flits unacknowledged. Such
a flit counts as neither a loss nor a sequence error, and its acknowledgment, credit and retry bit are used.

Uplink
~~~~~~

Both directions are valid/ready, one beat per edge. A cell's beats on one VC arrive in order and cells on different
VCs may interleave beat by beat. ``up_rx_dport`` is read on the head beat only, and the rest of the cell follows the
head. ``up_rx_ready`` is a registered output, and the tile takes every beat offered while it is 1, so the fabric may
offer a beat in the same cycle that ready falls. ``up_tx_valid`` stays 1 and the beat unchanged until it is taken. The
uplink input is one FIFO for every VC and for configuration cells, so the central fabric must take ``up_tx`` beats
within a bounded time whatever ``up_rx_ready`` does. A beat at the head of the FIFO for an output that returns no
credits, or stays held, waits until the output stalls on the beat's VC (``STALL_LIMIT``), a head also until it stalls
on any VC, and then goes to the null sink. A beat that waits for an output VC, the uplink output included, on which a
cell stays open while its sender sends nothing more goes on after ``STALL_LIMIT`` cycles, when the tile closes that
cell with a poisoned tail. The fabric stops a cell on VC v only when it sends no beat of v for ``STALL_LIMIT`` cycles
in a row. A beat of v that the tile has taken, or that waits in the fabric while ``up_rx_ready`` is 0 behind a data
beat at the head of the FIFO, is no gap. Configuration cells queued in the FIFO do not count as beats of their VC.
``up_rx_ready`` so stays low for at most about ``STALL_LIMIT`` cycles for each output VC that stalls or cell that is
cut. No sender is obliged to finish a cell it has started.

Configuration cells
~~~~~~~~~~~~~~~~~~~

A configuration request is a one-beat cell on the uplink with ``dport`` 7. Only the head beat is decoded; further
beats of the same cell are dropped. A request with ``err`` set is dropped and counted.

===========  ==============  ============================================================================
Data bits    Field           Request / response
===========  ==============  ============================================================================
239:236      ``opcode``      request: 1 write, 2 read. response: 3 done, 4 error
233:218      ``tag``         echoed
217:214      ``target``      0 to 5 a port, 7 the top's registers (6 and 8 to 15: error)
213:202      ``address``     register address (words)
201:170      ``wdata``       request: write data. response: read data (writes return 0)
===========  ==============  ============================================================================

The response is a one-beat cell on ``up_tx`` with ``vc`` equal to the request's, ``sop`` and ``eop`` set,
``err`` clear and every other data bit zero. Requests are served one at a time in order of arrival, and every
request gets exactly one response. A request with an unknown opcode or target, or for a port that is off, in
reset or in a drain, gets an error response at once with no access to the port. An access to an address that a
port or the top does not decode reads 0, ignores the write and gets a done response.

Partition ports (``swt_port``)
------------------------------

The outer edge is north in R0.

==========================  =====  =======  ======  =================================================================
Port                        Dir    Width    Edge    Description
==========================  =====  =======  ======  =================================================================
``clk_core``                in     1        inner   clock
``rst_n``                   in     1        inner   synchronous reset, active low, registered once inside
``link_up``                 out    1        inner   0 in reset, 1 once the link is up (state UP)
``pcs_rx_*``, ``pcs_tx_*``  as at the tile  outer   PCS receive and transmit
--------------------------  --------------  ------  -----------------------------------------------------------------
``xbi_req0_valid``          out    4        inner   per VC: the oldest beat not yet granted exists
``xbi_req0_sop``            out    4        inner   per VC: that beat is a head
``xbi_req0_eop``            out    4        inner   per VC: that beat is a tail
``xbi_req0_dport``          out    12       inner   per VC (bits 3v+2:3v): its cell's output port, 0 to 6
``xbi_req1_valid``          out    4        inner   per VC: the second oldest beat not yet granted exists
``xbi_req1_sop``            out    4        inner
``xbi_req1_eop``            out    4        inner
``xbi_req1_dport``          out    12       inner
``xbi_req2_valid``          out    4        inner   per VC: the third oldest beat not yet granted exists
``xbi_req2_sop``            out    4        inner
``xbi_req2_eop``            out    4        inner
``xbi_req2_dport``          out    12       inner
``xbi_drain``               in     1        inner   1 during a drain: data flits from the link are not accepted
``xbi_gnt_valid``           in     1        inner   grant of one beat (at most one per edge)
``xbi_gnt_vc``              in     2        inner   its VC
``xbi_valid``               out    1        inner   granted beat, two edges after the grant
``xbi_data``                out    256      inner
``xbi_vc``                  out    2        inner
``xbi_sop``                 out    1        inner
``xbi_eop``                 out    1        inner
``xbi_err``                 out    1        inner
``xbo_valid``               in     1        inner   beat for this port's transmit path
``xbo_data``                in     256      inner
``xbo_vc``                  in     2        inner
``xbo_sop``                 in     1        inner
``xbo_eop``                 in     1        inner
``xbo_err``                 in     1        inner
``xbo_hold``                out    1        inner   no grants to this output
``xbo_acked``               out    1        inner   every flit sent is acknowledged and no ``xbo_*`` beat waits
``xbo_credit_valid``        out    1        inner   credits returned by the partner
``xbo_credit_vc``           out    2        inner
``xbo_credit_inc``          out    7        inner   increment, 1 to 64
``cfg_valid``               in     1        inner   configuration access
``cfg_write``               in     1        inner   1 write, 0 read
``cfg_addr``                in     12       inner   register address
``cfg_wdata``               in     32       inner
``cfg_rvalid``              out    1        inner   access done, registered at the edge after the one that samples
                                                    ``cfg_valid`` (two edges after the top registers ``cfg_valid``)
``cfg_rdata``               out    32       inner   read data (0 for a write)
``scan_en``                 in     1        inner   scan shift enable
``scan_in``                 in     8        inner
``scan_out``                out    8        inner
==========================  =====  =======  ======  =================================================================

Request and grant timing
~~~~~~~~~~~~~~~~~~~~~~~~

The request outputs registered at edge k account for every grant registered by the top up to edge k - 1. A beat
written into the ingress buffer at edge k appears in the request at edge k. The top registers the requests at edge
k + 1, close to the allocator, and grants from them at edge k + 2. By then it has registered grants at edges k and
k + 1 that the requests do not show yet, so for each VC it uses entry n of the request (``xbi_req0`` to
``xbi_req2``), where n is the number of grants it registered for that VC at those two edges, and grants only if that
entry's valid bit is set. A VC can so be granted at every edge. A grant registered at edge k makes the beat appear
on ``xbi_*`` at edge k + 2. The partition forwards ``xbo_*`` beats to the link in order. The top registers
``xbo_hold`` next to the requests, so ``xbo_hold`` registered at edge k stops grants to the output from edge k + 2;
beats granted before then keep arriving for up to nine edges and are always taken.

Drain: ``xbi_drain`` sampled high at edge k refuses every data flit sampled on the receive pins from edge k - 1 on.
A beat sampled on ``xbo_*`` at edge k clears ``xbo_acked`` from edge k + 1 until the partner has acknowledged it.

Credits: one ``xbo_credit_*`` increment at most per edge. The top registers it next to the requests and adds it to
the output's count for that VC one edge later. A credit increment and a debit (grant) in one cycle both take
effect.

Configuration bus: at most one access in flight. ``cfg_rvalid`` is registered at the edge after the one that
samples ``cfg_valid`` (two edges after the top registers ``cfg_valid``). A read of a counter returns its value
before any write in the same access; a write to a counter clears it.

Port registers
--------------

Addresses are 12-bit word addresses on ``cfg_addr``.

==========  ===================  ======  ========  ==========================================================
Address     Name                 Access  Reset     Contents
==========  ===================  ======  ========  ==========================================================
0x000       ``PORT_ID``          RO      0x53500000 + ``ROUTE_ENTRIES``
----------  -------------------  ------  --------------------------------------------------------------------
0x001       ``PORT_STATUS``      RO      0         [1:0] link state (0 INIT, 1 SEEN, 2 UP, 3 LOST), [2] replay
                                                   active, [3] retry request outstanding, [4] ``xbo_hold``,
                                                   [5] quiet after reset
0x002       ``RETRY_TIMEOUT``    RW      512       [15:0] cycles in a row with a flit unacknowledged, no replay
                                                   active and no acknowledgment progress before a timer
                                                   replay (0 disables the timer)
0x003       ``CRC_ERRORS``       RC      0         [15:0] flits with a bad CRC or reserved kind, saturating
0x004       ``SEQ_ERRORS``       RC      0         [15:0] good data flits ahead of the expected number
0x005       ``ROUTE_MISSES``     RC      0         [15:0] cells dropped for no route
0x006       ``FRAME_ERRORS``     RC      0         [15:0] beats dropped for framing errors or a full queue
0x007       ``REPLAYS``          RC      0         [15:0] replays started or restarted (request or timer).
                                                   A request and an expiry at one edge count once.
0x008       ``RETRY_REQUESTS``   RC      0         [15:0] retry requests sent
0x009       ``LINK_QUIET``       RW      256       [15:0] cycles the link stays quiet after the port's reset
                                                   before its first init flit; must exceed the round trip.
                                                   A write during the quiet time applies to it at once, and
                                                   a value already passed ends it.
0x800+i     ``ROUTE[i]``         RW      0         [3] valid, [2:0] output port; i < ``ROUTE_ENTRIES``
==========  ===================  ======  ========  ==========================================================

RC counters saturate at 0xFFFF, and any write clears them. Bits 3:0 of ``ROUTE[i]`` read back as written, and bits
31:4 read 0. Other addresses read 0.

Top registers (target 7)
------------------------

==========  ===================  ======  ========  ==========================================================
Address     Name                 Access  Reset     Contents
==========  ===================  ======  ========  ==========================================================
0x000       ``TILE_ID``          RO      0x53570001
----------  -------------------  ------  --------------------------------------------------------------------
0x001       ``PWR_CTRL``         RW      1         [0] ``VDD_P`` requested on
0x002       ``PWR_STATUS``       RO      0         [3:0] sequencer state (0 OFF, 1 UP_WAIT, 2 UP_CLOCK,
                                                   3 UP_RELEASE, 4 ON, 5 DRAIN, 6 DOWN_CLOSE, 7 CLAMP,
                                                   8 FAULT), [4] ``vddp_en``, [5] power-good (synchronized),
                                                   [6] clamps closed
0x003       ``PORT_RESET``       WO      0         [5:0] write 1 to reset that port alone (drain first),
                                                   reads 0
0x004       ``PORT_STATUS``      RO      0         [5:0] ``link_up``, [13:8] output down (a stall sets it one
                                                   edge after [29:24]), [21:16] in reset or drain, [29:24]
                                                   output stalled
0x005       ``DRAIN_LIMIT``      RW      256       [15:0] cycles a drain waits for open and queued cells
                                                   and for the partner's acknowledgments
0x006       ``UP_DROPS``         RC      0         [15:0] uplink cells with ``dport`` 6
0x007       ``NULL_BEATS``       RC      0         [15:0] beats granted to the null sink, those left in
                                                   a port's ingress buffer after its drain included
0x008       ``CUT_CELLS``        RC      0         [15:0] cells closed with a poisoned tail
0x009       ``CFG_ERRORS``       RC      0         [15:0] error responses and requests dropped for ``err``
0x00A       ``STALL_LIMIT``      RW      2048      [15:0] cycles in a row that a beat may wait on an output VC
                                                   with no credit or under hold before the output stalls,
                                                   or behind a cell whose sender sends nothing before that
                                                   cell is cut (0 turns both watches off)
==========  ===================  ======  ========  ==========================================================

A ``PORT_RESET`` write to a port already in reset or drain, or to a switched port while ``VDD_P`` is not ON, has no
effect and gets a done response.

An output of ports 0 to 5 stalls when a beat has waited for it on one VC for ``STALL_LIMIT`` cycles in a row, in
each of which that VC had no credit or the output was held, the output was not down or had a stalled VC, and no beat
was granted on that VC. A new limit, 0 included, applies from the next wait. A stalled output counts as down
(``PORT_STATUS`` bit 8 + n) until its port's next reset of any kind, even with its link up. Heads for it go to the
null sink with their cells and are counted in ``NULL_BEATS``. A cell open on the stalled VC sends the rest of its
beats to the null sink with no poisoned tail, and the partner ends it when the reset restarts the link. A drain of
the port does not wait for cells open on the stalled output or for the partner's acknowledgments, only for the
port's ingress buffer and the cells the port has open.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two configuration writes to one register
     - Served in order of arrival on the uplink; the later value stays.
   * - Route-table write while a head looks up that entry
     - Free. The head may use the old or the new entry. A cell whose head reaches the port after the write's response
       has left the tile uses the new entry.
   * - Credit increment and grant (debit) on one output and VC in one cycle
     - Both take effect; the count is old + increment - 1.
   * - Grant and ``xbo_hold`` in one cycle
     - The grant stands. Hold stops grants from the second edge after it; the port takes every beat granted before.
   * - Retry request during a replay
     - The replay restarts from the new ``ack`` + 1.
   * - Retry request and a timer expiry together
     - One replay, from ``ack`` + 1.
   * - Retry timer expiry in the cycle the acknowledgment advances
     - Free. The replay that starts may send a flit that this acknowledgment covers before it skips to the new
       ``ack`` + 1.
   * - Power-down request during power-up, or power-up request during power-down
     - Waits for the running sequence to end in ON or OFF, then runs.
   * - Power-good falls during power-up, after it was seen high
     - As in ON: stop, clamp, close, and end in OFF with the request still on; a new power-up starts once the
       synchronized power-good is low.
   * - Port reset by configuration while the port is draining or in reset
     - No effect.
   * - Link lost (init with ``seen`` = 0 while up) and a configuration reset together
     - One reset, with a zero drain limit.
   * - Two requesters with heads for one output and VC
     - Round robin among requesters; the loser waits. Cells on one output VC never interleave.
   * - Port reset with cells queued in the port's ingress buffer, or acknowledgments not yet received
     - The drain waits for them up to ``DRAIN_LIMIT``. Then a cell open at its output ends in a poisoned tail
       (``CUT_CELLS``), and every beat still queued goes to the null sink (``NULL_BEATS``).
   * - Poisoned tail owed at the end of a drain while its output has no credit
     - The port's reset does not wait. The tail leaves once the output has a credit, and the port's later cells on
       that VC wait behind it. If that output VC stalls first, the tail is dropped uncounted and those cells go on.
   * - Power-good falls during a drain of ports 3 to 5
     - Their stop holds until their reset, so the cells queued in their ingress buffers are lost with the rail.
   * - Configuration access to a port that is off, in reset or draining
     - Error response at once, no access on ``cfg_*``.
   * - A cell head for a down output
     - Granted to the null sink, with the rest of its cell, and counted.
   * - Stall limit reached on an output VC and a credit returned for it in the same cycle
     - The stall stands. The credit is added to the count, and the output stays down until the port's reset clears
       both.
   * - Stall limit reached and the port's reset (any kind) in the same cycle
     - The reset wins: the stall and the wait counters clear with the output's reset.
   * - Stall of one VC while cells are open on the output's other VCs
     - Those cells go on while they get credits. The output's other VCs stay watched although it is down, so a VC
       among them on which a beat then waits out the limit stalls in turn, and its open cell is released.
   * - Uplink body beat of a cell open on another VC of a stalled output, with no credit on that VC
     - The beat waits ``STALL_LIMIT`` cycles, that VC stalls, and the rest of the cell goes to the null sink with no
       poisoned tail. The FIFO and the configuration cells behind it then move on.
   * - A sender (link partner or fabric) leaves a cell open and sends nothing more on its VC while a beat, an owed
       tail or a configuration response waits for that output VC
     - After ``STALL_LIMIT`` cycles in a row the cell is closed with a poisoned tail (``CUT_CELLS``) and the waiting
       beats go on. The output stays up. Later beats of that cell go to the null sink up to its tail
       (``NULL_BEATS``), and the sender's next head starts a new cell.
   * - Port reset while the port's output is stalled
     - The drain waits up to ``DRAIN_LIMIT`` for the port's ingress buffer and the cells the port has open, but not
       for cells open on its output or for acknowledgments. The output stays watched, so another of its VCs can
       stall during the drain. The stall clears with the port's reset.
   * - Port reset while a beat waits on the port's output, before the output stalls
     - The output is down from the drain's start and its watch stops within three edges, so it stalls only if its
       limit runs out in those edges. Otherwise the drain waits for the output's open cells and acknowledgments up
       to ``DRAIN_LIMIT``.
   * - Output stall while a draining port has cells queued or open for that output
     - The heads go to the null sink with their cells and are counted, and a cell open on the stalled VC is
       released, so the drain does not wait for them.
   * - Uplink beat offered while ``up_rx_ready`` is 0
     - Not taken; the fabric keeps offering it.
   * - Beat on a VC whose ingress queue is full
     - Dropped and counted as a framing error; its credit is not returned (a partner that keeps to its credits never
       does this).

First cycles after a reset
--------------------------

- Tile reset: ``rst_n`` is synchronized in two edges, and every unit of the top registers the result once more, so
  the top acts on its pin three edges late at both ends and all its units leave reset at the same edge. The first
  configuration cell can be offered on the uplink at the first edge at which ``up_rx_ready`` is 1. Ports 0 to 2
  register their first init flit ``LINK_QUIET`` + 5 edges (261 with the reset value) after the first edge that
  samples ``rst_n`` high. After a pulse shorter than three edges, port control leaves reset before the falling
  ``link_up`` of ports 0 to 2 reaches it, so it takes the fall for a link loss and resets those ports a second time.
  Their first init flit then comes later, and configuration accesses to them get error responses meanwhile.
- Partition reset pin: ``swt_port`` registers ``rst_n`` once before its units, so a port acts on its pin one
  edge late at both ends. Its units are in reset from the second edge that samples ``rst_n`` low, and out of reset
  from the second edge that samples it high. The first configuration access is served when ``cfg_valid`` is sampled
  at that second edge, and the first init flit is registered ``LINK_QUIET`` + 1 edges after the first edge that
  samples ``rst_n`` high. The top's timing below already allows for this edge.
- Reset of one port: the first configuration access to the port is served from the first edge after its reset ends
  (``PORT_STATUS`` bit 16 + n clear); an access earlier gets an error response. A cell for the port is taken from the
  same edge, and is sent to the null sink until the port's ``link_up`` rises.
