# Detailed route of an ECO database (eco_grt.odb, written by flow/common/eco.tcl), then fill.
# In the ECO's route the router can stop with DRT-1231 on a pin of a cell that the ECO did not touch (an SDFHx1's SE
# on the partition): the pin has its one access point, but a worker whose box holds the pin's net and not that point
# finds none. scripts/eco_route.sh then stops the run and starts this script again with each such pin in
# ECO_ROUTE_PINS: the pin's cell is mirrored in its site (R0 and MY, MX and R180 share a row), which moves its pins
# and their access points, and every net of the cell is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set route_from [expr {[env_var_exists_and_non_empty ECO_ROUTE_FROM] ? $::env(ECO_ROUTE_FROM) : "wires"}]
if {$route_from eq "global_db"} {
  read_db $::env(RESULTS_DIR)/eco_global.odb
} elseif {$route_from eq "routed"} {
  read_db $::env(RESULTS_DIR)/eco_route.odb
} else {
  read_db $::env(RESULTS_DIR)/eco_grt.odb
}
read_sdc $::env(RESULTS_DIR)/eco_grt.sdc
set block [ord::get_db_block]

set pins {}
if {[file exists $::env(ECO_ROUTE_PINS)]} {
  set file [open $::env(ECO_ROUTE_PINS)]
  set pins [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}
set mirror {R0 MY MY R0 MX R180 R180 MX}
foreach pin $pins {
  if {$pin eq ""} {
    continue
  }
  # The log names a pin as instance/terminal, as the database spells the instance.
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no instance for pin $pin"
  }
  set box [$inst getBBox]
  set orient [dict get $mirror [$inst getOrient]]
  $inst setOrient $orient
  $inst setLocation [$box xMin] [$box yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO route: [$inst getName] mirrored to $orient for $pin, its nets routed again"
}

# ECO_ROUTE_FROM: where the detailed route starts.
#   wires   (the default) the ECO's database as it is: nets that the ECO did not touch keep their wires;
#   guides  every signal net's wire is destroyed, and the route runs on the ECO's incremental guides as a route from
#           scratch does. On the top's ECO of the mended RTL (tile_eco_6) the route with the wires kept took a
#           route from scratch's time anyway (first pass about 42,000 violations, second about 10,500), and each of
#           three attempts stopped on DRT-1231 in its third pass at a pin of a net that kept its wire. On its guides
#           it met no DRT-1231 in ten passes, but stalled at 3,435 violations after them;
#   global  every signal net's wire is destroyed, and the block is global-routed again from scratch with the
#           flow's own arguments (GLOBAL_ROUTE_ARGS, after pin_access as the flow's stage runs it) before the route.
#           The ECO's incremental global route of tile_eco_6 set up every net again (34 minutes); from scratch
#           the same database reached no overflow in 13 extra iterations (13 minutes).
#   global_db  the checkpoint that the global mode writes after its global route (eco_global.odb), routed as it
#           is; the pin list must be empty, since a mirrored cell would need a new global route.
#   routed  the checkpoint after the detailed route (eco_route.odb), for fill and the final stages alone.
if {$route_from ni {wires guides global global_db routed}} {
  error "ECO_ROUTE_FROM: $route_from is none of wires, guides, global, global_db and routed"
}
if {$route_from in {global_db routed} && [llength [lsearch -all -inline -not $pins ""]]} {
  error "ECO route: the checkpoint eco_global.odb holds no mirrored cell for the pins $pins"
}
if {$route_from in {guides global}} {
  set destroyed 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {$route_from eq "guides" && $unguided > 0} {
    error "ECO route: $unguided of the $destroyed nets whose wires are destroyed have no guide"
  }
  puts "ECO route: the wires of $destroyed signal nets destroyed"
}
if {$route_from eq "global"} {
  if {![env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    error "ECO route: GLOBAL_ROUTE_ARGS is not set"
  }
  set start [clock seconds]
  set pa_args {}
  foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    append_env_var pa_args $var $flag 1
  }
  # The global route below gives new guides to every net that it routes; a net that it leaves out (one pin) would
  # keep the old route's guides, on which the detailed route stops (DRT-0222).
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  puts "ECO route: the guides of $cleared signal nets cleared"
  pin_access {*}$pa_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  puts "ECO step global_route: [expr {[clock seconds] - $start}] s"
  # A checkpoint: ECO_ROUTE_FROM=global_db starts the detailed route from it without the global route (47 minutes
  # on the top's ECO).
  write_db $::env(RESULTS_DIR)/eco_global.odb
}

if {$route_from ne "routed"} {
  set start [clock seconds]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1]
  # The arguments of the flow's own detailed route stage
  foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER
      -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
      REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    append_env_var route_args $var $flag 1
  }
  # ECO_ROUTE_END_ITERATION bounds the passes of the ECO's route (it overrides the flow's end iteration): the route of
  # tile_eco_7 held one M2 spacing violation from its 19th pass to its 53rd, with passes of up to eleven minutes.
  if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
    set at [lsearch -exact $route_args -droute_end_iter]
    if {$at >= 0} {
      set route_args [lreplace $route_args $at [expr {$at + 1}]]
    }
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  }
  file delete -force $::env(REPORTS_DIR)/5_route_drc.rpt
  detailed_route {*}$route_args
  puts "ECO step detailed_route: [expr {[clock seconds] - $start}] s"

  # A checkpoint of the routed block before fill: ECO_ROUTE_FROM=routed starts from it.
  write_db $::env(RESULTS_DIR)/eco_route.odb
}
set count 0
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr count
  }
}
close $file
puts "ECO route: $count violations left after the detailed route (5_route_drc.rpt)"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO route: the block has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
