rtl_mends_1: four faults mended, each with a test that fails before the mend
===========================================================================

Four faults were found in the RTL of both levels after the layout of record (tile_eco_5, commit d4e9afa). Each
is mended at its cause and has a test in the project's own benches that fails on the RTL of d4e9afa and passes on
the mended RTL. The RTL freeze of fc300f9 ends here: these are its only changes, each named in its commit.

Open cell with a stopped sender (tile)
--------------------------------------

A partner that sends the head and second beat of a cell and then only idle flits, with its link up, held the
output VC for good. ``stall_wait`` in ``tile_alloc`` counted a wait only for a missing credit or a held output, so a
beat behind another requester's open cell was never a wait, and output 6 was not watched at all. An uplink cell
behind such a cell stopped the uplink input FIFO, and with it the ``PORT_RESET`` that would bring the port back.

Mend (commits d4ee795, 5b36f88): an owner watch beside the stall watch. For every output VC of outputs 0 to 6, a
cycle in which a beat, an owed tail or a register-node response wants (o, v), o is up, the owner has no beat and
no owed tail on v, and nothing was granted on (o, v) at the previous edge counts as an owner wait. ``tile_stall``
counts them with a second counter for each output VC, loaded from ``STALL_LIMIT`` as the first. At the limit the
owner's cell is cut as a drain cuts it (poisoned tail, discard bit). The release and the watch compare the owner's
output number rather than the one-hot copy that the grant loop starts from: with the one-hot copy the first
placement read WNS -130.7 ps, the worst path starting at ``own_at_q[147]`` with fanout 4 and 133 ps of slew.

Tests: review cases ``s1_open_cell`` and ``s1_open_uplink`` (``make review``), the input of the fault with
``STALL_LIMIT`` 190.

============================  ==============================================  ============================
Case                          RTL of d4e9afa                                  mended RTL
============================  ==============================================  ============================
``s1_open_cell``              FAIL: ``up_rx_ready`` low 4,996 cycles and      PASS: all in 452 cycles,
                              still low, 0 of 60 cells for port 2, no read    ready low at most 194
``s1_open_uplink``            FAIL: 0 of 8 cells on ``up_tx``, no read        PASS: all in 238 cycles
                              answered in 20,000 cycles
six earlier review cases      PASS                                            PASS
============================  ==============================================  ============================

The sign-off bench (``tb/swt_tile_tb.sv``) did not reach the owner watch, so the sign-off's mutant run on the
mended RTL (``--only lock,design,bench,coverage,mutants``) left two survivors in it (``tile_stall.sv:94``, the
counter's decrement, and ``tile_alloc.sv:1045``, ``sending`` stuck at 1) and one new survivor in the partition's
replay buffer (``port_replay.sv:228``, one sideband row's write select inverted): 23 of 30 caught against 26,
mutants FAIL; bench and coverage PASS. Two bench changes answer them:

- ``+test=open_cells``, a twelfth run: with ``STALL_LIMIT`` 150, over four rounds every VC of the seven outputs
  gets a cell left open after two beats, and a cell for each from another port must arrive 150 to 182 cycles after
  its head left (166 to 170 measured), the open cell must end poisoned, and ``CUT_CELLS`` and ``NULL_BEATS`` must
  count them.
- A last phase of ``window`` replays every sequence number on every port, with only the newest flit on VC 3, so a
  sideband row that takes another flit's sideband shows in the partner's copy check.

Mutants 20 and 31 fail ``open_cells`` and 24 fails ``window`` on the sign-off's mutant netlist, and a hand-mutated
copy of each file fails the same run. The whole check then reads 26 of 30 caught (86.7%) and 20 of 20 in control
logic, coverage 99.68% of lines and 99.14% of branches, 21 min 38 s on three threads; the four survivors are those
on the pending list (``tile_xbar_slice.sv:48``, ``port_framer.sv:115``, ``tile_alloc.sv:880``,
``port_ingress.sv:92``). The bench's twelve runs take 25.9 s on the RTL. ``open_cells`` makes 10 of the 28
requester and VC pairs owners, so a mutant in another pair's term of the watch could still survive.

Retry timer shorter than the replay's read latency (partition)
--------------------------------------------------------------

With ``RETRY_TIMEOUT`` 1 or 2 no copy of an unacknowledged flit ever left. The timer kept running during a replay,
and every expiry restarted the replay and cancelled the flits not yet in the output register. Mend (c6aa29a): the
timer is held at 0 while a replay runs. Test: ``+test=retry_short_timeout`` of the partition's bench. On d4e9afa it
fails with no copy at 1 or 2 and the beat never delivered; mended, copies come every 5 edges at 1 and every 6 at 2.

Stale seq in idle flits after a replay (partition)
--------------------------------------------------

``idle_seq`` was loaded at a restart, at each replayed flit and at a write with no replay running. When the
acknowledgment passed the replay pointer the replay could end with no further flit, and idle flits kept the last
replayed number + 1. Mend (c6aa29a): with no replay in the next cycle ``idle_seq`` takes the next new number;
during a replay it takes the number of the next flit to be replayed, skips included. Test:
``+test=idle_seq_after_replay``, 17 beats, 12 edges of channel delay each way, bad CRCs into the port for every span
from 5 to 40 edges, in four modes (144 rounds). On d4e9afa it fails with 52 errors, 51 of them stale idle numbers
(for example 102 with 118 next); mended it passes. The input as first stated (timer at 5 throughout, the partner
acknowledging as flits arrive) passes on d4e9afa too, because the timer replays during the first pass and the
acknowledgment then comes piece by piece. The failing rounds turn the timer on at the last grant or hold the
acknowledgment until all 17 have arrived.

``vddp_en`` in scan shift (tile)
--------------------------------

``vddp_en`` was the bare output of ``vddp_en_q``, whose ``test_mode`` term entered at its D input. The flow swaps
that register for a scan flop and stitches it into a chain, so in shift the pin followed the chain's data. Mend
(d4ee795): ``vddp_en = vddp_en_q || test_mode``. The clamp enables already follow ``test_mode`` after their
registers. ``clock_on`` is not mended: in shift every clock gate's test enable is ``scan_en``, so its chain data
does not reach the switched ports' clocks, and the documents fix no value for it. Test: the tile's scan shift bench
checks ``vddp_en`` = 1 after every shift edge, and ``test_sim_checks.sh`` plants a netlist whose ``vddp_en`` is
driven from a chain flop. Run only on stand-in netlists so far (the plant fails, the correct stand-in passes); the
final netlists do not exist yet.

Not run
-------

- The scan shift and four-state benches on the final netlists of the mended RTL.
- ``port_replay.sv`` uses ``replay_running`` before its declaration. The flow's and the sign-off's readers accept
  it (``--compat=vcs``, sign-off's design check passes); a plain ``read_slang`` rejects it.
