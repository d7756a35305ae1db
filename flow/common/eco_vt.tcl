# ECO by threshold flavour on a routed database. The driver of each net over the slew limit in sign-off's extraction
# takes its SLVT twin, which has the same footprint and pins, so every wire stands and only the GDS is written again.
# The ECO that adds buffers reroutes their regions, and on port_route_11 its route did not converge (port_eco_2).
source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc [file rootname $::env(ECO_DB)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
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
report_state "after the swap, on the source's parasitics"
if {![llength $swapped]} {
  error "ECO: no slew driver to swap"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
