# Renames the net into each scan entry buffer of a database stitched before commit (scan.tcl now names it there):
# it kept the name of the scan_out port that it used to drive, which a written netlist joins to the port again.
# SCAN_ODB_IN, SCAN_ODB_OUT: databases read and written.
read_db $::env(SCAN_ODB_IN)
set block [ord::get_db_block]
for {set k 0} {$k < 8} {incr k} {
  set entry [$block findInst "scan_entry_$k"]
  if {$entry eq "NULL"} {
    error "no scan_entry_$k"
  }
  set net [[$entry findITerm A] getNet]
  if {[$net getName] ne "scan_entry_in_$k"} {
    puts "scan entry $k: net [$net getName] renamed scan_entry_in_$k"
    $net rename "scan_entry_in_$k"
  }
}
write_db $::env(SCAN_ODB_OUT)
