port_signoff_1: first whole sign-off run of swt_port
===================================================

``signoff run signoff/swt_port.toml -j 10`` on the routed partition of port_route_5 (``6_final.odb`` and
``6_final.gds`` of commit f2db4e9's flow; the partition's RTL is unchanged since commit 1805d8d), all three modes.
It took about 24 minutes. It was not run with ``--record``.

::

    SIGNOFF FAIL swt_port (not signed off): 21 passed; failed: gatesim, rtl, structure, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... synth_cells=32555 die_area_um2=22698 core_area_um2=21415 cell_area_um2=6196.4 wire_length_um=3.6974e+05 power_mw=133.56 period_ns=0.943 setup_slack_ns=-0.043542 hold_slack_ns=-0.003091 timed_endpoints=44838 exceptions=2 excepted_endpoints=0

Passed: lock, placement, grid, size, design, parasitics, corners, crossings, lvs, equiv, exceptions, constrained,
sdc, bench, macros, coverage, power, drc, ir, routing, mutants.

Failed:

::

    FAIL  structure    fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output": cfg_rdata[16], cfg_rdata[17], cfg_rdata[18], cfg_rdata[19], cfg_rdata[21] and 5 more
                       fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16], cfg_wdata[17], cfg_wdata[18], cfg_wdata[19], cfg_wdata[20] and 11 more
    FAIL  electrical   fail slew/func/SS: 14 pins over; worst u_tx_link/_13432_/B 0.3805 ns (at most 0.32), u_tx_link/_13684_/B 0.3778 ns (at most 0.32)
                       fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    FAIL  slack        fail setup/func/SS: -0.043542 ns (at least 0), u_tx_link/beat_data[7]$_SDFF_PN0_/QN to u_tx_link/sel_crc_data[27]$_SDFF_PN0_/D; 8 of 14246 endpoints miss, by 0.09613 ns in all
                       fail hold/func/FF: -0.003091 ns (at least 0), u_replay/g_sideband[12].entry[0]$_DFF_P_/QN to u_replay/replay_data[123]$_SDFF_PN0_/SI; 1 of 14246 endpoints miss, by 0.003091 ns in all
    FAIL  clocks       fail port_skew/func/SS/clk_core: 0.0501 ns (at most 0.04715), u_tx_link/pcs_tx_crc[17]$_SDFF_PN0_/CLK at 0.4349, mean 0.3848; 64 of 1384 port registers over
    FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 1: partner 1: bad CRC 0x78f15464 from the tile, header 0x05ac9f81a, after: test workload, seed 1, clock period 0.943 ns
                       (every test, on the synthesized and on the final netlist)
    FAIL  rtl          fail registers: 48 of 6355 registers' next states differ from the RTL: u_regs.cfg_rdata[0], u_regs.cfg_rdata[10], u_regs.cfg_rdata[11], u_regs.cfg_rdata[12], u_regs.cfg_rdata[13] and 43 more
    ERROR record       error run: runs/signoff.csv has no row for swt_port: run once with --record, and commit it

The same numbers for setup and hold as the flow's final report (-43.5 ps, and -3.1 ps against the flow's -4.3 ps
at another endpoint). Equivalence passes while gate-level simulation fails on both netlists from the first
cycle, and rtl names the register block's read data; neither was looked into at this landing, and no cause is
claimed here. Die 150.66 x 150.66 um (22,698 um2), core 21,415 um2.

First reading of the two functional failures
---------------------------------------------

- gatesim: every test on both netlists logs exactly four errors, all at cycle 1 (partners 1 to 3 read a bad CRC
  from the tile, and output 6 an unknown head), and then runs clean to its end (workload: 99.98%, 14,254 cells
  delivered). The synthesized and the final netlist fail alike, so the layout is not the cause; an initial state
  that the RTL and the netlist resolve differently in the first cycle is the lead, not yet confirmed.
- rtl: all 702 outputs, every register's clock and reset, and all 1,446 macro inputs are proved equal to the RTL;
  the registers that differ are the error counters of u_regs and the read data that shows them. The counters are
  an unpacked array (``logic [15:0] counter [NUM_COUNTERS]``), and the netlist names 16 registers
  ``counter[0][16]`` to ``counter[0][31]`` that have no partner in the RTL, so the pairing of names is the lead.

Open
----

- gatesim and rtl: the causes above are leads, not yet confirmed.
- structure: the ten read-data bits that no register drives and the sixteen write-data bits that none reads need
  either an entry under [[allow]] with a reason or a register map that uses them; the same ten bits leave the
  top's read-data registers unconstrained (tile_constrained).
- electrical: 14 slew misses in u_tx_link and the scan outputs without port buffers.
- slack and clocks: setup -43.5 ps, hold -3.1 ps, and port skew 50.1 ps against 47.2 ps at the PCS outputs.
- record: the run is to be repeated with ``--record`` once its figures are worth keeping.
