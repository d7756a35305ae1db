# SETUP BY THRESHOLD SWAP
# Setup repair that moves no cell: cells on failing paths take their SLVT twin, which has the same footprint and
# pins, so a routed block needs no new wire. Registers, clock gates and buffers keep theirs. The resizer's setup repair on the top ran at three iterations a minute
# and no limit of its own ended it. Each round reads the failing paths again; the SLVT share of all standard cells
# stays under max_share (the project's limit is 28%); the flow keeps SLVT buffers out.
#
# rounds: passes; paths: failing paths read a pass; max_share: the SLVT share not to pass (0.27 for 27%).
proc setup_vt_swap {rounds paths max_share} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
      break
    }
    # Instances first, since path objects go stale at the first swap
    set names {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          lappend names [get_full_name [$pin instance]]
        }
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      # Registers and clock gates keep their cells: their clock pins are the tree's, and their hold is set.
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master match stem vt] || [regexp {^(BUF|SDF|DFF|ICG|DHL|DLL)} $master]} {
        continue
      }
      if {double($slvt + 1) / $cells > $max_share} {
        break
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr slvt
      incr count
    }
    incr swapped $count
    puts [format "setup_vt_swap: round %d, %d failing paths read, %d cells to SLVT, SLVT %.1f%%" $round \
      [llength $ends] $count [expr {100.0 * $slvt / $cells}]]
    if {$count == 0} {
      break
    }
  }
  return $swapped
}
