tile_cts_9: hold chains on the hold path and the strip trunks at global route
=============================================================================

The top rebuilt from synthesis in an empty build folder on four threads, beside the partition's detailed route
(port_route_10), on the tree-stage views of port_route_10 (which repeats port_route_9). Synthesis, placement and the
tree repeat tile_place_8 and tile_cts_8 to the digit (the flow repeats at a fixed thread count):

::

    clock: partition pins at 340.9 ps, their registers at 771.2, the top's registers at 767.2 after 12 delay stages
    clock: strip_0 trunk to 9 strip registers, 764.0 ps against the registers' mean 767.2

Two changes to the flow were judged here.

Hold chains on the hold path
----------------------------

tile_cts_8 left 113 register inputs of the crossbar's uplink slice without a hold chain, since the setup slack at
the pin had no room: the slice's multiplexer joins the short path from the nearest partition with the long ones from
across the spine. ``hold_chains`` (flow/common/hold.tcl) now reads the hold path's points and, where the endpoint
has no room, puts the chain in front of the first combinational input on the hold path, nearest the endpoint, whose
own setup slack has room, so that only the short path is delayed. It was tried first on a small case (a
multiplexer with a 20-buffer input and a direct one): the chain went in front of the direct input and the setup
path kept its delay.

The first tree stage stopped in the second round: a pin that had a chain at its endpoint in the first round and
moved ahead in the second had no recorded slack (fixed; the tree stage's repair was run again from the saved tree
with ``make tile-cts-repair``):

::

    hold_chains: round 1, 6839 pins under 15 ps, 6839 cells added, 15.1 ps a cell on average
    hold_chains: 10816 cells on 7209 pins, 47 of them ahead of the endpoint on the hold path, 0 pins skipped for setup
    worst slack max -150.7
    tns max -5903.1
    worst slack min 10.9

========================================  ==================  ==================
Tree stage (flow SDC, slow)               tile_cts_8          tile_cts_9
========================================  ==================  ==================
Hold chain cells                          9,182               10,816
Pins skipped for setup                    155                 0
Hold worst slack (flow margin 15 ps)      -6.0 ps             +10.9 ps
Setup WNS, TNS                            -150.7 ps, -10.0 ns -150.7 ps, -5.9 ns
========================================  ==================  ==================

Strip trunks at global route
----------------------------

``strip_trunks_balance`` (flow/common/clock.tcl), run at the start of the global-route repair, adds buffers at each
strip trunk's head while the worst setup slack into its registers is negative and more than one buffer below the
worst slack out of them, at most 150 ps past the registers' mean. Its first version made the buffers in the
database directly; it balanced the trunks and then the stage stopped at the next parasitics estimate:

::

    clock: strip_0 trunk at 799.9 ps against the registers' mean 803.2, setup 130.5 ps in, 176.9 ps out
    clock: strip_1 trunk at 825.9 ps against the registers' mean 803.2, setup 6.1 ps in, 114.8 ps out
    clock: strip_2 trunk at 960.5 ps against the registers' mean 803.2, setup -8.8 ps in, 13.1 ps out
    clock: strip trunks at global route, 7 head buffers added and 0 removed
    [ERROR EST-0104] inconsistent parasitics state

The worst path into the strip copies, -177.8 ps on tile_cts_8, is -8.8 ps here with the slack out of them at
+13.1 ps: the trunk is balanced between its two sides. The same stop was reproduced on a small case, where the
resizer's ``insert_buffer`` inside the incremental route did not stop and the new nets got their guides; the step
now uses it. Global route was run again (1 h on four threads before the repair).

Not done: the second global route, with the resizer's buffers at the trunk heads, was in its repair when this
record landed, so the top's global-route figures on this flow are not read; tile_cts_8's stand (runs/tile_cts_8.rst).
The top was not carried to detailed route.
