# ECO by threshold flavour on a routed database. The driver of each net over the slew limit in sign-off's extraction
# takes its SLVT twin, which has the same footprint and pins, so every wire stands and only the GDS is written again.
# With ECO_VT_TIMING = 1, cells on failing setup paths then take their SLVT twins under the SLVT share's limit
# (setup_vt_swap, flow/common/setup.tcl), and cells on failing hold paths their next slower flavour where setup
# leaves room (hold_vt_swap, flow/common/hold.tcl).
# The ECO that adds buffers reroutes their regions, and on port_route_11 its route did not converge (port_eco_2).
source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
# ECO_SDC, where set, is timed as sign-off's func mode sees it (scan_en and test_mode held at 0); else the flow's
# own SDC of the source database.
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
} else {
  read_sdc [file rootname $::env(ECO_DB)].sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# Sign-off's extraction. A swap keeps each net's parasitics (read again after seven swaps on port_route_11's
# database, the slack was the same); the router's estimate on a global route does not survive a swap, so the ECO
# is not tried there.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
set block [ord::get_db_block]
set db [ord::get_db]

proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $report] {
    foreach iterm [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set drivers [$iterm getInst] $pin
      }
    }
  }
  return $drivers
}

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

report_state "before the swap"

# SLEW
# A driver already at SLVT is reported and left alone.
set swapped {}
set kept {}
dict for {inst pin} [slew_drivers] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master match stem]} {
    lappend kept "[$inst getName] ($master, for $pin)"
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master, no SLVT twin, for $pin)"
    continue
  }
  $inst swapMaster $twin
  lappend swapped "[$inst getName] $master to ${stem}SL, for $pin"
}
foreach line $swapped {
  puts "ECO swap: $line"
}
foreach line $kept {
  puts "ECO kept: $line"
}
puts "ECO cells swapped to SLVT: [llength $swapped], drivers left: [llength $kept]"
set timing [expr {[info exists ::env(ECO_VT_TIMING)] && $::env(ECO_VT_TIMING)}]
# With no slew driver to swap, the variant is the source unchanged, so that the layout of record exists.
if {!$timing && ![llength $swapped]} {
  puts "ECO: no slew driver to swap, the variant is the source database unchanged"
}
if {$timing} {
  source $::env(PROJECT_DIR)/flow/common/setup.tcl
  source $::env(PROJECT_DIR)/flow/common/hold.tcl
  report_state "after the slew swap"
  # Hold first, so that the setup swap's new SLVT cells are not slowed again: a margin of 3 ps on sign-off's own
  # extraction, and 20 ps of setup kept through each slowed cell.
  puts "ECO hold: [hold_vt_swap 3 20 4] cells to LVT"
  report_state "after the hold swap"
  puts "ECO setup: [setup_vt_swap 8 2000 0.27] cells to SLVT"
}
# The extraction is read again, so that the last figures are not the timer's incremental ones.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
report_state "after the swap, on the source's parasitics"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The variant keeps the flow's own constraints for its final report.
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  file copy -force [file rootname $::env(ECO_DB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
