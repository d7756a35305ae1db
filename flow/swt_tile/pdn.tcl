source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [insts_of_master swt_port]

# SUPPLIES
# The first rule that matches a pin wins, so the switched row's VDD pins go to VDD_P first.
foreach name [lrange $partitions 3 5] {
  add_global_connection -net VDD_P -inst_pattern "^[regsub -all {[\[\].$\\]} $name {\\&}]\$" \
    -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_P

# STANDARD CELL GRID
# Rails and M5 straps in the strips, channels and spine; M6 stays free for the spine's buses.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# PARTITION GRIDS
# M7 straps over each partition, on its M6 supply pins; the south row's carry VDD_P. A partition's pins face the
# spine and the die's edge, so no top-level wire needs to cross it, and the straps take most of M7 there.
define_pdn_grid -name north -voltage_domains CORE -macro -cells swt_port -orient {R0} -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid north -layer M7 -width 0.544 -spacing 0.136 -pitch 1.36 -offset 0.5 -nets {VDD VSS}
add_pdn_connect -grid north -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name south -voltage_domains CORE -macro -cells swt_port -orient {MX} -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid south -layer M7 -width 0.544 -spacing 0.136 -pitch 1.36 -offset 0.5 -nets {VDD_P VSS}
add_pdn_connect -grid south -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# TOP MESH
# M8 across and M9 up, straps at the deck's widest (2 um) with its spacing for wide metal (1 um), drawn here because
# their nets change along the die. The drop analysis feeds a partition's current in at the middle of each of its
# M6 pins, so it must spread sideways in M8 before M9 carries it to the bumps: on the switched row 1.6 um straps
# 4 um apart dropped 4.5%, these 3.1% (runs/tile_grid_1.rst).
# Over the switched row the power straps are VDD_P, except that M8 turns to VDD over the channels, for the
# always-on cells there, and every eighth M9 strap is VDD over the whole height, for the strip along the south edge.
# Every eighth M8 row stays VDD_P across the channels, so that the three switched partitions share one net.
set mesh_width 2.0
set mesh_step 3.0
set vdd_share 8
set gap 2.0
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set south {}
foreach name [lrange $partitions 3 5] {
  set box [[$block findInst $name] getBBox]
  lappend south [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set south [lsort -real -index 0 $south]
set south_y0 [tcl::mathfunc::min {*}[lmap box $south { lindex $box 1 }]]
set south_y1 [tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]]

set swires {}
foreach net {VDD VDD_P VSS} {
  set db_net [$block findNet $net]
  $db_net setSpecial
  dict set swires $net [odb::dbSWire_create $db_net ROUTED]
}
proc strap {swires layer net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  odb::dbSBox_create [dict get $swires $net] [[$block getTech] findLayer $layer] {*}$box STRIPE
}

# M8: VSS and power rows in turn
set half [expr {$mesh_width / 2}]
set index 0
for {set y [expr {$core_y0 + $half}]} {$y + $half <= $core_y1} {set y [expr {$y + $mesh_step}]} {
  set y0 [expr {$y - $half}]
  set y1 [expr {$y + $half}]
  if {$index % 2} {
    strap $swires M8 VSS $core_x0 $y0 $core_x1 $y1
  } elseif {$y0 > $south_y0 && $y1 < $south_y1 && ($index / 2) % $vdd_share == 0} {
    strap $swires M8 VDD_P $core_x0 $y0 $core_x1 $y1
  } elseif {$y0 > $south_y0 && $y1 < $south_y1} {
    set x $core_x0
    foreach box $south {
      lassign $box left - right
      if {$left - $x > 2 * $gap} {
        strap $swires M8 VDD [expr {$x + ($x > $core_x0 ? $gap / 2 : 0)}] $y0 [expr {$left - $gap / 2}] $y1
      }
      strap $swires M8 VDD_P $left $y0 $right $y1
      set x $right
    }
    if {$core_x1 - $x > 2 * $gap} {
      strap $swires M8 VDD [expr {$x + $gap / 2}] $y0 $core_x1 $y1
    }
  } else {
    strap $swires M8 VDD $core_x0 $y0 $core_x1 $y1
  }
  incr index
}

# M9: power straps over a switched partition are VDD_P up to the row's top edge and VDD above, so the spine and
# the north row stay on VDD.
set index 0
for {set x [expr {$core_x0 + $half}]} {$x + $half <= $core_x1} {set x [expr {$x + $mesh_step}]} {
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set switched 0
  foreach box $south {
    if {$x0 >= [lindex $box 0] && $x1 <= [lindex $box 2]} {
      set switched 1
    }
  }
  if {$index % 2} {
    strap $swires M9 VSS $x0 $core_y0 $x1 $core_y1
  } elseif {$switched && ($index / 2) % $vdd_share != 0} {
    strap $swires M9 VDD_P $x0 $core_y0 $x1 [expr {$south_y1 - $gap}]
    strap $swires M9 VDD $x0 [expr {$south_y1 + $gap}] $x1 $core_y1
  } else {
    strap $swires M9 VDD $x0 $core_y0 $x1 $core_y1
  }
  incr index
}

# VIAS
# The flow's own pdngen, which follows this script, joins the drawn mesh to the grid below.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_P
define_pdn_grid -name mesh -existing
# Stacks from the M5 straps to M8 with cuts 78 nm apart and at most six rows, so that V6 keeps its 45 nm spacing
# and the M6 pad stays under its 640 nm height limit (tile_signoff_1: V6.S.1-2-3, M6.W.2).
add_pdn_connect -grid mesh -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
