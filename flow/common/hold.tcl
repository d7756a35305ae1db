# HOLD CHAINS
# Hold repair by delay chains at the failing register inputs. The resizer's own hold repair stalls on the top: at
# a register fed straight from a partition's output (u_alloc/xbo_credit_inc_q[7], -71 ps) it adds a buffer an
# iteration without changing the slack, and none of its limits ends it. Here each register input whose hold slack
# is under the margin gets a chain of delay cells of its own, in front of that pin alone, as long as the setup
# slack at the pin leaves room for it. A few rounds, each measured again; the count of rounds bounds the run.
#
# margin_ps: hold slack to reach; setup_keep_ps: setup slack that a chain must leave at the pin;
# cell: the delay cell; rounds: passes over the failing pins; max_cells: cells a pin may get in all;
# gain_ps: with global-route parasitics, each insertion routes again and a round took over 20 minutes on the top,
# so a gain per cell given here sets every chain's length from the slacks read once, and the cells go in under
# placement parasitics (one round).
proc hold_chains {margin_ps setup_keep_ps cell rounds max_cells {gain_ps 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "hold_chains: no cell $cell"
  }
  set dbu [$block getDbUnitsPerMicron]
  # Slacks come in the timer's user unit; the limits are in ps.
  set unit [expr {1e-12 / [sta::unit_scale time]}]
  set margin [expr {$margin_ps * $unit}]
  set setup_keep [expr {$setup_keep_ps * $unit}]
  set counts [dict create]
  set added 0
  set skipped_setup 0
  set skipped_other 0
  set moved_upstream 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    # Path objects go stale at the first edit or timing query, so the pins and their slacks are read first.
    set failing {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        incr skipped_other
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      # Register data and scan inputs, and a partition's inputs, whose hold the partition's view states; output
      # ports are left to their budgets.
      if {![[$inst getMaster] isBlock] && ![string match SDF* [[$inst getMaster] getName]]} {
        incr skipped_other
        continue
      }
      # Chains go beside the pin: a partition's origin is its corner, not its pin.
      lassign [$inst getLocation] x y
      if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm [file tail [get_full_name $pin]]]
        if {$iterm eq "NULL"} {
          error "hold_chains: no pin [get_full_name $pin] in the database"
        }
        lassign [$iterm getAvgXY] found x y
      }
      # Inputs of the path's combinational cells, nearest the endpoint first: where the endpoint has no setup room
      # (a mux whose short input is the hold path and whose long one the setup path), the chain goes in front of
      # the first of them that has room, and delays the short path alone.
      set upstream {}
      foreach point [lreverse [get_property $path points]] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "input" || [get_full_name $point_pin] eq [get_full_name $pin]} {
          continue
        }
        set point_inst [sta::sta_to_db_inst [$point_pin instance]]
        if {$point_inst eq "NULL"} {
          continue
        }
        set point_master [[$point_inst getMaster] getName]
        if {[[$point_inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $point_master]} {
          break
        }
        lappend upstream [list [get_full_name $point_pin] $point_inst]
      }
      lappend failing [list [get_full_name $pin] $inst [get_property $path slack] $x $y $upstream]
    }
    # A pin's setup slack is read only after the paths, since reading it also drops them.
    set failing [lmap entry $failing {
      set upstream [lmap candidate [lindex $entry 5] {
        concat $candidate [get_property [get_pins [lindex $candidate 0]] slack_max]
      }]
      list {*}[lrange $entry 0 4] [get_property [get_pins [lindex $entry 0]] slack_max] $upstream
    }]
    if {$gain_ps > 0} {
      estimate_parasitics -placement
    }
    set inserted 0
    set chained [dict create]
    foreach entry $failing {
      lassign $entry name inst hold x y setup upstream
      set have [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
      # The first cell of a pin is measured; later rounds use what the pin's chain gave so far.
      set count 1
      if {$gain_ps > 0} {
        set count [expr {max(1, int(ceil(($margin - $hold) / ($gain_ps * $unit))))}]
      } elseif {$have > 0 && [dict exists $counts $name,gain]} {
        set gain [dict get $counts $name,gain]
        if {$gain > 1.0 * $unit} {
          set count [expr {int(ceil(($margin - $hold) / $gain))}]
        }
      } elseif {$round > 1} {
        set count 2
      }
      set count [expr {min($count, $max_cells - $have)}]
      if {$count <= 0} {
        incr skipped_other
        continue
      }
      # A cell's delay at the slow corner is taken as 1.7 times what it gave at the fast one, and as 30 ps before
      # it was measured.
      set per_cell 0
      if {$gain_ps > 0} {
        set per_cell [expr {$gain_ps * $unit}]
      } elseif {$have > 0 && [dict exists $counts $name,gain]} {
        set per_cell [dict get $counts $name,gain]
      }
      set room [expr {$setup_keep + ($per_cell > 0 ? $count * $per_cell * 1.7 : 30.0 * $unit * $count)}]
      if {$setup < $room} {
        set moved 0
        foreach candidate $upstream {
          lassign $candidate candidate_name candidate_inst candidate_setup
          if {$candidate_setup >= $room && ![dict exists $chained $candidate_name]} {
            set name $candidate_name
            set have [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
            lassign [$candidate_inst getLocation] x y
            set moved 1
            incr moved_upstream
            break
          }
        }
        if {!$moved} {
          incr skipped_setup
          continue
        }
      }
      if {[dict exists $chained $name]} {
        continue
      }
      dict set chained $name 1
      for {set index 0} {$index < $count} {incr index} {
        set id [expr {$added + 1}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name hold_chain_$id -net_name hold_chain_net_$id
        incr added
        incr inserted
      }
      dict set counts $name [expr {$have + $count}]
      if {$have == 0} {
        dict set counts $name,hold $hold
      }
    }
    if {$gain_ps > 0} {
      puts [format "hold_chains: %d pins under %s ps, %d cells added at %s ps a cell" \
        [llength $paths] $margin_ps $inserted $gain_ps]
      break
    }
    # Measure what each pin's chain gave in all, for the next round
    foreach key [dict keys $counts] {
      if {[string match *,* $key]} {
        continue
      }
      set after [get_property [get_pins $key] slack_min]
      set before [dict get $counts $key,hold]
      dict set counts $key,gain [expr {($after - $before) / max(1, [dict get $counts $key])}]
    }
    set gains [lmap key [dict keys $counts *,gain] { dict get $counts $key }]
    set mean_gain [expr {[llength $gains] ? [tcl::mathop::+ {*}$gains] / [llength $gains] / $unit : 0}]
    puts [format "hold_chains: round %d, %d pins under %s ps, %d cells added, %.1f ps a cell on average" \
      $round [llength $paths] $margin_ps $inserted $mean_gain]
  }
  puts "hold_chains: $added cells on [llength [lsearch -all -inline -not [dict keys $counts] *,*]] pins,\
    $moved_upstream of them ahead of the endpoint on the hold path, $skipped_setup pins skipped for setup,\
    $skipped_other ports, other cells' pins or full chains skipped"
  return $added
}

# HOLD BY THRESHOLD SWAP
# Hold repair that moves no cell and adds no wire, for a routed block: SLVT cells on failing hold paths take their
# LVT twin, which has the same footprint and pins. The capturing register keeps its cell, since its hold time is the
# requirement. A swap stands only while the worst setup slack through the cell's output stays at setup_keep_ps or
# more; otherwise it is undone. LVT cells are not moved to RVT: on port_route_11's database with sign-off's
# extraction, one LVT to RVT swap left the timer's worst setup slack at -693.7 ps, against 0.0 ps, until a later
# edit, and the undo did not restore it, so such a swap could not be judged in the session.
#
# margin_ps: hold slack to reach; setup_keep_ps: setup slack that a swap must leave; rounds: passes.
proc hold_vt_swap {margin_ps setup_keep_ps rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Slacks come in the timer's user unit; the limits are in ps.
  set unit [expr {1e-12 / [sta::unit_scale time]}]
  set margin [expr {$margin_ps * $unit}]
  set setup_keep [expr {$setup_keep_ps * $unit}]
  set swapped 0
  set undone 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    # Path objects go stale at the first swap, so the cells are read first.
    set names {}
    foreach path $paths {
      set end [get_property $path endpoint]
      set end_inst [expr {[$end is_top_level_port] ? "" : [get_full_name [$end instance]]}]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {$name ne $end_inst} {
          lappend names $name
        }
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] match stem] || [regexp {^(ICG|CKINV)} [$master getName]]
          || [string match clk* $name]} {
        continue
      }
      set twin [$db findMaster ${stem}L]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      set worst ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
          if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
      }
      if {$worst eq "" || $worst < $setup_keep} {
        $inst swapMaster $master
        incr undone
        continue
      }
      puts [format "hold_vt_swap: %s %s to %s, setup %.1f ps through it" $name [$master getName] [$twin getName] \
        [expr {$worst / $unit}]]
      incr count
    }
    incr swapped $count
    puts [format "hold_vt_swap: round %d, %d paths under %s ps, %d cells to LVT, worst hold %.1f ps" \
      $round [llength $paths] $margin_ps $count [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] / $unit}]]
    if {$count == 0} {
      break
    }
  }
  puts "hold_vt_swap: $swapped cells to LVT, $undone swaps undone for setup"
  return $swapped
}
