tile_eco_8: the top's one ECO made again with buffers on the scan outputs
=========================================================================

``make eco-tile ECO_VARIANT=eco ECO_PARASITICS=build/signoff/swt_tile/parasitics NUM_CORES=14`` on tile_route_5's
``base/6_final.odb`` with tile_signoff_8's extraction of it (the same database and figures as tile_signoff_7's), at
commit 88b22c2: the settings of ``flow/swt_tile/config.mk`` as in tile_eco_7 (runs/tile_eco_7.rst), and the port
step now also buffers an output port driven by a cell other than a buffer, since sign-off's port_buffers fails at
the eight scan outputs. Fourteen threads, alone on the machine but for ``make flat-timing`` on four threads during
the ECO's session.

- ECO session (about five minutes): before, setup -286.8 ps, TNS -80.96 ns, hold -33.1 ps, as in tile_eco_7. Port
  buffers: 9 (``scan_out[0]`` to ``scan_out[7]``, each driven by its gate, and ``scan_en``, which reaches 8 logic
  pins). The clock, slew, setup and hold repairs are those of tile_eco_7 round by round (2,341 hold cells on 1,696
  pins, 6 pins skipped for setup); after them, in the session: setup -192.9 ps, TNS -25.44 ns, hold -21.7 ps. One slew
  pin is left in the session's view (``eco_slew_buffer_028107/A``, 393.3 ps against 320 ps).
- Global route from scratch (``ECO_ROUTE_FROM = global``): the wires of 84,994 signal nets destroyed, the guides of
  88,690 cleared, no overflow after 25 extra iterations, 26.41% usage, 1,971,285 um, 1,816 s. The checkpoint
  ``eco/eco_global.odb`` was written after it.
- The detailed route was started and stopped in its first pass at the session's end, by hand; nothing was written
  after the checkpoint.

So this ECO has no routed layout, no sign-off and no own-check run. Its route continues with ``make eco-route-tile
ECO_VARIANT=eco ECO_ROUTE_FROM=global_db NUM_CORES=14`` (about 2 h 15 min of detailed route at the bound of 20
passes, by tile_eco_7's third route; the violation count of that route need not repeat, since the netlist differs
by eight buffers).
