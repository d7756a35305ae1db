tile_cts_4: the top's tree on tile_place_6, late registers rebranched, repairs bounded
=====================================================================================

The clock tree of the top was built on the placement of tile_place_6 with the trunks, gates and delay stages of
tile_cts_3. The tree stage ran once in full (8 threads) and was then resumed four times from the raw tree that
``clock_repair.tcl`` saves before its own structure (``4_1_cts_raw.odb``), by a session script that finds the
partition clock targets again and sources the same ``clock_repair.tcl`` (8 to 10 threads). Each resume was
stopped for a reason given below and the script changed.

Clock
-----

::

    clock: partition pins from 348.3 to 367.5 ps after 31 padding buffers
    clock: partition pins at 340.3 ps, their registers at 771.1, the top's registers at 769.6 after 14 delay stages
    clock: 5 of 6 late leaves moved up, 21 late registers rebranched
    clock: u_clamp/gen_clamp\[2\].close_pcs_q$_DFF_P_ on a chain from clknet_1_1_1_clk_core_regs, 807.2 ps ...
    clock: u_clamp/gen_clamp\[2\].close_q$_DFF_P_ on a chain from clknet_3_5_0_clk_core_regs, 812.8 ps ...

The 21 rebranched registers now lie at 750 to 824 ps against a mean of 770 ps at the slow corner; port 5's clamp
registers, at 957 and 1,039 ps on tile_cts_3's tree, are at 813 and 807 ps. The first version of the step moved
and measured one late leaf at a time (13 s of parasitics estimate each) and gave each register of a leaf that
could not move a chain of its own; it did not end in 25 minutes and was stopped. The leaves now move together,
and only a register late on an otherwise timely leaf gets a chain.

Repairs
-------

- Setup repair on the worst 5% of the 967 violating endpoints took the worst from -342 to -167 ps in 70 iterations
  (about three a minute), then held at ``u_port2/cfg_addr[0]``. Its ``-max_iterations 40`` did not bound it. It was
  stopped and is left out; setup goes to an ECO on the routed database.
- Hold repair found 3,822 endpoints and mended all but -5.5 ns of TNS with about 1,300 buffers by its 900th
  iteration. It then added one buffer an iteration at ``u_alloc/xbo_credit_inc_q[7]`` (-71.8 ps with the 15 ps
  margin), TNS unchanged, past 2,500 buffers and past ``-max_buffer_percent 4``. It was stopped.

A session with the fast corner alone on the saved tree (``4_1_cts_tree.odb``, placement parasitics) shows that
endpoint's path: the partition's output leaves at 510 ps (pin 230.7 ps, view 279.6 ps), and the register is clocked
at 618 ps, with 803 ps of setup slack at the slow corner:

::

    230.7  u_port1/clk_core (swt_port)
    510.3  u_port1/xbo_credit_inc[0] (swt_port)
    626.4  u_alloc/xbo_credit_inc_q[7]$_DFF_P_/CLK, with uncertainty
    -121.2 slack (VIOLATED)

The top's registers and the partitions' registers are balanced at the slow corner (769.6 against 771.1 ps) but
this register is about 120 ps after the partitions' at the fast one. The path has 803 ps of setup slack, so delay
would mend it, yet each iteration's buffer left it as it was.

Two more resumes tried to keep repair off those paths. With the nets that the partitions drive marked do-not-touch,
repair stalled on the same endpoint (-96.9 ps, TNS -6.30 ns from iteration 1,310 on). With the paths from the
partitions set false for hold during repair (checked first in a session on the saved tree: the endpoint's path
disappears and comes back after ``unset_path_exceptions``), it went further and stalled at
``u_uplink/u_rx/in_data_q[235]$_DFF_P_/SI`` (-45.1 ps, TNS -3.88 ns, from about iteration 1,600, 1,983 buffers at
iteration 1,730). Every stall adds one buffer an iteration with neither the worst slack nor the total moving, and no
limit that the command offers ended it. The tree stage now leaves hold repair out; the top's hold goes to an ECO
on the routed database, where the stall itself is to be looked into (the kit's notes mend the last endpoints with
insert_buffer -load_pins and a delay cell).

The tree database
-----------------

The last resume, without hold repair, wrote ``4_cts.odb``. Sessions with one corner each on it (placement
parasitics, the tree's constraints):

=====================================  ==================  ==================
Figure (top registers, 9,098)          slow                fast
=====================================  ==================  ==================
Clock arrival, mean                    779.4 ps            481.3 ps
Clock arrival, min / p10 / p90 / max   722 / 729 / 829 / 912 ps   446 / 451 / 516 / 577 ps
Setup WNS, TNS (no repair)             -341.9 ps, -85.9 ns  +62.1 ps
Hold WNS (no repair)                   -109.2 ps           -84.0 ps
=====================================  ==================  ==================

The south partitions' clock-gate enables now meet setup at the slow corner, where tile_cts_3's tree missed by
436 ps:

::

    u_clock_gate3/u_icg/ENA (ICGx8DC_ASAP7_75t_L) 1073.72 1046.21   27.51 (MET)
    u_clock_gate4/u_icg/ENA (ICGx8DC_ASAP7_75t_L) 1088.97  989.57   99.40 (MET)
    u_clock_gate5/u_icg/ENA (ICGx8DC_ASAP7_75t_L) 1088.49 1047.61   40.88 (MET)

With the partitions' registers at about 771 ps (slow) and 498 ps (fast), the top's mean is within 10 and 20 ps of
them; the spread of the top's registers, 190 ps at the slow corner, is over the 100 ps skew target.

Global route
------------

Global route on the tree database (``make stage-tile STAGE=do-grt``, 12 threads, 32 minutes) ended with no
overflow after extra iterations (24 minutes of routing), where placement had left 1,629:

::

    Total         12093142       2874529           23.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1793238 um

The stage has no timing repair (``SKIP_INCREMENTAL_REPAIR``) and writes no timing report. Sessions with one corner
each on ``5_1_grt.odb`` could not use the guides for parasitics (GRT-0008) and so read placement estimates: setup
-239.1 ps (TNS -58.6 ns) at the slow corner, with port 4's PCS outputs (``pcs4_tx_valid``, ``pcs4_tx_hdr[33]``,
``pcs4_tx_data[57]``) now the worst, and hold -257.5 ps (slow) and -252.6 ps (fast). These differ from the tree
database's figures above (-341.9 ps setup, -109.2 ps hold) on the same kind of estimate, and why was not looked
into in this session. Detailed route was started on this database at the end of the session and stopped with it,
before its first pass ended.
