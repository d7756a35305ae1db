tile_grid_1: the top's grid for the static drop
===============================================

tile_signoff_1 read 3.01% on VDD, 4.35% on VDD_P and 3.39% on VSS against 2.0%, with the partitions' current at
1.25 times the workload's power (133 mW each). The drop analysis connects each of a partition's M6 pins at its
middle, so a partition's whole current enters the top's grid along one line down its centre (the analyser's
terminal nodes, one per pin rectangle). The drop then lies in carrying that current sideways in M8 and along M9
to the bumps, not in the vias down to M6.

We rebuilt the grid on tile_place_7's placement with variants of flow/swt_tile/pdn.tcl and ran the analyser as
the sign-off configures it (per-layer resistance of the extraction rules, 133.1 mW in each partition, the points
of flow/swt_tile/bumps.py as sources). The top's own cells were given no power in these trials. On the unchanged
grid the trial read 4.53% on VDD_P where the sign-off read 4.35%.

=========  ===============  ===============  ==========  ============  =======  =======  =======
Trial      M8 and M9        VDD straps over  M7 over     Points along  VDD_P    VDD      VSS
           width, step      the south row    partitions  a strap
=========  ===============  ===============  ==========  ============  =======  =======  =======
base       1.6 um, 4.0 um   every 4th        3.4 um      3             4.53%    --       --
A          2.0 um, 3.0 um   every 4th        3.4 um      3             3.12%    2.13%    --
B          2.0 um, 3.0 um   every 8th        3.4 um      3             2.54%    2.13%    --
C          2.0 um, 3.0 um   every 4th        1.7 um      3             2.86%    1.95%    --
D          2.0 um, 3.0 um   every 8th        1.7 um      8             2.18%    1.89%    1.74%
F          as D, all M8 power rows VDD_P     1.7 um      8             2.00%    --       --
G          as F                              1.36 um     8             1.95%    --       --
H          as D, M8 VDD over the channels    1.7 um      8             2.00%    1.89%    1.74%
=========  ===============  ===============  ==========  ============  =======  =======  =======

- 2.0 um is the widest M8 and M9 line of the deck (M8.W.5), and 1 um the spacing that it asks between long edges
  (M8.S.8), so the 3 um step is the densest mesh the rules allow.
- Fewer VDD straps over the switched row leave more of M8 and M9 to VDD_P. VDD still needs M9 straps over the
  south row for the strip along the south edge, and M8 over the channels between the switched partitions for the
  cells there, so the grid keeps every eighth M9 strap on VDD and turns the M8 power rows to VDD over the channels.
  Every eighth M8 power row crosses the channels on VDD_P, which keeps the switched partitions on one net.
- The points along each strap under a bump's 16 um pad went from three to eight, 2 um apart, since a pad touches
  the strap over its whole height.
- Denser M7 straps over the partitions help little (G against F).

The flow takes H with the M7 straps at 1.36 um. Its trial H2, on the floorplan of the next top build, read VDD_P
1.94%, VDD 1.79% and VSS 1.65%. These are the analyser's figures before routing, with no power in the top's cells,
and VDD_P keeps little margin; the sign-off's run on the routed top decides.

The M5 to M8 stacks of the spine and strips now get a cut pitch of 78 nm and at most six rows (V6.S.1-2-3 and
M6.W.2 in tile_signoff_1). Read from the vias of the new floorplan, the M6 pads are at most 0.44 um tall and the
V6 cuts 46 nm apart. pdngen drops the stacks where a strap ends inside the strip (PDN-0195, 256 places), as it
reports.
