# The platform estimates clock wires at 51 ohm/um; the trunk and branches run on M5, which has 19.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] setup.tcl]

# PARTITION CLOCKS
# The tree builder clocked the partitions through its macro tree at about 600 ps and then delayed every register
# of the top by the same, to 1,080 ps. The partitions' clock pins, or for ports 3 to 5 their clock gates, leave
# the tree here and get a trunk of their own after it; each clock gate goes beside its partition's pin.
set block [ord::get_db_block]
set ::partition_clock_targets {}
foreach name [insts_of_master swt_port] {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk_core]
  set target $pin
  foreach iterm [[$pin getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      # An ICGx1 took 115 ps into the partition's 13.6 fF clock pin, with 212 ps of slew, at the slow corner.
      $driver swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
      set target [$driver findITerm CLK]
      lassign [$pin getAvgXY] found x y
      set box [$inst getBBox]
      set height [[$driver getMaster] getHeight]
      set gate_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $height : [$box yMin] - 2 * $height}]
      $driver setLocation $x $gate_y
    }
  }
  lappend ::partition_clock_targets [list $name $target [[$target getNet] getName]]
  $target disconnect
}
puts "partition clocks: [llength $::partition_clock_targets] pins off the tree"
