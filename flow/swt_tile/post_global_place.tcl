source [file join $::env(LEVEL_DIR) setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GUIDES
# They steer global placement only: the legalizer's fence mode ran for half an hour on them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLAMPS
# Each clamp goes beside the partition pin that it clamps, on the pin's side. The enable of a clamp register reaches
# clamps in the spine and in the south strip, and global placement pulled clamps of the spine up to 50 um down the
# channels, so that their buses crossed the spine's west cuts twice.
set moved 0
set clamps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![string match u_clamp/* [$cell getName]] || [[$cell getMaster] isBlock]} {
        continue
      }
      set height [[$cell getMaster] getHeight]
      set cell_y [expr {$y > $middle ? [$box yMax] + $height : [$box yMin] - 2 * $height}]
      $cell setLocation $x $cell_y
      dict set clamps [$cell getName] 1
      incr moved
    }
  }
}
puts "clamps beside their partition pins: $moved"

# CLAMP ENABLES
# Each copy of a port's close register, with its gate and any buffer before its clamps, goes to the middle of the
# clamps that it drives. Left where global placement put them, the enables' nets crossed a partition, where the
# router has no track.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set south {}
foreach name [insts_of_master swt_port] {
  set inst [$block findInst $name]
  if {[$inst getOrient] eq "MX"} {
    lappend south $inst
  }
}

set registers 0
set tree_cells 0
foreach register [$block getInsts] {
  if {![regexp {^u_clamp/gen_clamp\[[0-2]\]\.gen_copy\[[0-9]\]\.close_(pcs_)?q} [string map {\\ {}} [$register getName]]]} {
    continue
  }
  incr registers
  set tree {}
  set leaves {}
  set pending [list $register]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $tree [$cell getName]]} {
      continue
    }
    dict set tree [$cell getName] $cell
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set next [$load getInst]
        if {[dict exists $clamps [$next getName]]} {
          lappend leaves [$next getLocation]
        } elseif {[string match u_clamp/* [$next getName]] && ![string match SDF* [[$next getMaster] getName]]} {
          lappend pending $next
        }
      }
    }
  }
  if {![llength $leaves]} {
    error "clamp register [$register getName] drives no clamp"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 0 }]] / double([llength $leaves]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 1 }]] / double([llength $leaves]))}]
  dict for {name cell} $tree {
    $cell setLocation $x $y
    incr tree_cells
  }
}
if {$registers != 54} {
  error "expected 54 clamp close registers (three ports, nine copies, two sides), found $registers"
}
puts "clamp enable cells at the middle of their clamps: $tree_cells, $registers registers"

# test_mode reaches the PCS clamps below each partition through a buffer of its own below its middle, so that
# repair cannot cut its branch at a Steiner point over the partition. The close registers' copies stand among
# their clamps and need none.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach inst $south index {0 1 2} {
  set box [$inst getBBox]
  set enables {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![dict exists $clamps [$cell getName]] || [lindex [$cell getLocation] 1] > [$box yMin]} {
        continue
      }
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
          lappend enables $pin
        }
      }
    }
  }
  if {![llength $enables]} {
    error "no PCS clamp below [$inst getName]"
  }

  # Each enable input goes back through the buffers of its tree to its source: a close register or its gate, or
  # test_mode where synthesis merged the gate into the clamp (OA21). Only a source outside the clamp unit gets the
  # buffer; one buffer for every source tied the close input of ports 4 and 5 to test_mode in tile_cts_1 and
  # tile_cts_2.
  set pins_of {}
  foreach pin $enables {
    set root [$pin getNet]
    while 1 {
      set driver NULL
      foreach other [$root getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set root [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match u_clamp/* [$driver getName]]} {
      dict lappend pins_of [$root getName] $pin
    }
  }

  set source_index 0
  dict for {root_name pins} $pins_of {
    set suffix "${index}_$source_index"
    set buffer [odb::dbInst_create $block $buffer_master "u_clamp/pcs_enable_buffer_$suffix"]
    set branch [odb::dbNet_create $block "u_clamp/pcs_enable_$suffix"]
    [$buffer findITerm A] connect [$block findNet $root_name]
    [$buffer findITerm Y] connect $branch
    foreach pin $pins {
      $pin disconnect
      $pin connect $branch
    }
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 + $source_index * [$buffer_master getWidth]}] \
      [expr {[$box yMin] - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    puts "[$inst getName]: [llength $pins] PCS clamp inputs on [$branch getName], fed from $root_name"
    incr source_index
  }
}

# PORT BUFFERS
# Beside their pins: global placement left the uplink's port buffers east of the west guide.
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set cell [[lindex [$net getITerms] 0] getInst]
  if {[string first / [$cell getName]] >= 0 || ![string match BUF* [[$cell getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, round($core_x0 * $dbu)), round($core_x1 * $dbu) - [[$cell getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, round($core_y0 * $dbu)), round($core_y1 * $dbu) - [[$cell getMaster] getHeight])}]
  $cell setLocation $x $y
  incr buffers
}
puts "port buffers beside their pins: $buffers"

# SYNCHRONIZERS
# Beside their input pins: global placement pulled them toward their loads, up to 340 um from the pin, and the
# bound on the asynchronous inputs (0.9 ns with 330 ps outside) then missed by 94 ps.
set synchronizers 0
foreach {port unit} {rst_n u_reset_sync vddp_pgood u_pgood_sync} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {max(([$pin xMin] + [$pin xMax]) / 2, round($core_x0 * $dbu))}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach cell [$block getInsts] {
    if {[string match $unit/* [$cell getName]]} {
      $cell setLocation $x $y
      incr synchronizers
    }
  }
}
puts "synchronizer cells beside their pins: $synchronizers"

# SWITCHED CLOCK ENABLE
# The south partitions' clock gates stand beside their clock pins and are clocked about 550 ps before the top's
# registers, so the register that drives their enables goes beside the middle gate, with the inverter after it.
set enables {}
foreach cell [$block getInsts] {
  if {[string match {u_pwrseq/clock_on*} [$cell getName]] && [string match *DF* [[$cell getMaster] getName]]} {
    lappend enables $cell
  }
}
if {[llength $enables] != 1} {
  error "expected one clock enable register in u_pwrseq, found [llength $enables]"
}
set enable [lindex $enables 0]
set partition [$block findInst u_port4]
lassign [[$partition findITerm clk_core] getAvgXY] found x y
set box [$partition getBBox]
set height [[$enable getMaster] getHeight]
set y [expr {[$partition getOrient] eq "MX" ? [$box yMax] + 2 * $height : [$box yMin] - 3 * $height}]
$enable setLocation $x $y
set moved 1
foreach iterm [[[$enable findITerm QN] getNet] getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
    $load setLocation $x $y
    incr moved
  }
}
puts "clock enable register [$enable getName] and its inverter beside u_port4's clock pin: $moved cells"

# SCAN
# The RTL chains the partitions from scan_in to scan_out. Each of the top's eight segments follows the last
# partition's chain (after its clamp) and drives scan_out, so that every partition scan input keeps the net that
# synthesis gave it. No segment ends on a synchronizer's first stage. Each scan_out is gated by scan_en: a segment
# may end on a register without reset, whose unknown value the pin would show after reset in functional mode.
scan_stitch 8 scan_out scan_out {*sync*} scan_en
