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

Detailed route of this global route on 12 threads (``make stage-port STAGE=route NUM_CORES=12``), beside the top's
tree stage on three threads:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 19056.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    312      0    328      0     35      0
    EOL                  0    429      0    232      0    226      0     19      0      0
    Metal Spacing        6    353      0   3697      0    469      0    350      0     28
    Recheck              7   2746      0   1842      0    876      0    164      0     13
    Short                0    947     45    680     39    333     66    349     14     23
    eolKeepOut           0   2604      0    690      0   1059      0     72      0      3
    [INFO DRT-0267] cpu time = 07:35:52, elapsed time = 00:39:33, memory = 17279.25 (MB), peak = 19449.45 (MB)
    Total wire length = 343170 um.
    Total number of vias = 452063.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 14616 violations.      (39 minutes into the pass)

The first pass left 19,056 violations in 40 minutes (port_route_5: 21,463 in 45 minutes on 11 threads), mostly on
M2 and M3. The second pass had done 30% in 39 minutes, the pace of port_route_5's second pass (72 minutes), so
the whole route would again take over four hours, past the end of this session; it was stopped there.

Trial: cell padding and less of M2 and M3 in global route
--------------------------------------------------------

To give the router more room at the cells' pins, the same netlist was placed again in a build folder of its own
with one site of padding on each side of every cell in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``) and global route offered less of
M2 and M3 (adjustments 0.45 and 0.45, from 0.40 and 0.35):

::

    [INFO RSZ-0032] Inserted 4891 hold buffers.        (tree stage; 4,255 without padding)
    M2  41.30%  M3  63.26%  M4  33.45%  M5  43.14%  M6  16.03%
    M5              329224        142031           43.14%             0 /  1 / 16
    [INFO GRT-0018] Total wirelength: 458329 um
    [ERROR GRT-0116] Global routing finished with congestion.

Padding spread the logic, so the wire grew by 11% (458 against 414 mm), the tree needed 15% more hold buffers,
and the channel between the ingress register files overflowed again on M5. The trial is not taken further; the
flow keeps no padding.

A second detailed route of the same global route (a copy of the build folder, 11 threads, ``DETAILED_ROUTE_ARGS``
with ``-droute_end_iter 1 -drc_report_iter_step 1``) was to write the first pass's violations for a map of where
they lie. It ended its first pass with the same 19,056 violations (the router repeats at a fixed thread count), but
wrote no report before starting its second pass, and was stopped there; where the violations lie is not known.
