proc problem {text} {
  puts "flat_timing: problem: $text"
  incr ::problems
}

proc stop {text} {
  problem $text
  exit 1
}

proc progress {step} {
  puts "flat_timing: $step at [expr {[clock seconds] - $::started}] s"
}

set started [clock seconds]
set problems 0
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TYPICAL_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEFS) \
                $::env(FLAT_SDC)] {
  if {![file readable $path] || [file size $path] == 0} { stop "missing or empty: $path" }
}

# LIBERTY
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TYPICAL_LIBS)] {
  if {[catch {read_liberty $path} message]} { stop "cannot read $path: $message" }
}
set typical_cells {}
foreach library [get_libs *] {
  if {[get_property $library filename] in $::env(FLAT_TYPICAL_LIBS)} {
    lappend typical_cells {*}[get_lib_cells [get_name $library]/*]
  }
}

progress "liberty read"

# NETLISTS
foreach path $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $path} message]} { stop "cannot read $path: $message" }
}
if {[catch {link_design $::env(FLAT_DESIGN)} message] || !$message} { stop "$::env(FLAT_DESIGN) does not link" }
progress "netlists read"

# Physical cells (taps, fill) have no Liberty view and no connections; any other black box is a missing module or cell.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]]} { lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])" }
}
if {[llength $unlinked]} { problem "[llength $unlinked] instances without a model, first [lindex $unlinked 0]" }
foreach name $::env(FLAT_INSTANCES) {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    problem "instance $name is not in the netlist"
  } elseif {![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne $::env(FLAT_PART_MODULE)} {
    problem "instance $name is not linked to the netlist of $::env(FLAT_PART_MODULE)"
  }
}
if {$::problems} { exit 1 }

progress "instances checked"

# PARASITICS
set spefs $::env(FLAT_SPEFS)
if {[catch {read_spef [lindex $spefs 0]} message]} { stop "cannot read [lindex $spefs 0]: $message" }
foreach name $::env(FLAT_INSTANCES) {
  if {[catch {read_spef -path $name [lindex $spefs 1]} message]} { stop "cannot read [lindex $spefs 1] at $name: $message" }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "unparsed annotation report: $annotation"
}
# A driver whose net has no load, such as an unread input, has no wire to annotate.
proc net_loads {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
}
if {$unannotated || $partial} {
  set loaded {}
  set listing 0
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[string match {Found *} $line]} {
      set listing 0
    } elseif {$listing && $line ne "" && [net_loads $line] != 0} {
      lappend loaded $line
    }
  }
  if {[llength $loaded] || $partial} {
    problem "[llength $loaded] loaded nets unannotated and $partial partly annotated by the SPEF, such as [join [lrange $loaded 0 4] {, }]"
  }
}

progress "parasitics read"

# CONSTRAINTS
# The macros have a typical view only, so their delays take 10% each way, as in the partition's constraints. Set
# first, these cell derates stand over the SDC's global ones and cost no second delay calculation.
if {[llength $typical_cells]} {
  set_timing_derate -early 0.90 -cell_delay $typical_cells
  set_timing_derate -late 1.10 -cell_delay $typical_cells
}

# The SDC places its port budgets at the mean arrival of the built tree.
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} { stop "cannot read $::env(FLAT_SDC): $message" }
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

progress "constraints read"

# SLACK
set figures {}
foreach {name side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e-3} {
    stop "no $name slack found ($worst)"
  }
  append figures [format " %s_wns_ps=%.1f %s_tns_ps=%.1f" $name [sta::time_sta_ui $worst] $name [sta::time_sta_ui $total]]
}
puts "flat_timing: $::env(FLAT_MODE) $::env(FLAT_CORNER)$figures"
# The worst endpoints of each side, where they miss, so that a miss can be found again without a session of its own
# (a path's slack property is in the user's unit already)
foreach {name side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -slack_max 0] {
    puts [format "flat_timing: %s %s %s miss %.1f ps from %s to %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) $name \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

progress "slack found"

# CLOCK TREE
# Latest arrival of the active edge at every flop's clock pin. Skew is taken between these same late arrivals, so
# the derate between early and late paths is not counted as skew.
if {$::env(FLAT_CLOCK)} {
  set active {}
  set latest {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [lindex [get_cells -of_objects $pin] 0]
    set cell [get_property $inst liberty_cell]
    if {$cell in $typical_cells} continue
    set master [get_property $inst ref_name]
    if {![dict exists $active $master]} {
      dict set active $master rise
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} { dict set active $master [[lindex [$edge timing_arcs] 0] from_edge_name] }
      }
      $edges finish
    }
    set edge [dict get $active $master]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_$edge]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend latest [expr {$arrival - [sta::time_sta_ui [[lindex $clocks 0] time $edge]]}]
  }
  if {[llength $unclocked]} {
    problem "[llength $unclocked] flops without one clock, first [lindex $unclocked 0]"
  }
  if {![llength $latest]} { stop "no clocked flop found" }
  set insertion [tcl::mathfunc::max {*}$latest]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latest]}]
  puts "flat_timing: clock measured at [llength $latest] flops"
  puts [format "flat_timing: clock insertion_max_ps=%.1f skew_ps=%.1f" $insertion $skew]
}

progress "done"
exit [expr {$::problems > 0}]
