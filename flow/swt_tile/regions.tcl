source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# SPINE
# Between the south row's top and the north row's bottom; columns from the partitions' outlines.
set south_top $core_y0
set north_bottom $core_y1
set columns {}
foreach name [insts_of_master swt_port] {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns [lsort -real -index 0 $columns]
set middle_y [expr {($south_top + $north_bottom) / 2}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set west_end [expr {$core_x0 + 90.0}]
set allocator_x0 [expr {$middle_x - 60.0}]
set allocator_x1 [expr {$middle_x + 60.0}]
set edges [list $west_end \
  [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}] \
  [expr {([lindex $columns 1 1] + [lindex $columns 2 0]) / 2}] \
  $core_x1]

# GUIDES
# Members stay inside their boxes, and other cells may share them.
proc guide {name prefixes boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set path [string map {\\ "" / .} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $path] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "guide $name: no instance under $prefixes"
  }
  puts "guide $name: $count cells in [llength $boxes] boxes"
}

# Slices under their output ports: 0 to 2 in the spine's north half, 3 to 5 in its south half.
for {set column 0} {$column < 3} {incr column} {
  set x0 [lindex $edges $column]
  set x1 [lindex $edges [expr {$column + 1}]]
  foreach port [list $column [expr {$column + 3}]] y0 [list $middle_y $south_top] y1 [list $north_bottom $middle_y] {
    if {$column == 1} {
      set boxes [list [list $x0 $y0 $allocator_x0 $y1] [list $allocator_x1 $y0 $x1 $y1]]
    } else {
      set boxes [list [list $x0 $y0 $x1 $y1]]
    }
    guide slice$port [list "u_xbar.gen_port_slice\[$port\].u_slice."] $boxes
  }
}

# Allocator at the spine's middle, with the port control whose drain and stop bits enter its grant stage, and the
# output stall and owner counters that read its registers
guide allocator {u_alloc. u_portctl. u_stall.} [list [list $allocator_x0 $south_top $allocator_x1 $north_bottom]]

# Uplink, its slice, register node and sequencer at the west end
guide west {u_xbar.u_uplink_slice. u_uplink. u_regnode. u_pwrseq.} \
  [list [list $core_x0 $south_top $west_end $north_bottom]]
