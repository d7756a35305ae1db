set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

if {[catch {
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER} && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}

# UTILIZATION
set area 0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set stage [expr {[string match 6_* [file tail $::env(CHECK_ODB)]] ? "final" : "place"}]
lassign $targets(utilization.$stage) low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% of a %.1f x %.1f um core, target %s to %s%% at %s" \
    $utilization [um [$core dx]] [um [$core dy]] $low $high $stage]

# KEEP-OUTS
set halo [expr {round($targets(halo) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside {}
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {[llength $inside] == 0}] \
    "keep-out of $targets(halo) um around [$macro getName] holds no cell [lrange $inside 0 3]"
}

# MACROS
foreach target $targets(macros) {
  lassign $target master_name count orientations
  set found [lmap macro $macros { expr {[[$macro getMaster] getName] eq $master_name ? $macro : [continue]} }]
  verdict [expr {[llength $found] == $count}] "$count of $master_name, found [llength $found]"
  foreach macro $found {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict [expr {[$macro getOrient] in $orientations && $inside && [$macro isFixed]}] \
      "[$macro getName] [$macro getOrient] at ([um [$box xMin]], [um [$box yMin]]), fixed inside the core"
  }
}

set east [lmap macro $macros { expr {[[$macro getMaster] getName] eq $targets(macros.east) ? $macro : [continue]} }]
set east_edge [tcl::mathfunc::max {*}[lmap macro $east { [$macro getBBox] xMax }]]
set rows [lsort -unique [lmap macro $east { [$macro getBBox] yMin }]]
verdict [expr {$east_edge == [$core xMax] && [llength $rows] == 1}] \
  "$targets(macros.east) side by side at the core's east edge"

set files [lmap macro $macros { expr {[[$macro getMaster] getName] eq $targets(macros.back_to_back) ? $macro : [continue]} }]
foreach macro $files {
  set box [$macro getBBox]
  set partner ""
  foreach other $files {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} {
      continue
    }
    if {[$macro getOrient] eq "R0" && [$other getOrient] eq "MY" && [$other_box xMin] == [$box xMax]} {
      set partner [$other getName]
    }
    if {[$macro getOrient] eq "MY" && [$other getOrient] eq "R0" && [$other_box xMax] == [$box xMin]} {
      set partner [$other getName]
    }
  }
  verdict [expr {$partner ne ""}] "[$macro getName] back to back with '$partner', pins facing out"
}

# PINS
set wrong {}
set unmatched {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach candidate $targets(pins) {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    lappend unmatched $name
    continue
  }
  lassign $rule pattern edge from to
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $edge {
    top {set ok [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x - [$die xMin]) / [$die dx]}]}
    bottom {set ok [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x - [$die xMin]) / [$die dx]}]}
    left {set ok [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y - [$die yMin]) / [$die dy]}]}
    right {set ok [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y - [$die yMin]) / [$die dy]}]}
  }
  if {!$ok || $along < $from || $along > $to} {
    lappend wrong "$name ($edge [format %.3f $along])"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
}
verdict [expr {[llength $unmatched] == 0}] "every signal port has a side, unmatched: [lrange $unmatched 0 5]"
verdict [expr {[llength $wrong] == 0}] "ports on their edges and stretches, [llength $wrong] wrong: [lrange $wrong 0 5]"
verdict [expr {[dict keys $layers] eq $targets(pins.layer)}] "signal pins on $targets(pins.layer), found [dict keys $layers]"

# SCAN
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin in {SI SE}} {
        lappend found [list $pin $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain_flops [lmap inst $cells { expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
verdict [expr {[llength $plain_flops] == 0}] "every register is a scan flop, plain: [lrange $plain_flops 0 3]"

set enabled {}
foreach item [scan_successors [[$block findBTerm $targets(scan.enable)] getNet]] {
  if {[lindex $item 0] eq "SE"} {
    dict set enabled [[lindex $item 1] getName] 1
  }
}
verdict [expr {[dict size $enabled] == [llength $scan_flops]}] \
  "$targets(scan.enable) reaches [dict size $enabled] of [llength $scan_flops] scan enables"

set chained {}
set lengths {}
set middles {}
for {set k 0} {$k < $targets(scan.chains)} {incr k} {
  set net [[$block findBTerm "$targets(scan.in)\[$k\]"] getNet]
  set length 0
  set xs {}
  set ending "no end"
  while {1} {
    set next [lmap item [scan_successors $net] { expr {[lindex $item 0] eq "SI" ? [lindex $item 1] : [continue]} }]
    set ports [lmap item [scan_successors $net] { expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [continue]} }]
    if {[llength $next] == 0} {
      set ending [expr {"$targets(scan.out)\[$k\]" in $ports ? "ok" : "ends at $ports"}]
      break
    }
    if {[llength $next] > 1} {
      set ending "forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} {
      set ending "loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $k
    lappend xs [lindex [$inst getLocation] 0]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  lappend middles [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  verdict [expr {$ending eq "ok" && $length > 0}] "chain $k: $length flops from $targets(scan.in)\[$k\], $ending"
}
verdict [expr {[dict size $chained] == [llength $scan_flops]}] \
  "chains hold [dict size $chained] of [llength $scan_flops] scan flops"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] "chains balanced, lengths $lengths"
verdict [expr {$middles eq [lsort -integer $middles]}] "chains laid west to east, middles at [lmap x $middles { format %.0f [um $x] }] um"

# ROUTING LAYERS
set top_level [[$tech findLayer $targets(top_layer)] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # next returns the opcode as a number; END_DECODE is the constant, not its name (compared with the name, the loop
  # never ended on a net with no wire above the top layer).
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {[llength $high] == 0}] "signal wires up to $targets(top_layer), above: [lrange $high 0 3]"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set supply_layers [$layer getRoutingLevel] [$layer getName]
      }
    }
  }
}
set top_supply [dict get $supply_layers [tcl::mathfunc::max {*}[dict keys $supply_layers]]]
verdict [expr {$top_supply eq $targets(supply_layer)}] "supply grid ends on $top_supply"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set supply_pins [$bterm getName] [[$shape getTechLayer] getName] 1
      }
    }
  }
}
foreach net {VDD VSS} {
  set on [expr {[dict exists $supply_pins $net] ? [dict keys [dict get $supply_pins $net]] : {}}]
  verdict [expr {$on eq $targets(supply_layer)}] "$net pins on $targets(supply_layer), found '$on'"
}
} message]} {
  puts "FAIL  the check stopped: $message"
  exit 1
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures items"
  exit 1
}
puts "check_floorplan: PASS"
