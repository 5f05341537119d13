# SLVT share of the cells in a database against the specification's 35% limit.
# openroad -exit scripts/vt_mix.tcl, with ODB (default build/flow/6_final.odb)

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set limit 35.0
if {![file exists $odb]} {
  puts "FAIL  no database $odb"
  puts "VT MIX FAIL"
  exit 1
}
read_db $odb

# Cells with a function count; macros and the physical cells (taps, fillers, decaps) don't.
set counts {L 0 R 0 SL 0}
set area {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
  dict set area $vt [expr {[dict get $area $vt] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $unknown]} {
  puts "FAIL  cells of no known Vt: [lsort -unique $unknown]"
  puts "VT MIX FAIL"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL  no cells in $odb"
  puts "VT MIX FAIL"
  exit 1
}
set total_area [expr {[dict get $area L] + [dict get $area R] + [dict get $area SL]}]
foreach vt {L R SL} {
  puts [format "info  %-4s %6d cells %5.1f%%, %8.1f um2 %5.1f%% of area" ${vt}VT [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $area $vt] [expr {100.0 * [dict get $area $vt] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL  SLVT %.1f%% of %d cells (limit %.0f%%)" $share $total $limit]
  puts "VT MIX FAIL"
  exit 1
}
puts [format "pass  SLVT %.1f%% of %d cells (limit %.0f%%)" $share $total $limit]
puts "VT MIX PASS"
