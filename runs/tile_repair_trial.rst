tile_repair_trial: bounded setup and hold repair on the top's tree database
==========================================================================

Sessions on tile_cts_4's tree database (``4_cts.odb`` and ``4_cts.sdc``, both corners loaded, placement parasitics
with ``set_wire_rc -clock -layer M5`` as in the tree stage), one thread each, run with
``make stage-tile STAGE="run RUN_SCRIPT=..."`` on commit 243e4dd's ``flow/common/hold.tcl`` and
``flow/common/setup.tcl`` (the scripts were corrected twice during these sessions: path objects read after a
timing query crashed the timer, and slacks are in the timer's unit, ps). Nothing here was written back to the
database; the sessions decided the repairs of the top's ECO (``make eco-tile``).

Each session loaded the database, estimated parasitics, reported, repaired and reported again. The hold session:

::

    source $::env(PROJECT_DIR)/flow/common/hold.tcl
    hold_chains 15 20 HB1xp67_ASAP7_75t_R 4 10

Resizer hold repair, bounded by passes
--------------------------------------

``repair_timing -hold -hold_margin 15 -max_passes 10 -max_buffer_percent 5`` stalled as in tile_cts_4: from its
20th iteration to its 1,870th the worst endpoint stayed ``u_alloc/xbo_credit_inc_q[7]$_DFF_P_/D`` at -71.2 ps while
it added a buffer an iteration (2,242 buffers, TNS -5.47 ns). Neither limit ended it; the session was stopped.

Which paths miss hold (fast corner alone, no margin)
---------------------------------------------------

A session with the fast corner alone found 820 endpoints under 0 ps, worst -84.0 ps:

=====================================  =========  ==========
From, to                               endpoints  worst (ps)
=====================================  =========  ==========
top registers to the uplink            361        -32.3
top inputs (uplink, scan_en) to the uplink  285    -55.3
partition outputs to the allocator     88         -61.8
partition outputs to the register node 45         -53.2
partition outputs to the crossbar      15         -15.5
top registers to the register node     10         -24.5
scan_en to the two synchronizers       4          -84.0
others                                 12         -32.8
=====================================  =========  ==========

Delay chains at the failing register inputs
-------------------------------------------

``hold_chains`` (15 ps margin, the kit's hold cell HB1xp67, four rounds, at most ten cells a pin, 20 ps of setup
kept) in 98 s:

::

    hold_chains: round 1, 3815 pins under 15 ps, 3747 cells added, 16.0 ps a cell on average
    hold_chains: round 2, 886 pins under 15 ps, 1244 cells added, 15.0 ps a cell on average
    hold_chains: round 3, 410 pins under 15 ps, 459 cells added, 14.8 ps a cell on average
    hold_chains: round 4, 242 pins under 15 ps, 165 cells added, 14.8 ps a cell on average
    hold_chains: 5615 cells on 3801 pins, 314 pins skipped for setup, ...

Hold went from -109.2 ps (TNS -16.6 ns) to -41.6 ps (TNS -0.10 ns); setup stayed at -341.9 ps. The pins left are
those whose setup slack leaves no room (``u_alloc/xbo_credit_valid_q[4]``, -41.6 ps): their register is clocked
early at one corner and late at the other, which only the tree can mend.

SLVT swap on failing setup paths
--------------------------------

``setup_vt_swap 6 2000 0.27`` (six rounds, up to 2,000 failing paths a round, SLVT share kept under 27%) in 462 s:

::

    setup_vt_swap: round 1, 967 failing paths read, 886 cells to SLVT, SLVT 22.8%
    setup_vt_swap: round 2, 554 failing paths read, 120 cells to SLVT, SLVT 23.0%
    ...
    setup_vt_swap: round 6, 235 failing paths read, 11 cells to SLVT, SLVT 23.3%

Setup went from -341.9 ps (TNS -85.9 ns) to -173.5 ps (TNS -11.0 ns); hold stayed at -109.2 ps (TNS -16.6 to
-17.8 ns). The paths left are not the allocator's:

::

    u_port5/xbo_valid (swt_port)          -173.49  an INVx1 in the crossbar slice drives the partition pin, 297 ps
    u_port2/cfg_addr[0] (swt_port)        -166.39  one register of the register node drives cfg_addr of all six
    u_port2/cfg_addr[2] (swt_port)        -136.29  partitions, across the die
    u_uplink/u_tx/gen_entry[3].u_entry_icg/u_icg/ENA  -124.13

The first needs a stronger driver (slew and drive repair on the routed database); the cfg_addr paths need a
register near each partition, an RTL change of the register node.

Conclusion
----------

Both repairs end in bounded time. The ECO of the top uses the swap for setup and the chains for hold
(``ECO_SETUP = vt``, ``ECO_HOLD = chains`` in the top's config.mk), after its slew and drive repair.
