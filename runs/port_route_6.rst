port_route_6: the partition rebuilt for the rtl and electrical failures of port_signoff_1
=========================================================================================

The partition was synthesized, placed, given its tree and globally routed again (4 threads, a build folder of its
own) on three changes that port_signoff_1 asks for:

- rtl (48 registers differ): the error counters of ``u_regs`` were an unpacked array, which Yosys's OPT_MEM_WIDEN
  pass widened into 32-bit rows, so the netlist's ``counter[k]`` held two of the RTL's counters and the check
  paired the wrong registers. They are now a packed array, which synthesis keeps one register a bit
  (``u_regs.counter[95:80]`` and so on, checked with ``read_slang`` on the new RTL);
- electrical (scan outputs without a port buffer): the flow buffers its ports in global placement, before the
  chains exist, and the chain's last flop also drives logic. The stitch now puts a BUFx4 of its own beside each
  scan output pin;
- electrical (14 slew misses in ``u_tx_link`` after routing): a 20% slew margin for repair, in the first try only.

These changes are kept apart from the routed partition that the top uses until the rebuild is routed.

First try, with the slew margin
-------------------------------

The tree stage met setup (+0.03 ps) and hold (+10.0 ps, 4,417 buffers), but global route went wrong:

::

    repair_design -verbose -slew_margin 20
    [INFO RSZ-0034] Found 285 slew violations.
    [INFO RSZ-0038] Inserted 683 buffers in 280 nets.
       0* | ... | -444.771 | ... | u_tx_link/sel_crc_data\[5\]$_SDFF_PN0_/D
    final | ... | -132.445 | ... | u_tx_link/sel_crc_data\[5\]$_SDFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    global route report_wns
    wns max -772.07

================================================  ==================  ==================
Figure at global route                            port_route_5        port_route_6, try 1
================================================  ==================  ==================
Slew repair                                       131 buffers, 62     683 buffers, 280 nets
Setup WNS before repair                           -121 ps             -445 ps
Setup WNS in the stage report                     +4.9 ps (-9.3 TNS)  -772 ps
Hold WNS (flow margin 10 ps)                      +10.0 ps            -18.2 ps
Overflow                                          0                   0
================================================  ==================  ==================

The worst path runs from ``u_tx_link/send_replay`` through a chain of repair buffers on the CRC selection's
high-fanout net. The margin made repair buffer four times as many nets at global route, and the paths through
them lost about 320 ps before timing repair. The margin is taken out again; the slew misses of the routed partition
go to an ECO after detailed route, where the wires are known. The second try (same RTL and stitch, no margin) runs
from global placement.

Second try, without the margin
------------------------------

The second try took the placement again from global placement, with the same RTL and stitch, and without the
margin. Global placement's wirelength matched port_route_4's (HPWL 260,354 against 264,217 um after
legalization), but global route went the same way:

::

    [INFO RSZ-0034] Found 188 slew violations.
    [INFO RSZ-0038] Inserted 471 buffers in 188 nets.
       0* | ... | -320.942 | ... | u_tx_link/sel_crc_data\[5\]$_SDFF_PN0_/D
    final | ... |  -83.673 | ... | xbo_hold
    final | ... |  -71.001 | ... | u_replay/g_sideband[130].entry[1]$_DFF_P_/SI (hold)
    global route report_wns
    wns max -713.98

================================================  ==================  ==================  ==================
Figure at global route                            port_route_5        try 1 (margin)      try 2
================================================  ==================  ==================  ==================
Slew repair                                       131 buffers, 62     683 buffers, 280    471 buffers, 188
Setup WNS before repair                           -121 ps             -445 ps             -321 ps
Setup WNS in the stage report                     -9.3 ps             -772 ps             -714 ps
Hold WNS (flow margin 10 ps)                      +10.0 ps            -18.2 ps            -71.0 ps
Wirelength                                        440,449 um          not read            476,019 um
Overflow                                          0                   0                   0
================================================  ==================  ==================  ==================

So the slew margin was not the cause. The tree stage met setup in both tries (+0.03 and +4.9 ps with placement
parasitics), and the loss appears between the tree and global route, on the CRC selection paths. Why this
placement routes 8% longer and 600 ps slower than port_route_4's, on a netlist that differs in the error
counters' names and eight port buffers, was not found in this session. The rebuild is not taken further, and the
top keeps the partition of port_route_5.
