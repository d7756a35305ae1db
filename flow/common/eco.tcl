source $::env(SCRIPTS_DIR)/load.tcl

proc report_step {name start} {
  puts "ECO step $name: [expr {[clock seconds] - $start}] s"
}

proc report_slack {title} {
  puts "ECO slack $title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Pins of every signal net, to find the nets that an edit touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# LOAD
set start [clock seconds]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc [file rootname $::env(ECO_DB)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off's extraction of the source database, one SPEF a corner. Nets that the ECO adds or splits lose their
# wire load until the final report extracts again, which the repair margins below allow for.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
remove_fillers
report_step load $start
report_slack "before the ECO"

# SNAPSHOT
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

# The routing layers and adjustments of the global route stage: the floorplan's are kept in the database, and a
# level may add its own
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# PORT BUFFERS
# An output port on a net with other loads gets a buffer of its own, placed beside its pin inside the core.
set start [clock seconds]
set buffer_cell BUFx4_ASAP7_75t_R
set core [$block getCoreArea]
set inset [expr {$dbu}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads [expr {[llength [$net getBTerms]] - 1}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  set port [get_ports [$bterm getName]]
  insert_buffer -buffer_cell $buffer_cell -load_pins $port \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  incr port_buffers
}
# An input port that reaches logic other than buffers (scan inputs that the stitch tied to a chain's first flop)
# gets a buffer for all its loads. Clock inputs are left to the tree.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set logic 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      incr clock
    } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0 || $clock > 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  incr port_buffers
}
puts "ECO port buffers: $port_buffers"
report_step port_buffers $start

# SLEW AND CAPACITANCE
set start [clock seconds]
repair_design -slew_margin 5 -cap_margin 5 -verbose

# With extracted parasitics the resizer has no wire estimate and leaves long nets alone (RSZ-0075). A net that
# still breaks the limit gets a buffer halfway from its driver to the centre of its loads.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets [dict create]
foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $slew_report] {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set slew_nets [get_full_name $net] $net
}
set slew_buffers 0
dict for {name net} $slew_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver {}
  set loads {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  if {$driver eq {} || $loads eq {}} {
    continue
  }
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  set x [expr {([lindex $driver 0] + $x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {([lindex $driver 1] + $y / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] -buffer_name eco_slew_buffer_$slew_buffers \
    -net_name eco_slew_net_$slew_buffers
  incr slew_buffers
}
puts "ECO slew buffers: $slew_buffers"
report_check_types -max_slew -violators
report_step repair_design $start

# TIMING
# Each level names its repairs in its config.mk: ECO_SETUP is rsz (the resizer, bounded by passes) or vt (cells on
# failing paths to their SLVT twins, flow/common/setup.tcl) or size_vt (drive strength first, then the twins, which
# moves resized cells in legalization); ECO_HOLD is rsz or chains (delay chains at the failing
# register inputs, flow/common/hold.tcl). The top uses its own for both, since the resizer's did not end there.
source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/hold.tcl
set eco_setup [expr {[info exists ::env(ECO_SETUP)] ? $::env(ECO_SETUP) : "rsz"}]
set eco_hold [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : "rsz"}]

set start [clock seconds]
switch $eco_setup {
  rsz {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 20 -verbose
  }
  vt {
    setup_vt_swap 8 2000 0.27
  }
  size_vt {
    setup_size_up 4 2000 60 extracted
    setup_vt_swap 8 2000 0.27
  }
  default {
    error "ECO_SETUP: $eco_setup is none of rsz, vt and size_vt"
  }
}
report_step repair_setup $start

set start [clock seconds]
switch $eco_hold {
  rsz {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -max_passes 20 -verbose
  }
  chains {
    hold_chains $::env(HOLD_SLACK_MARGIN) 10 $::env(ECO_HOLD_CELL) 4 10
  }
  default {
    error "ECO_HOLD: $eco_hold is neither rsz nor chains"
  }
}
report_step repair_hold $start
report_slack "after repair"

# LEGALIZATION
# Cells that the ECO left alone are locked, so that only new and resized cells move.
set start [clock seconds]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_step legalize $start

# TOUCHED NETS
# A net is rerouted when its pins changed or one of its cells is new, resized or moved.
set start [clock seconds]
set touched [dict create]
set resized 0
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } else {
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name net} $touched {
  destroy_wire $net
}
puts "ECO cells: $added added, $resized resized, $moved moved"
puts "ECO nets rerouted: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
report_step global_route $start

# The routed database with the ECO's cells and guides; flow/common/eco_route.tcl routes it.
write_db $::env(RESULTS_DIR)/eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_grt.sdc
