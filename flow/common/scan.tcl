# SCAN

# Swap every DFFHQN for its SDFH twin (same drive and Vt), keeping name, place and nets, with SE on the scan enable.
proc scan_swap_flops {scan_en} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  if {$count == 0} {
    error "no flop to swap for scan"
  }
  puts "scan: $count flops swapped"
  return $count
}

# Chain the scan flops by location: the core is cut into strips of equal flop count from west to east, and each
# chain runs up the west half of its strip and down the east half, so it starts and ends near the south edge.
# A scan_out of the form INST/PIN ends chain k on that instance's input PIN[k], which is taken off its net first.
# With scan_in equal to scan_out, chain k starts from the net that drives output port scan_out[k] (a level below's
# chain) through a buffer scan_entry_k, and its last flop then drives the port. With out_gate (an input port) the
# port is driven through an AND gate with that port, so that it stays at 0 outside shift.
proc scan_stitch {chains scan_in scan_out {not_last {}} {out_gate {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }

  for {set k 0} {$k < $chains} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap flop [concat $up $down] { lindex $flop 2 }]
    set order [scan_order_end $order $not_last]

    set end_pin {}
    if {[string first / $scan_out] >= 0} {
      set end_inst [$block findInst [file dirname $scan_out]]
      if {$end_inst eq "NULL"} {
        error "scan: no instance [file dirname $scan_out]"
      }
      set end_pin [$end_inst findITerm "[file tail $scan_out]\[$k\]"]
      if {$end_pin eq "NULL"} {
        error "scan: no pin $scan_out\[$k\]"
      }
      $end_pin disconnect
    }

    set start [$block findBTerm "$scan_in\[$k\]"]
    if {$start eq "NULL"} {
      error "scan: no port $scan_in\[$k\]"
    }
    set net [$start getNet]
    if {$scan_in eq $scan_out} {
      if {$net eq "NULL"} {
        error "scan: nothing drives port $scan_out\[$k\]"
      }
      $start disconnect
      # The flow's port buffer stands at the scan_out pin on the die's edge, and the chain would run out to it and
      # back to its first flop (1.2 ns of wire on tile_cts_5), so it is taken out.
      set drivers [scan_net_drivers $net]
      if {[llength [$net getITerms]] == 1 && [llength $drivers] == 1} {
        set driver [lindex $drivers 0]
        if {[string first / [$driver getName]] < 0 && [string match BUF* [[$driver getMaster] getName]]} {
          set input_net [[$driver findITerm A] getNet]
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          set net $input_net
        }
      }
      # The net keeps the port's name unless renamed, and a netlist written from the database then joins it to the
      # port again (seen in the scan shift simulation of tile_cts_5's tree).
      $net rename "scan_entry_in_$k"
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      set entry [odb::dbInst_create $block $master "scan_entry_$k"]
      $entry setLocation {*}[[lindex $order 0] getLocation]
      $entry setPlacementStatus PLACED
      [$entry findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_entry_net_$k"]
      [$entry findITerm Y] connect $net
    }
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${k}_$index"]
        $output connect $net
      }
      incr index
    }
    if {$end_pin ne {}} {
      $end_pin connect $net
    } else {
      scan_drive_port $block "$scan_out\[$k\]" $net $out_gate
    }
    puts "scan: chain $k has [llength $order] flops, ends at [[lindex $order end] getName]"
  }
}

proc scan_net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

# Move to the end of the chain the last flop that no pattern names and whose output drives no port.
proc scan_order_end {order not_last} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      continue
    }
    set named 0
    foreach pattern $not_last {
      if {[string match $pattern [$inst getName]]} {
        set named 1
      }
    }
    if {!$named} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: no flop can end the chain"
}

# Take an output port off its tie cell and put it on the net.
proc scan_drive_port {block port net {gate {}}} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }

  # The flow buffers its ports before the chains exist, and a chain's last flop also drives logic, so the port gets
  # a buffer or a gate of its own beside its pin.
  if {$gate eq {}} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_[regsub -all {[^A-Za-z0-9]+} $port _]"]
  } else {
    set enable [$block findBTerm $gate]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      error "scan: no connected port $gate"
    }
    set master [[ord::get_db] findMaster AND2x4_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_port_gate_[regsub -all {[^A-Za-z0-9]+} $port _]"]
    [$buffer findITerm B] connect [$enable getNet]
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_port_net_[regsub -all {[^A-Za-z0-9]+} $port _]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
}

# REORDER BY CLOCK ARRIVAL
# Stitched by location before the tree exists, a chain meets the tree's skew at random: on the partition's first
# tree, 3,520 of 6,340 shift links needed hold buffers (1 to 7 each), their capture clock 33 ps (median) after the
# launch clock at the fast corner. Once the tree is built, each chain keeps its flops, its first and its last, and
# visits the others in bands of clock arrival from the latest to the earliest, each band by location up or down
# the chain's strip. A shift link then runs from a later clock to an earlier one, or within one band.

# Next scan flop after a flop's output (or after a net), through buffers; NULL at the chain's end.
proc scan_next_flop {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master_name] || [string match HB* $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return NULL
}

# Flops of chain k in shift order, from the scan input port, or from the entry buffer where the chain starts
# inside (scan_in "scan_entry", as scan_stitch names it).
proc scan_chain_flops {scan_in k} {
  set block [ord::get_db_block]
  if {$scan_in eq "scan_entry"} {
    set entry [$block findInst "scan_entry_$k"]
    if {$entry eq "NULL"} {
      error "scan: no entry buffer scan_entry_$k"
    }
    set start [[$entry findITerm Y] getNet]
  } else {
    set bterm [$block findBTerm "$scan_in\[$k\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port $scan_in\[$k\]"
    }
    set start [$bterm getNet]
  }
  set flops {}
  set inst [scan_next_flop $start]
  while {$inst ne "NULL"} {
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "scan: chain $k does not end"
    }
    set inst [scan_next_flop [[$inst findITerm QN] getNet]]
  }
  return $flops
}

# Buffers left without a load, and their nets, are taken out.
proc scan_remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
        continue
      }
      if {[string match *clk* [$inst getName]] || [string match *delaybuf* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc scan_reorder_by_arrival {chains scan_in {band 8.0}} {
  set total_links 0
  for {set k 0} {$k < $chains} {incr k} {
    set flops [scan_chain_flops $scan_in $k]
    set count [llength $flops]
    if {$count < 3} {
      continue
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set middle {}
    foreach inst [lrange $flops 1 end-1] {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      lassign [$inst getLocation] x y
      lappend middle [list [expr {int(floor($arrival / $band))}] $y $inst]
    }
    # Latest band first; within a band, up or down by location, turning at each band.
    set order [list $first]
    set upward 1
    foreach band_index [lsort -integer -decreasing -unique [lmap entry $middle { lindex $entry 0 }]] {
      set members [lsearch -all -inline -index 0 -integer $middle $band_index]
      set members [lsort -integer -index 1 {*}[expr {$upward ? {} : {-decreasing}}] $members]
      lappend order {*}[lmap entry $members { lindex $entry 2 }]
      set upward [expr {!$upward}]
    }
    lappend order $last
    if {[llength $order] != $count} {
      error "scan: chain $k reordered to [llength $order] flops from $count"
    }
    for {set index 1} {$index < $count} {incr index} {
      set inst [lindex $order $index]
      set launch_net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $launch_net
    }
    incr total_links [expr {$count - 1}]
    puts "scan: chain $k reordered by clock arrival, [llength $order] flops"
  }
  puts "scan: $total_links links restitched, [scan_remove_dead_buffers] dead buffers removed"
}
