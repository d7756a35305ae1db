port_route_7: the partition rebuilt on the packed counters, the scan output buffers and the copied data choice
===========================================================================================================

The partition was synthesized, placed, given its tree and globally routed from a new build folder (8 threads,
``make cts-port`` and ``make stage-port STAGE=grt``) on commits d327153 and 33ee51f, then detailed routing was
started on 12 threads (``make stage-port STAGE=route``). The build cache of the earlier runs was lost with the
machine, so port_route_5's databases no longer exist; this run replaces them.

Changes
-------

- rtl (port_signoff_2, 48 registers differ): the error counters of ``u_regs`` are a packed array, so synthesis
  keeps one register a bit under its RTL name (as tried in port_route_6).
- electrical (port_signoff_2, eight scan outputs without a port buffer): the stitch puts a BUFx4 of its own beside
  each scan output pin (as in port_route_6).
- slack (port_signoff_2, setup -43.5 ps at ``u_tx_link`` ``sel_crc_data``; port_route_6, -714 ps at global route at
  ``sel_crc_data[5]`` behind repair buffers on the selection's high-fanout net): the data multiplexer ahead of the
  CRC tree takes its choice from sixteen copies of the ``send_replay`` and ``send_beat`` registers, one copy for
  each 16 data bits (``gen_send_copy`` in ``rtl/port/port_tx_link.sv``), where one register drove 512 gates. Each
  copy is a kept process of its own: with the copies as bits of one kept register, synthesis merged them into one
  flop (seen in the first try of this run, which was stopped at the floorplan).

Results
-------

::

    synthesis: 31,019 cells (9,379 um2), 6,370 scan flops after the swap
    placement: WNS -9.7 ps, TNS -208.5 ps (slow corner, ideal clocks; worst path scan_en to an SE pin)
    tree stage: 4,255 hold buffers (2,958 endpoints), 6,362 shift links restitched by arrival
    global route: 142 buffers on 76 nets for slew, 790 hold buffers
    global route report: wns max 0.00, tns max 0.00; hold repaired to +10.0 ps (flow margin 10 ps)
    M2 36.52%  M3 55.80%  M4 25.73%  M5 35.36%  M6 13.16%  overflow 0
    Total wirelength: 414131 um; 40,424 cells; Design area 11142 um^2 52% utilization

========================================  ==================  ==================  ==================
Figure                                    port_route_5        port_route_6 try 2  port_route_7
========================================  ==================  ==================  ==================
Cells after synthesis                     32,629              not read            31,019
Setup WNS at placement (ideal clocks)     -38.9 ps            not read            -9.7 ps
Hold buffers at the tree                  4,395               4,417               4,255
Slew repair at global route               131 buffers, 62     471 buffers, 188    142 buffers, 76
Setup WNS at global route (report)        -9.3 ps TNS         -714 ps             0.0 ps (TNS 0)
Hold at global route (flow margin 10)     +10.0 ps            -71.0 ps            +10.0 ps
Wirelength                                440,449 um          476,019 um          414,131 um
Cells after global route                  42,528              not read            40,424
Overflow                                  0                   0                   0
========================================  ==================  ==================  ==================

The copied choice removed the CRC selection paths from the worst paths at every stage, and the packed counters and
scan output buffers did not bring back port_route_6's loss. Every stage from synthesis to global route took 20
minutes in all (global route 12 minutes); the stage times are in the flow's logs.

Detailed route
--------------

Started on 12 threads from this global route; its progress and outcome are in the section below when it ends.
