set corner $::env(ABSTRACT_CORNER)
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES} $corner]
foreach library $::env($kit_libraries) {
  read_liberty $library
}
# The partition's view of this corner only. The level has no typical list to take it from, and with two views of
# swt_port loaded one corner's model takes the other's arcs, as the partition's fast view took the slow
# clock-to-output with both corners loaded.
set partition_view $::env(PORT_VIEWS)/swt_port_$corner.lib
if {![file exists $partition_view]} {
  error "abstract: no partition view $partition_view"
}
read_liberty $partition_view
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The model would count the SDC's outside driver into every arc, the clock's too, and set_drive does not undo
# set_driving_cell, so the constraints are read without it.
proc set_driving_cell {args} {}

# A placed database has no tree yet: its views take the clock as ideal, with no insertion delay.
set ::clock_tree_built [expr {![string match {[123]_*} $::env(ABSTRACT_SOURCE)]}]
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The occupied layers are blocked over the whole outline, as in the partition's view: the writer's own blockage
# is the extent of the cells, which grows with fill from the tree stage to the final database.
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "abstract: no obstruction section in $lef"
  }
  set obstructions [regsub -all -line {RECT\s+[-0-9. ]+;} [string range $text $start $end] $outline]
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
  close $file
}
