# Plants a fault in a copy of a database for the floorplan check's own test: one signal net given a wire (its old
# wire, if any, removed) on a layer above the level's top routing layer (named by DAMAGE_LAYER).
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(DAMAGE_LAYER)]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 0} {
    break
  }
}
lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "damage: [$net getName] on $::env(DAMAGE_LAYER)"
write_db $::env(DAMAGED_ODB)
