tile_place_5: the top placed on the new allocator, clamp registers and synchronizer placement
============================================================================================

The top was synthesized and placed again (``make place-tile``, 4 threads) on commit 3ad9609, on the partition
views of port_route_4. Changes since tile_cts_1:

- the allocator's grant stage starts from registered selects and one-hot grant effects (a2cc244);
- each switched port has a PCS-side and a spine-side clamp close register (7390009);
- the PCS clamps' enable buffers are made per enable source (3ad9609, see below);
- the asynchronous inputs count from the ideal edge, and their synchronizers stand beside their pins (41c362c);

A placement fault found on the way
----------------------------------

The PCS clamps are OA21 cells with two enable inputs, one from the close register's gate and one from
``test_mode``. The placement script traced the first enable pin it found back to its source and moved every
enable pin of the partition's PCS clamps onto one buffer of that source. In tile_cts_1 and tile_cts_2 this tied
the close input of the PCS clamps of two south ports to ``test_mode``:

::

    u_port4: 646 PCS clamps on u_clamp/pcs_enable_1, fed from test_mode
    u_port5: 646 PCS clamps on u_clamp/pcs_enable_2, fed from test_mode

so those ports' PCS outputs would have stayed clamped in ``func``. Nothing run so far compares the placed netlist
with the RTL: the scan shift does not pass through those clamps, and the sign-off equivalence check has not run
on a top netlist. The script now gives each source its own buffer:

::

    u_port4: 323 PCS clamp inputs on u_clamp/pcs_enable_1_0, fed from test_mode
    u_port4: 323 PCS clamp inputs on u_clamp/pcs_enable_1_1, fed from u_clamp/_0005_

Results
-------

::

    wns max -159.2
    tns max -28865.4
    u_port3/scan_in[6] (swt_port)         823.7  982.9 -159.2 (VIOLATED)
    u_alloc/in_shift_q[23]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  855.9 1013.0 -157.1 (VIOLATED)
    scan_out[4] (output)                  585.0  731.4 -146.4 (VIOLATED)
    u_pgood_sync/first_stage$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)  868.5  379.0  489.5 (MET)
    vt_share: PASS, SLVT is 21.5% of the cells, at most 28%
    check_tile_floorplan: PASS

================================  ==================  ==================
Figure (slow corner, placed)      tile_cts_1 rerun    tile_place_5
================================  ==================  ==================
Top cells after synthesis         40,519 (06:38 RTL)  43,499
Placed cells, flops               52,816, 8,142       55,255, 9,163
WNS, TNS                          -287 ps, -95.5 ns   -159 ps, -28.9 ns
Allocator                         -287 ps, 419 ends   -157 ps, 482 of 500 listed
PCS outputs of port 5             -234 ps             met
Asynchronous inputs               -494 ps (tree)      +490 ps
Global-route overflow (placement) 1,179               1,140 (M3 795, M6 345)
================================  ==================  ==================

The scan data paths of the first rows are set false for setup in the functional modes by the next commit,
559d42c, with the reason in the constraints. The allocator's grant stage remains the worst logic: the new selects moved it from -287 to -157
ps, and the allocator grew by 1,021 flops. The setup target at placement (-47 ps) is still missed.

Open
----

- The allocator's grant stage, -157 ps before repair.
- Global-route overflow at placement, 1,140.
- The congestion map and spine demand of ``make tile-place`` were not drawn for this run.
