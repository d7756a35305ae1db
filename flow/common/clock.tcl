# MACRO CLOCKS

# Take every macro clock pin off its net before the tree is built, so that the tree builder sees registers only.
# Returns the pins with their nets' names, for macro_clocks_attach.
proc macro_clocks_detach {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
      if {[get_property $lib_pin is_clock]} {
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "macro clocks: [llength $detached] pins detached"
  return $detached
}

# Nets of the tree below the root that reach register clock pins, through the buffers of the tree.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master_name]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock driver of a net and the net at its input, when that driver is a buffer of the tree.
proc clock_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return NULL
}

# Mean arrival at the register clock pins, slow corner.
proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Latest arrival at a macro's clock pins, slow corner.
proc macro_clock_arrival {iterms} {
  set arrival 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}

# Give each macro a clock buffer of its own, fed from the net above the register leaf nearest to its clock pins,
# so that it arrives with the registers. Hung on the leaf net itself, the macro's wire and pins came on top of the
# leaf buffer's delay: 35 to 180 ps late, which hold repair on the data pins could not cover.
proc macro_clocks_attach {detached buffer_master {tolerance 20.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set pins_of {}
  set root_of {}
  foreach entry $detached {
    lassign $entry iterm root_name
    dict lappend pins_of [[$iterm getInst] getName] $iterm
    dict set root_of [[$iterm getInst] getName] $root_name
  }

  set index 0
  set buffers {}
  dict for {name iterms} $pins_of {
    set root_net [$block findNet [dict get $root_of $name]]
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    # Nearest register on the ungated tree, and its leaf
    set best_leaf NULL
    set best_distance inf
    foreach net [clock_leaf_nets $root_net] {
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
          set best_leaf $net
          set best_distance $distance
        }
      }
    }
    set parent [clock_parent_net $best_leaf]
    if {$parent eq "NULL"} {
      set parent $best_leaf
    }

    # The buffer stands just outside the macro's keep-out, level with its clock pins: from the nearest register,
    # 52 um away, the routed wire to the pins had 200 ps of delay and 450 ps of slew.
    set box [[[lindex $iterms 0] getInst] getBBox]
    set keep_out [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set buffer_x [expr {[$box xMin] - $keep_out - [$master getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + $keep_out}]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend buffers [list $iterms $buffer]
    incr index
  }

  # A macro still late by more than the tolerance moves its buffer one level up the tree.
  estimate_parasitics -placement
  set target [register_clock_mean]
  for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach pair $buffers {
      lassign $pair iterms buffer
      set arrival [macro_clock_arrival $iterms]
      if {$arrival - $target > $tolerance} {
        set input [$buffer findITerm A]
        set up [clock_parent_net [$input getNet]]
        if {$up ne "NULL"} {
          $input disconnect
          $input connect $up
          incr moved
        }
      }
    }
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }

  foreach pair $buffers {
    lassign $pair iterms buffer
    puts [format "macro clocks: %s on %s from %s, %.1f ps against the registers' mean %.1f" \
      [[[lindex $iterms 0] getInst] getName] [$buffer getName] [[[$buffer findITerm A] getNet] getName] \
      [macro_clock_arrival $iterms] $target]
  }
}

# A chain of clock buffers from a net to a point, one at least every spacing, along x first and then y.
proc clock_chain {name root from to spacing master} {
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set net $root
  set heads {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - abs($x1 - $x0))}]
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_trunk_${name}_$index"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$index == 0} {
      lappend heads [$buffer findITerm A]
    }
    set net [odb::dbNet_create $block "clknet_trunk_${name}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  return [list $net [lindex $heads 0]]
}

# Registers that the tree reaches far later than the rest. A leaf whose registers are late as a whole moves up one
# level, kept only where that brings them nearer the mean. A register late on an otherwise timely leaf (the clamp
# registers, placed at the partitions' pins away from every other register, came 100 to 270 ps after the mean) gets a
# chain of buffers of its own from the net above the nearest timely register's leaf, moved up while still late.
proc leaf_arrivals {net} {
  set arrivals {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend arrivals [list $sink [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
    }
  }
  return $arrivals
}

proc late_registers_rebranch {root buffer_master threshold spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set mean [register_clock_mean]

  # Late leaves, all moved at once and measured together: one at a time took 13 s a leaf
  set leaves [clock_leaf_nets $root]
  set candidates {}
  foreach net $leaves {
    set arrivals [lmap entry [leaf_arrivals $net] { lindex $entry 1 }]
    if {[llength $arrivals] < 3} {
      continue
    }
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    if {$median - $mean <= $threshold} {
      continue
    }
    set parent [clock_parent_net $net]
    set up [expr {$parent eq "NULL" ? "NULL" : [clock_parent_net $parent]}]
    if {$up eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    $input disconnect
    $input connect $up
    lappend candidates [list $net $input $parent $median]
  }
  estimate_parasitics -placement
  set moved_leaves 0
  set reverted 0
  foreach candidate $candidates {
    lassign $candidate net input parent median
    set after [lmap entry [leaf_arrivals $net] { lindex $entry 1 }]
    set after_median [lindex [lsort -real $after] [expr {[llength $after] / 2}]]
    if {abs($after_median - $mean) < abs($median - $mean)} {
      incr moved_leaves
    } else {
      $input disconnect
      $input connect $parent
      incr reverted
    }
  }
  if {$reverted} {
    estimate_parasitics -placement
  }

  # Late registers on timely leaves
  set late {}
  set on_time {}
  foreach net $leaves {
    set entries [leaf_arrivals $net]
    set arrivals [lsort -real [lmap entry $entries { lindex $entry 1 }]]
    if {![llength $arrivals]} {
      continue
    }
    set timely_leaf [expr {[llength $arrivals] < 3 || [lindex $arrivals [expr {[llength $arrivals] / 2}]] - $mean <= $threshold}]
    foreach entry $entries {
      lassign $entry sink arrival
      if {$arrival > $mean + $threshold && $timely_leaf} {
        lappend late $sink
      } elseif {abs($arrival - $mean) < $threshold / 2.0} {
        lappend on_time [list $sink $net]
      }
    }
  }
  if {[llength $late] > 50} {
    error "clock: [llength $late] late registers on timely leaves, more than a chain each can serve"
  }
  set chains {}
  foreach sink $late {
    lassign [[$sink getInst] getLocation] x y
    set best_leaf NULL
    set best_distance inf
    foreach entry $on_time {
      lassign $entry other leaf
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best_leaf $leaf
        set best_distance $distance
        set from [list $other_x $other_y]
      }
    }
    if {$best_leaf eq "NULL"} {
      error "clock: no timely register for [[$sink getInst] getName]"
    }
    set parent [clock_parent_net $best_leaf]
    if {$parent eq "NULL"} {
      set parent $best_leaf
    }
    set name "late_[llength $chains]"
    lassign [clock_chain $name $parent $from [list $x $y] $spacing $master] end head
    $sink disconnect
    $sink connect $end
    lappend chains [list $sink $head]
  }
  estimate_parasitics -placement

  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach pair $chains {
      lassign $pair sink head
      set arrival [get_property [get_pins [[$sink getInst] getName]/CLK] arrival_max_rise]
      if {$arrival - $mean > $threshold / 2.0} {
        set up [clock_parent_net [$head getNet]]
        if {$up ne "NULL"} {
          $head disconnect
          $head connect $up
          incr moved
        }
      }
    }
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }

  foreach pair $chains {
    lassign $pair sink head
    puts [format "clock: %s on a chain from %s, %.1f ps against the registers' mean %.1f" \
      [[$sink getInst] getName] [[$head getNet] getName] \
      [get_property [get_pins [[$sink getInst] getName]/CLK] arrival_max_rise] $mean]
  }
  puts "clock: $moved_leaves of [llength $candidates] late leaves moved up, [llength $chains] late registers rebranched"
}

# STRIP REGISTERS
# Registers in the strips along the die's north and south edges (the copies of the clamp enables beside the PCS
# outputs) lie beyond a row of partitions. Chains that crossed a partition had their buffers legalized off the
# partition, and tile_signoff_1 clocked the copies 205 ps after the port registers' mean with 518 ps of slew. Each
# group of strip registers gets a trunk of its own instead: along the spine's middle to the nearest channel, down
# the channel and along the strip, then buffers at its head until it meets the registers' mean.
proc strip_register_trunks {source_net from master spacing pad_x pad_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
  set top [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]

  # Channels: the gaps between neighbouring partitions of one row
  set channels {}
  foreach row $rows {
    set right [lindex $row 2]
    foreach other $rows {
      if {[lindex $other 0] > $right && [lindex $other 1] == [lindex $row 1]} {
        set gap [expr {[lindex $other 0] - $right}]
        if {$gap < 30 * $dbu} {
          lappend channels [expr {($right + [lindex $other 0]) / 2}]
        }
      }
    }
  }
  set channels [lsort -integer -unique $channels]

  # Groups of strip registers, one per partition above or below them
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $bottom && $y <= $top} {
      continue
    }
    set key [expr {$y < $bottom ? "south" : "north"}]
    foreach row $rows {
      if {$x >= [lindex $row 0] && $x <= [lindex $row 2]} {
        append key _[lindex $row 0]
        break
      }
    }
    dict lappend groups $key [$inst findITerm CLK]
  }

  set mean [register_clock_mean]
  set trunks {}
  foreach key [lsort [dict keys $groups]] {
    set sinks [dict get $groups $key]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set channel [lindex $channels 0]
    foreach candidate $channels {
      if {abs($candidate - $x) < abs($channel - $x)} {
        set channel $candidate
      }
    }
    set name "strip_[llength $trunks]"
    lassign [clock_chain ${name}_down $source_net $from [list $channel $y] $spacing $master] end head
    lassign [clock_chain ${name}_along $end [list $channel $y] [list $x $y] $spacing $master] end along_head
    foreach sink $sinks {
      set old [$sink getNet]
      $sink disconnect
      $sink connect $end
      # A leaf buffer left without loads goes with its net.
      if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old
        }
      }
    }
    lappend trunks [list $name $head [lindex $sinks 0] [llength $sinks]]
  }
  estimate_parasitics -placement

  # Buffers at each trunk's head, beside its source, until its registers meet the mean
  for {set round 0} {$round < 30} {incr round} {
    set added 0
    foreach trunk $trunks {
      lassign $trunk name head sink
      set arrival [get_property [get_pins [[$sink getInst] getName]/CLK] arrival_max_rise]
      if {$arrival > $mean - 10.0} {
        continue
      }
      set buffer [odb::dbInst_create $block $master "clkbuf_trunk_${name}_pad_$round"]
      $buffer setLocation [expr {round($pad_x + $round * [$master getWidth])}] [expr {round($pad_y)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clknet_trunk_${name}_pad_$round"]
      $net setSigType CLOCK
      set head_net [$head getNet]
      $head disconnect
      [$buffer findITerm A] connect $head_net
      [$buffer findITerm Y] connect $net
      $head connect $net
      incr added
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
  foreach trunk $trunks {
    lassign $trunk name head sink count
    puts [format "clock: %s trunk to %d strip registers, %.1f ps against the registers' mean %.1f" $name $count \
      [get_property [get_pins [[$sink getInst] getName]/CLK] arrival_max_rise] $mean]
  }
}

# STRIP TRUNKS AT GLOBAL ROUTE
# The trunks run long on the upper layers, and global route's parasitics put tile_cts_8's strip registers 80 ps
# before the registers' mean that placement's estimate had met, while their worst setup path (from the power-good
# synchronizer through the sequencer to the copies along the strip) missed by 177.8 ps. With the route's
# parasitics, each trunk's head gets buffers while the worst setup slack into its registers is negative and more
# than one buffer below the worst slack out of them; no trunk goes past late_ps after the mean. A trunk that is
# late for its outputs is only reported. Run inside an incremental global route, which routes each change again.
proc strip_trunk_sinks {block k} {
  set last -1
  foreach net [$block getNets] {
    if {[regexp "^clknet_trunk_strip_${k}_along_(\[0-9\]+)\$" [$net getName] -> index] && $index > $last} {
      set last $index
      set end $net
    }
  }
  if {$last < 0} {
    return {}
  }
  set sinks {}
  foreach iterm [$end getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# The trunk's first cell: the outermost head buffer, or the trunk's own first buffer
proc strip_trunk_first {block k} {
  set first [$block findInst clkbuf_trunk_strip_${k}_down_0]
  while {1} {
    set driver NULL
    set input [$first findITerm A]
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_trunk_strip_${k}_*pad_* [$driver getName]]} {
      return $first
    }
    set first $driver
  }
}

proc strip_trunks_balance {master_name parasitics {late_ps 150.0} {rounds 10}} {
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "strip_trunks_balance: no cell $master_name"
  }
  set unit [expr {1e-12 / [sta::unit_scale time]}]
  set trunks {}
  for {set k 0} {[$block findInst clkbuf_trunk_strip_${k}_down_0] ne "NULL"} {incr k} {
    lappend trunks $k
  }
  if {![llength $trunks]} {
    error "strip_trunks_balance: no strip trunk in the design"
  }
  set added 0
  set late_out 0
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [register_clock_mean]
    set changed 0
    foreach k $trunks {
      set sinks [strip_trunk_sinks $block $k]
      if {![llength $sinks]} {
        error "strip_trunks_balance: trunk strip_$k has no registers"
      }
      set arrival 0.0
      set into inf
      set out inf
      foreach inst $sinks {
        set name [$inst getName]
        set arrival [expr {max($arrival, [get_property [get_pins $name/CLK] arrival_max_rise])}]
        set into [expr {min($into, [get_property [get_pins $name/D] slack_max] / $unit)}]
        set out [expr {min($out, [get_property [get_pins $name/QN] slack_max] / $unit)}]
      }
      set first [strip_trunk_first $block $k]
      set step 25.0
      if {$into < 0 && $into < $out - $step && $arrival < $mean + $late_ps} {
        # Through the resizer, so that the timer's parasitics and the incremental route follow the change
        # (buffers made in the database directly left the estimator inconsistent, EST-0104, on tile_cts_9)
        lassign [$first getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $master_name -load_pins [get_pins [$first getName]/A] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkbuf_trunk_strip_${k}_grt_pad_$added -net_name clknet_trunk_strip_${k}_grt_pad_$added
        [[[strip_trunk_first $block $k] findITerm Y] getNet] setSigType CLOCK
        incr added
        incr changed
      } elseif {$out < 0 && $out < $into - $step} {
        incr late_out
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -$parasitics
  }
  set mean [register_clock_mean]
  foreach k $trunks {
    set sinks [strip_trunk_sinks $block $k]
    set arrival 0.0
    set into inf
    set out inf
    foreach inst $sinks {
      set name [$inst getName]
      set arrival [expr {max($arrival, [get_property [get_pins $name/CLK] arrival_max_rise])}]
      set into [expr {min($into, [get_property [get_pins $name/D] slack_max] / $unit)}]
      set out [expr {min($out, [get_property [get_pins $name/QN] slack_max] / $unit)}]
    }
    puts [format "clock: strip_%d trunk at %.1f ps against the registers' mean %.1f, setup %.1f ps in, %.1f ps out" \
      $k $arrival $mean $into $out]
  }
  puts "clock: strip trunks, $added head buffers added; $late_out times a trunk's registers missed more on their\
    outputs than on their inputs, which this step does not mend"
}

# PORT REGISTERS
# The level above times a block's ports from the mean clock arrival at the registers that take its inputs or drive
# its outputs, and sign-off holds each of them within 5% of the period of that mean. port_route_10 missed it by
# 21 ps: 77 of 1,405 port registers, the latest the drain's acknowledged-cell output register 68.6 ps after the
# mean. The tree builder puts the registers without a clock gate on a tree of their own (clk_core_regs) behind a
# chain of delay buffers (delaynet_*), which it balances against the gated branches coarsely: on the partition's
# tree the ungated port registers (the PCS, crossbar and credit output registers) came 40 to 70 ps after the gated
# ones (367.6 to 454.8 ps, in two groups, at the tree stage of the rebuild). Moving late registers or leaves up a
# level instead loaded the upper nets and widened the spread (to 345 to 548 ps). So delay buffers are taken out of
# the chain, as many as bring the port registers nearest their mean, every other one from the register tree's end,
# so that no wire between two of them grows beyond twice the builder's spacing.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|scan_)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set names [dict create]
  # Instances through the timer: odb's names of bused registers carry escaped brackets, which findInst misses
  set pins {}
  foreach port $inputs {
    lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port $outputs {
    lappend pins {*}[get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      dict set names $inst 1
    }
  }
  return [dict keys $names]
}

proc port_registers_arrivals {insts} {
  set arrivals {}
  foreach inst $insts {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return $arrivals
}

proc port_registers_balance {regs_net_name threshold} {
  set block [ord::get_db_block]
  set regs_net [$block findNet $regs_net_name]
  if {$regs_net eq "NULL"} {
    error "port_registers_balance: no net $regs_net_name"
  }
  set insts [port_registers]
  if {[llength $insts] < 100} {
    error "port_registers_balance: only [llength $insts] port registers found"
  }
  # The delay chain above the register tree, nearest the register tree first
  set chain {}
  set net $regs_net
  while {1} {
    set parent [clock_parent_net $net]
    if {$parent eq "NULL" || ![string match delaynet_* [$parent getName]]} {
      break
    }
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend chain [list [$iterm getInst] $parent]
      }
    }
    set net $parent
  }
  if {[llength $chain] < 2} {
    error "port_registers_balance: [llength $chain] delay buffers above $regs_net_name, too few to trim"
  }
  set first [lindex $chain end 0]
  set last [lindex $chain 0 0]
  set step [expr {([get_property [get_pins [$last getName]/Y] arrival_max_rise] - \
    [get_property [get_pins [$first getName]/Y] arrival_max_rise]) / ([llength $chain] - 1)}]
  # Port registers below the register tree, and the number of buffers out that brings them nearest the mean
  set arrivals [port_registers_arrivals $insts]
  set below {}
  foreach inst $insts {
    set in 0
    for {set net [[$inst findITerm CLK] getNet]} {$net ne "NULL"} {set net [clock_parent_net $net]} {
      if {$net eq $regs_net} {
        set in 1
        break
      }
    }
    lappend below $in
  }
  set best_k 0
  set best_spread inf
  for {set k 0} {$k <= [llength $chain] / 2} {incr k} {
    set shifted [lmap arrival $arrivals in $below { expr {$arrival - $in * $k * $step} }]
    set mean [expr {[tcl::mathop::+ {*}$shifted] / [llength $shifted]}]
    set spread [tcl::mathfunc::max {*}[lmap a $shifted { expr {abs($a - $mean)} }]]
    if {$spread < $best_spread - 1.0} {
      set best_k $k
      set best_spread $spread
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock: %d port registers, %d of them on %s behind %d delay buffers of %.1f ps; from %.1f to %.1f\
    ps, mean %.1f; %d buffers out gives %.1f ps at most from the mean" [llength $insts] \
    [tcl::mathop::+ {*}$below] $regs_net_name [llength $chain] $step [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $mean $best_k $best_spread]
  # Every other buffer from the register tree's end: its output net's sinks move to its input net
  for {set i 0} {$i < $best_k} {incr i} {
    lassign [lindex $chain [expr {2 * $i}]] buffer output
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  set arrivals [port_registers_arrivals $insts]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set over [llength [lsearch -all -inline -not [lmap a $arrivals { expr {abs($a - $mean) > $threshold} }] 0]]
  puts [format "clock: port registers from %.1f to %.1f ps, mean %.1f, after %d delay buffers out; %d beyond %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $best_k $over $threshold]
}
