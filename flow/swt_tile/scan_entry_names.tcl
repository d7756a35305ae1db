# Renames, in a database stitched before scan.tcl named them itself, the nets that kept the name of a scan_out port
# without being joined to it: the net into each scan entry buffer, or the part of it that a repair buffer split off.
# A netlist written from the database would join such a net to the port again.
# SCAN_ODB_IN, SCAN_ODB_OUT: databases read and written.
read_db $::env(SCAN_ODB_IN)
set block [ord::get_db_block]
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set net [$block findNet "scan_out\[$k\]"]
  if {$net ne "NULL" && $net ne $port_net} {
    puts "scan entry $k: net [$net getName] renamed scan_entry_in_${k}_port_name"
    $net rename "scan_entry_in_${k}_port_name"
  }
}
write_db $::env(SCAN_ODB_OUT)
