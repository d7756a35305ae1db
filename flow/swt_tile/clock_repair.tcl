source [file join [file dirname [info script]] setup.tcl]
set_wire_rc -clock -layer M5

# BUFx16f every 90 um reached the farthest partition 45 ps sooner than BUFx12 every 60 um.
if {![info exists ::tile_trunk_master]} {
  set ::tile_trunk_master BUFx16f_ASAP7_75t_L
  set ::tile_trunk_spacing 90.0
}

# Saved ahead of the own clock structure, so that it can be tried again on the same tree
write_db $::env(RESULTS_DIR)/4_1_cts_raw.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::tile_trunk_master]
set delay_master $trunk_master
set clock_port [$block findBTerm clk_core]
set root [$clock_port getNet]
set port_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set port_y [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2}]
set core [$block getCoreArea]
set port_x [expr {max($port_x, [$core xMin])}]

# PARTITION TRUNKS
# From the clock pin east along the spine's middle and then up or down to each partition's clock pin, or its
# clock gate, with a buffer at least every trunk spacing.
set spacing [expr {round($::tile_trunk_spacing * $dbu)}]
set heads {}
set partition_pins {}
foreach entry $::partition_clock_targets {
  lassign $entry name target net_name
  lassign [$target getAvgXY] found x y
  lassign [clock_chain $name $root [list $port_x $port_y] [list $x $y] $spacing $trunk_master] end head
  $target connect $end
  lappend heads $head
  lappend partition_pins [get_pins $name/clk_core]
}
estimate_parasitics -placement

# EQUAL PARTITION PINS
# The trunks' lengths differ by the width of two partitions (pins from 149 to 463 ps at the slow corner), so the
# nearer partitions' flops were clocked up to 314 ps before the farther ones'. Each trunk gets buffers of its own
# kind at its head, beside the clock pin, until its partition pin meets the latest.
proc partition_pin_arrivals {pins} {
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}
set latest [tcl::mathfunc::max {*}[partition_pin_arrivals $partition_pins]]
set padding 0
for {set round 0} {$round < 40} {incr round} {
  set added 0
  foreach pin $partition_pins head $heads entry $::partition_clock_targets {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest - 8.0} {
      continue
    }
    set name [lindex $entry 0]
    set buffer [odb::dbInst_create $block $trunk_master "clkbuf_trunk_${name}_pad_$round"]
    $buffer setLocation [expr {$port_x + $round * [$trunk_master getWidth]}] $port_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_trunk_${name}_pad_$round"]
    $net setSigType CLOCK
    set head_net [$head getNet]
    $head disconnect
    [$buffer findITerm A] connect $head_net
    [$buffer findITerm Y] connect $net
    $head connect $net
    incr padding
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts [format "clock: partition pins from %.1f to %.1f ps after %d padding buffers" \
  [tcl::mathfunc::min {*}[partition_pin_arrivals $partition_pins]] \
  [tcl::mathfunc::max {*}[partition_pin_arrivals $partition_pins]] $padding]

# REGISTER DELAY
# The top's registers are balanced against the partitions' registers: the mean arrival at the partition pins plus
# the views' clock tree path. Delay buffers go between the clock pin and the registers' tree until they match.
# They are of the trunks' kind: delay stages of BUFx2 took 281 ps at the slow corner and 140 at the fast one, the
# trunks about 1.6 times as much, and the top's registers came 177 ps late at the fast corner.
set view [open $::env(PORT_LIB_SLOW)]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view] -> inside
close $view
proc partition_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set target [expr {[partition_arrival $partition_pins] + $inside}]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![string match clkbuf_trunk_* [[$iterm getInst] getName]]} {
    lappend loads $iterm
  }
}
proc register_delay_stage {root_name loads index master x y} {
  set block [ord::get_db_block]
  set net [$block findNet $root_name]
  set buffer [odb::dbInst_create $block $master "clkbuf_register_delay_$index"]
  $buffer setLocation [expr {$x + $index * [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block "clknet_register_delay_$index"]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $next
  }
  return [$next getName]
}

# Measured after every stage: the first stage, into the whole tree, added less than the later ones, and stages
# counted from it overshot the target by 119 ps.
set mean [register_clock_mean]
set stages 0
set step 20.0
while {$stages < 60 && $mean < $target - $step / 2} {
  set net_name [register_delay_stage [expr {$stages ? $net_name : [$root getName]}] $loads $stages $delay_master \
    $port_x $port_y]
  incr stages
  estimate_parasitics -placement
  set before $mean
  set mean [register_clock_mean]
  set step [expr {max(5.0, $mean - $before)}]
}
puts [format "clock: partition pins at %.1f ps, their registers at %.1f, the top's registers at %.1f after %d delay stages" \
  [partition_arrival $partition_pins] $target $mean $stages]

# STRIP REGISTERS
set register_source [expr {$stages ? [$block findNet $net_name] : $root}]
strip_register_trunks $register_source [list $port_x $port_y] $trunk_master $spacing $port_x $port_y

# LATE REGISTERS
late_registers_rebranch $root BUFx12_ASAP7_75t_L 40.0 [expr {round(60.0 * $dbu)}]

# Saved ahead of repair, for the analysis of the built tree
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair, in a file of its own so that 'make tile-cts-repair' can run it again from the saved tree
source [file join [file dirname [info script]] clock_repair_timing.tcl]
