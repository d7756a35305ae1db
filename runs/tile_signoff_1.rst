tile_signoff_1: the top's first whole sign-off run, on tile_route_2
===================================================================

``signoff run signoff/swt_tile.toml -j 11 --record`` on tile_route_2's routed top (``6_final.odb``,
``6_final.gds``) with port_route_8's partition views and GDS, commit 5460253 (RTL and constraints of a56898f),
started right after finishing, beside the project's own checks.

::

    SIGNOFF FAIL swt_tile (not signed off): 21 passed; failed: macros, ir, drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=45929 die_area_um2=2.1548e+05 core_area_um2=2.1348e+05 cell_area_um2=10563 wire_length_um=1.6738e+06 power_mw=852.77 period_ns=0.943 setup_slack_ns=-0.27354 hold_slack_ns=-0.047865 timed_endpoints=72639 exceptions=11 excepted_endpoints=103 max_delays_ns=0.9

It took 1 h 54 min and wrote ``runs/signoff.csv``. Levels is open because the partition's own run is
(port_signoff_3).

=====================  ===================================================================================
Check                  tile_signoff_1
=====================  ===================================================================================
lock, size, design,    pass
structure, placement,
bench, equiv,
crossings, coverage,
gatesim, parasitics,
corners, rtl, grid,
power, mutants,
routing, sdc,
constrained,
exceptions, goals
slack                  setup -273.5 ps (slow, func; 931 of 22,514 endpoints, TNS -86.6 ns), the worst from
                       ``u_alloc/out_plain_q[23]`` to ``u_alloc/in_shift_q[24]``; hold -47.9 ps (fast, func;
                       100 endpoints, -2.3 ns in all), the worst from ``u_port3/xbi_data[168]`` to the crossbar
                       slice's ``out_data[168]``; func_pdoff's worst hold is in the allocator (-35.2 ps)
electrical             300 slew pins at the slow corner, 31 at the typical and fast ones; the worst
                       ``clkbuf_trunk_late_4_2/A`` 0.518 ns (a clock trunk buffer's input) and the register
                       node's configuration outputs to the partitions (up to 0.483 ns); one pin 0.4 fF over
                       its capacitance limit (``u_alloc/_15562_/Y``)
macros                 the top's copy of the partition LEF differs from the final one in its obstructions:
                       the tree-stage view blocked 2.16 to 148.50 um of the 150.66 um width, the final one
                       0.52 to 150.23 um, on M1 to M6 and the threshold layers
lvs                    two shorts: VDD, VSS and two of the register node's address nets on M4 at
                       (1.380, 226.230) um; and a clock net and two signal nets to the inside of ``u_port3``
ir                     drop 3.01% on VDD (at ``u_port1``), 4.35% on VDD_P (at ``u_port3``), 3.39% on VSS (at
                       ``u_port5``) against 2.0%
drc                    seven rules that stock blocks do not break, in the 442 of 2,208 windows drawn:
                       V6.S.1-2-3 (102,247 markers), M6.W.2 (1,555), M5.AUX.3 (84,933), M4.AUX.3 (11,315),
                       M4.S.1 (21,012), M4.S.2 (9,166) and M4.W.3 (44,091)
clocks                 port skew 204.8 ps at the slow corner against 47.15 ps, 27 of 605 port registers over,
                       the worst a clamp close copy (``u_clamp/gen_clamp[2].gen_copy[4].close_pcs_q``)
                       clocked at 971 ps against the mean 766 ps
=====================  ===================================================================================

Causes found
------------

- lvs, first short: the partition's routed database names a via ``VIA45_1_2_58_58`` with M4 and M5 pads of
  0.148 x 0.096 um, and the top's grid uses the same name for a via with an M4 pad of 0.104 x 0.024 um. The GDS
  merge joins cells of one name, so every such via of the top takes the partition's larger pads; at the west end
  of the spine a VSS pad then touches the two address wires that the router had kept clear of the smaller one.
  tile_route_1's short beside the ``clk_core`` pin had the same look. The partition's via cells now take its name
  after finishing (``scripts/uniquify_gds.py``, run by ``make final-port``).
- lvs, second short, and macros: the top was placed and routed on the partition's tree-stage LEF, whose
  obstructions end 2.16 um inside the partition's west and east edges; the final partition has cells and fill up
  to 0.52 um from them, so top wires over that strip touch it. The partition's abstract now blocks its occupied
  layers over the whole outline at every stage.
- drc: V6.S.1-2-3 and M6.W.2 are likely the top grid's M5 to M8 via stacks (``add_pdn_connect -layers {M5 M8}``
  has no cut pitch, and its M6 pads are 1.6 um tall), read from the script and not traced on the markers. The M4
  and M5 markers were not traced; the merged via cells of the first lvs short may account for some of them.
- ir: the drop is in the top's grid between the bumps and the partitions' M6 pins; the partition alone drops
  0.10% (port_signoff_3). The top grid has to carry more: wider or denser M7 and M8 straps over the partitions.
- slack and electrical: the hold and slew repair on the routed partition's views planned for global route and
  the ECO on the routed top were not made before this run (runs/tile_route_2.rst). The setup miss is the
  allocator's logic depth (runs/tile_place_7.rst).

Project checks on the same layout
---------------------------------

- ``make scan-shift-tile`` on the final netlists of both levels: 8 of 8 chains pass (5,949 to 5,956 flops each,
  11,944 cycles).
- ``make flat-timing`` from this run's and port_signoff_3's netlists and parasitics fails:

  ::

      flat_timing: func slow setup_wns_ps=-273.5 setup_tns_ps=-88859.2 hold_wns_ps=-15.4 hold_tns_ps=-168.7
      flat_timing: clock insertion_max_ps=1034.9 skew_ps=332.5
      flat_timing: func fast setup_wns_ps=98.2 setup_tns_ps=0.0 hold_wns_ps=-58.5 hold_tns_ps=-5556.9
      flat_timing: func_pdoff fast setup_wns_ps=98.2 setup_tns_ps=0.0 hold_wns_ps=-35.2 hold_tns_ps=-3370.5
      flat_timing: shift fast setup_wns_ps=530.5 setup_tns_ps=0.0 hold_wns_ps=-35.2 hold_tns_ps=-105.4

  It also counts 48 warnings a corner: the top SDC's false paths to ``u_portN/scan_in`` name hierarchical pins,
  which are no endpoints in the flat netlist.
- ``scripts/ir_map.py`` on this run's voltage files: maps of VDD and VSS (doc/figures/ir_swt_tile_VDD.png,
  ir_swt_tile_VSS.png). The VDD_P file holds three nodes, so no VDD_P map is drawn.

