# Detailed route of an ECO database (eco_grt.odb, written by flow/common/eco.tcl), then fill.
# The router can stop with DRT-1231 (a pin without an access point) on a pin of a net that the ECO did not touch.
# make then runs this script again in a new session, with each such pin of the earlier attempts in ECO_ROUTE_PINS:
# the wires of those pins' nets are destroyed, so that they are routed again with the touched nets.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_grt.odb
read_sdc $::env(RESULTS_DIR)/eco_grt.sdc
set block [ord::get_db_block]

set pins {}
if {[file exists $::env(ECO_ROUTE_PINS)]} {
  set file [open $::env(ECO_ROUTE_PINS)]
  set pins [split [string trim [read $file]] "\n"]
  close $file
}
foreach pin $pins {
  if {$pin eq ""} {
    continue
  }
  # The log names a pin as instance/terminal, with the instance's brackets escaped.
  set name [string map {\\ ""} $pin]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO route: wire of [$net getName] destroyed for $name"
}

set start [clock seconds]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
# The arguments of the flow's own detailed route stage
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER
    -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  append_env_var route_args $var $flag 1
}
detailed_route {*}$route_args
puts "ECO step detailed_route: [expr {[clock seconds] - $start}] s"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO route: the block has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
