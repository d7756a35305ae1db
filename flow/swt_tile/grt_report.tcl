# Timing of the top's global route as sign-off's func mode sees it (scan_en and test_mode held at 0), one corner a
# session (GRT_CORNER = slow or fast), with parasitics from the global route (make tile-grt-report).
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(GRT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

set out $::env(REPORTS_DIR)/grt_timing_$corner.txt
sta::redirect_file_begin $out
puts "corner $corner, func mode, global-route parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
# Failing endpoints by unit, setup and hold
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set units [dict create]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin /] 0]
    if {[string first / $pin] < 0} {
      set unit port
    }
    dict incr units $unit
  }
  puts "$kind: [llength $paths] failing endpoints"
  dict for {unit count} $units {
    puts "  $unit $count"
  }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 1
sta::redirect_file_end
puts "written $out"
