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
# ECO_TIMING = signoff times the repairs by sign-off's own constraints of the source database (the file
# timing/func/SS/effective.sdc beside the parasitics), so that they see the budgets that sign-off
# measures; flow (the default) by the flow's SDC of the source. That SDC names the reference pin of the port budgets
# that the flow chose at its own clock arrivals: on tile_eco_4's layout, sign-off's choice left 231 endpoints from
# up_tx_ready failing that the flow's did not. Either way the variant keeps the flow's SDC for its final report.
set eco_timing [expr {[env_var_exists_and_non_empty ECO_TIMING] ? $::env(ECO_TIMING) : "flow"}]
if {$eco_timing eq "signoff"} {
  set timing_sdc [file join [file dirname $::env(ECO_PARASITICS)] timing func SS effective.sdc]
  if {![file exists $timing_sdc]} {
    error "ECO timing: no sign-off constraints at $timing_sdc"
  }
  # Its times are in ns and its loads in fF (set_load 10 on each output, as the SDC gives them).
  set time_unit [sta::unit_scale time]
  if {abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
    error "ECO timing: capacitance unit [sta::unit_scale capacitance], not fF"
  }
  set_cmd_units -time ns
  read_sdc $timing_sdc
  set_cmd_units -time [expr {abs($time_unit / 1e-12 - 1) < 1e-6 ? "ps" : "ns"}]
  puts "ECO timing: sign-off's constraints $timing_sdc"
} elseif {$eco_timing ne "flow"} {
  error "ECO_TIMING: $eco_timing is neither flow nor signoff"
} else {
  read_sdc [file rootname $::env(ECO_DB)].sdc
}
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
# A route from scratch (ECO_ROUTE_FROM = global in flow/common/eco_route.tcl) throws the incremental guides away,
# and the incremental route took 34 minutes on the top (tile_eco_6), so it is left out there.
set eco_route_incremental [expr {![env_var_exists_and_non_empty ECO_ROUTE_FROM] || $::env(ECO_ROUTE_FROM) ne "global"}]
if {$eco_route_incremental} {
  global_route -start_incremental
}

# NET RULES FOR LONG NETS
# ECO_NET_RULE names the rule that long slew nets, slow clock nets and long nets on failing paths take:
#   wide      double width and spacing on every layer (the default, as ECO_WIDE_NETS = 1 had it);
#   m7_space  triple spacing on M7 only, the one layer free over a partition, width as is (so that the
#             rect-only rule that wide nets broke on M4 and M5, tile_eco_4, sees no new shape). Taken for the
#             five slew nets of tile_eco_4 on the belief that they crossed a partition on M7; they run on M3
#             beside it, and the rule changed nothing there (tile_eco_5);
#   space     triple spacing on M2 to M7, width as is. The five slew nets left on tile_eco_5 run 152 um on M3 in the
#             gap between a partition and the die's east or west edge, beside each other (net30014: 31 of 37 fF
#             coupling, 6.3 kohm), where m7_space gave them nothing;
#   none      no rule (ECO_WIDE_NETS = 0 means the same).
# A net with a rule of the tree (its root nets) keeps it; one with an earlier ECO's rule takes this one.
if {[env_var_exists_and_non_empty ECO_NET_RULE]} {
  set net_rule $::env(ECO_NET_RULE)
} elseif {[info exists ::env(ECO_WIDE_NETS)] && !$::env(ECO_WIDE_NETS)} {
  set net_rule none
} else {
  set net_rule wide
}
switch $net_rule {
  wide {
    set ndr_name eco_wide
    if {[$block findNonDefaultRule $ndr_name] eq "NULL"} {
      create_ndr -name $ndr_name -width {*2} -spacing {*2}
    }
  }
  m7_space {
    set ndr_name eco_m7_space
    if {[$block findNonDefaultRule $ndr_name] eq "NULL"} {
      create_ndr -name $ndr_name -spacing {M7 *3}
    }
  }
  space {
    set ndr_name eco_space
    if {[$block findNonDefaultRule $ndr_name] eq "NULL"} {
      create_ndr -name $ndr_name -spacing {M2:M7 *3}
    }
  }
  none {
    set ndr_name ""
  }
  default {
    error "ECO_NET_RULE: $net_rule is none of wide, m7_space, space and none"
  }
}
puts "ECO net rule: $net_rule"
set wide_nets {}
proc widen {name} {
  upvar ndr_name ndr_name wide_nets wide_nets block block
  if {$ndr_name eq ""} {
    return
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return
  }
  # A rule of an earlier ECO gives way; the tree's rules stay.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && (![string match eco_* [$rule getName]] || [$rule getName] eq $ndr_name)} {
    return
  }
  assign_ndr -ndr $ndr_name -net $name
  lappend wide_nets $name
}

# CLOCK CLEAN-UP
# A buffer that an earlier ECO's slew step put on a clock net is taken out again (the step now leaves clock nets
# alone), and a leaf of the register tree that clocks no register, only the tree's load-balancing inverter, is
# removed with that inverter: such leaves were left in the south strip when the strip registers moved onto their
# own trunks after the tree, and each drew a long branch across the core.
proc clock_cleanup {block} {
  set buffers 0
  set leaves 0
  foreach inst [$block getInsts] {
    if {![string match eco_slew_buffer_* [$inst getName]]} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [$in getSigType] ne "CLOCK"} {
      continue
    }
    # The side with fewer pins joins the other, whose name stays.
    if {[llength [$in getITerms]] > [llength [$out getITerms]]} {
      set keep $in
      set gone $out
    } else {
      set keep $out
      set gone $in
    }
    foreach iterm [$gone getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $keep
      }
    }
    if {[llength [$gone getBTerms]]} {
      error "clock_cleanup: [$gone getName] reaches a port"
    }
    puts "clock_cleanup: buffer [$inst getName] removed from [$keep getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone
    incr buffers
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set loads {}
    set registers 0
    foreach iterm [$out getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[string match clkload* [$load getName]]} {
        lappend loads $load
      } else {
        incr registers
      }
    }
    if {$registers > 0 || [llength [$out getBTerms]]} {
      continue
    }
    foreach load $loads {
      foreach iterm [$load getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ne $out} {
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $load
    }
    puts "clock_cleanup: leaf [$inst getName] with [llength $loads] load inverters removed"
    set in [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr leaves
    # A buffer that drove only the removed leaf goes too, and so on up the branch: left in, its output net has one
    # pin and the old global route's guides, which stopped the detailed route (DRT-0222 at wire14573/Y, tile_eco_7).
    while {$in ne "NULL" && [llength [$in getBTerms]] == 0 && [llength [$in getITerms]] == 1} {
      set driver [[lindex [$in getITerms] 0] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "clock_cleanup: [$in getName] is left with only [$driver getName]"
      }
      set next [$input getNet]
      puts "clock_cleanup: buffer [$driver getName] that drove only the leaf removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $in
      incr buffers
      set in $next
    }
  }
  puts "ECO clock clean-up: $buffers buffers, $leaves leaves"
}

if {![env_var_exists_and_non_empty ECO_CLOCK_CLEANUP] || $::env(ECO_CLOCK_CLEANUP)} {
  set start [clock seconds]
  clock_cleanup $block
  report_step clock_cleanup $start
}

# CLOCK SLEW
# Sign-off judges clock slew at the typical corner, which this session does not load, so the clock pins over
# ECO_CLOCK_SLEW_PS are read from sign-off's typical-corner timing of the source database. Each such net takes the
# double-width rule, and a clock buffer driving it the next stronger clock buffer.
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW_PS]} {
  set start [clock seconds]
  set timing [file join [file dirname $::env(ECO_PARASITICS)] timing func TT sta.tsv]
  set limit [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-3}]
  set stronger {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set file [open $timing]
  set clock_nets [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "register" || max([lindex $fields 6], [lindex $fields 7]) <= $limit} {
      continue
    }
    set pin [get_pins -quiet [lindex $fields 1]]
    if {$pin eq ""} {
      error "ECO clock slew: no pin [lindex $fields 1]"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set clock_nets [$net getName] $net
  }
  close $file
  set sized 0
  dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[dict exists $stronger $master]} {
          $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
          incr sized
        }
        puts "ECO clock slew: $name wide, driver [$driver getName] $master to [[$driver getMaster] getName]"
      }
    }
    widen $name
  }
  puts "ECO clock slew: [dict size $clock_nets] clock nets wide, $sized drivers sized up"
  report_step clock_slew $start
}

# PORT BUFFERS
# An output port on a net with other loads, or driven by a cell other than a buffer (the AND gates that gate the
# scan outputs with scan_en, which the scan stitch adds after placement's port buffers), gets a buffer of its own,
# placed beside its pin inside the core.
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
  set logic_driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    } elseif {[$iterm getIoType] eq "OUTPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic_driver 1
    }
  }
  if {$loads == 0 && !$logic_driver} {
    continue
  }
  if {$logic_driver} {
    puts "ECO port buffers: output [$bterm getName] is driven by logic"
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
  # The timer finds no net of a port object (STA-0100), so the net is named.
  set port_net [get_nets -quiet [$net getName]]
  if {$port_net eq ""} {
    error "ECO port buffers: no net [$net getName] of input [$bterm getName] in the timer"
  }
  puts "ECO port buffers: input [$bterm getName] reaches $logic logic pins"
  insert_buffer -buffer_cell $buffer_cell -net $port_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  incr port_buffers
}
puts "ECO port buffers: $port_buffers"
report_step port_buffers $start

# SLEW AND CAPACITANCE
# The resizer sees no wire on the nets that it splits, since their extraction is gone, and on the top it split
# cross-core nets behind two-drive buffers that then broke the limit again (tile_eco_3): ECO_REPAIR_DESIGN = 0
# leaves it out, and the step below mends each miss itself.
set start [clock seconds]
if {![env_var_exists_and_non_empty ECO_REPAIR_DESIGN] || $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 5 -cap_margin 5 -verbose
}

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
set slew_sized 0
set slew_wide 0
set slew_cell BUFx12f_ASAP7_75t_R
# ECO_SLEW_SPAN (um, 100 by default) and ECO_SLEW_CLOCK_NETS (0 by default) keep the step as it was when it made
# tile_eco_3 (a span of 1e9 and clock nets taken): 'make signoff' builds that layout again with them.
set slew_span [expr {[env_var_exists_and_non_empty ECO_SLEW_SPAN] ? double($::env(ECO_SLEW_SPAN)) : 100.0}]
set slew_clock_nets [expr {[env_var_exists_and_non_empty ECO_SLEW_CLOCK_NETS] && $::env(ECO_SLEW_CLOCK_NETS)}]
dict for {name net} $slew_nets {
  set db_net [sta::sta_to_db_net $net]
  # Clock nets are the tree's: a buffer here would delay part of it (tile_eco_3 put one on a branch of the
  # register tree).
  if {[$db_net getSigType] eq "CLOCK" && !$slew_clock_nets} {
    puts "ECO slew: clock net $name left to the tree"
    continue
  }
  set driver {}
  set driver_inst NULL
  set loads {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [list $x $y]
      set driver_inst [$iterm getInst]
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
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set span [expr {double(abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)) / $dbu}]
  # A net over slew_span um long crosses a partition on the top, where no buffer can stand halfway (the legalizer
  # put them back beside the driver). It takes a strong driver in place of a buffer of two or four drives (the
  # resizer's wire buffers) and the double-width rule, which halves its resistance. A shorter net gets a buffer
  # halfway to the centre of its loads.
  if {$span > $slew_span} {
    if {[regexp {^BUFx[234]_ASAP7_75t_(L|R|SL)$} [[$driver_inst getMaster] getName]]} {
      $driver_inst swapMaster [[ord::get_db] findMaster $slew_cell]
      incr slew_sized
    }
    widen [$db_net getName]
    incr slew_wide
    puts "ECO slew: $name ([format %.0f $span] um) wide, driver [$driver_inst getName] [[$driver_inst getMaster] getName]"
    continue
  }
  set x [expr {([lindex $driver 0] + $x) / 2.0 / $dbu}]
  set y [expr {([lindex $driver 1] + $y) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] -buffer_name eco_slew_buffer_$slew_buffers \
    -net_name eco_slew_net_$slew_buffers
  incr slew_buffers
}
puts "ECO slew buffers: $slew_buffers, long nets wide: $slew_wide, drivers sized up: $slew_sized"
report_check_types -max_slew -violators
report_step repair_design $start

# TIMING
# Each level names its repairs in its config.mk: ECO_SETUP is rsz (the resizer, bounded by passes) or vt (cells on
# failing paths to their SLVT twins, flow/common/setup.tcl) or size_vt (drive strength first, then the twins, which
# moves resized cells in legalization) or size_stage_vt (size_vt with slow stages of high fanout sized up too,
# setup_size_stages); ECO_HOLD is rsz or chains (delay chains at the failing
# register inputs, flow/common/hold.tcl). The top uses its own for both, since the resizer's did not end there.
source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(PROJECT_DIR)/flow/common/hold.tcl
set eco_setup [expr {[info exists ::env(ECO_SETUP)] ? $::env(ECO_SETUP) : "rsz"}]
set eco_hold [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : "rsz"}]

# Long nets on failing paths also take the double-width rule.
set start [clock seconds]
set setup_wide 0
set wide_names {}
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend wide_names [get_full_name [get_nets -of_objects $pin]]
  }
}
foreach name [lsort -unique $wide_names] {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > $slew_span} {
    widen $name
    incr setup_wide
  }
}
puts "ECO setup: $setup_wide long nets on failing paths wide"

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
  size_stage_vt {
    setup_size_up 4 2000 60 extracted
    setup_size_stages 3 2000 45 4
    setup_vt_swap 8 2000 0.27
  }
  default {
    error "ECO_SETUP: $eco_setup is none of rsz, vt, size_vt and size_stage_vt"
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
foreach name $wide_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  destroy_wire $net
}
puts "ECO cells: $added added, $resized resized, $moved moved"
puts "ECO nets rerouted: [dict size $touched]"

if {$eco_route_incremental} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  puts "ECO global route: left to the route from scratch (ECO_ROUTE_FROM = global)"
}
report_step global_route $start

# The routed database with the ECO's cells and guides; flow/common/eco_route.tcl routes it.
write_db $::env(RESULTS_DIR)/eco_grt.odb
if {$eco_timing eq "signoff"} {
  file copy -force [file rootname $::env(ECO_DB)].sdc $::env(RESULTS_DIR)/eco_grt.sdc
} else {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_grt.sdc
}
