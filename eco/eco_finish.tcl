# Filler, the final database, its DEF and its netlist, after the ECO's detailed route

source flow/setup.tcl
set ::clock_tree_built 1
set out $::env(ECO_OUT)

# ECO_SKIP_DETAIL_ROUTE=1 writes the database with the ECO's nets globally routed only,
# for the checks that read the netlist, when the detailed route could not run.
set skip_route [expr {[info exists ::env(ECO_SKIP_DETAIL_ROUTE)] && $::env(ECO_SKIP_DETAIL_ROUTE) eq "1"}]
if {$skip_route} {
  puts "eco finish: WARNING the detailed route was skipped, so the ECO's nets have guides but no wires"
}
load_stage $::env(ECO_FINISH_INPUT)
set block [ord::get_db_block]

# Every signal net with two pins or more has a wire.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] && !$skip_route} {
  error "eco finish: [llength $open_nets] nets without a wire, such as [lrange $open_nets 0 4]"
}
puts "eco finish: [llength $open_nets] nets without a wire"

# filler as in the base flow's finish stage
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
check_supplies
report_design_area

# The database and DEF are written before any extraction, which drops the router's patches.
save_stage $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

