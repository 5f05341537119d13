# Floorplan check input with faults: one class macro turned to R0, the upper repack buffer macro lifted 5 um off the
# one below, and cmp_valid moved to the north edge.
# openroad -exit tests/cases/floorplan_bad.tcl, with ODB (the good database) and BAD (the one to write)

read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_class_low_ram* [$inst getName]] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set upper NULL
foreach inst [$block getInsts] {
  if {[string match *u_buffer_ram* [$inst getName]] && ($upper eq "NULL" || [[$inst getBBox] yMin] > [[$upper getBBox] yMin])} {
    set upper $inst
  }
}
lassign [$upper getLocation] x y
$upper setPlacementStatus PLACED
$upper setLocation $x [expr {$y + 5 * [$block getDbUnitsPerMicron]}]

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm cmp_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 240}] [expr {$x + 12}] [$die yMax]

write_db $::env(BAD)
