# Detailed routing after the ECO stages (flow/route_eco.tcl, func and shift mode), in a
# session without parasitics, from the global routes of every net.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_3_eco_shift.odb
file mkdir $build/reports

# Every signal wire goes and the router starts again from the global routes, which the
# database keeps for every net. With the old wires kept, run P6's detailed route reached
# 44 GB at a fifth of its first iteration and was stopped; from guides alone the same design
# routed in 72 minutes with a peak of 40 GB.
set block [ord::get_db_block]

# Nothing to route again when neither ECO stage changed a net.
set changed 0
foreach mode {func shift} {
  set file [open $build/reports/eco_${mode}_changes.txt]
  incr changed [lindex [read $file] 1]
  close $file
}
if {!$changed} {
  puts "eco route: neither mode changed a net, the routed wires stand"
  save_stage $build/5_4_eco_route.odb
  exit
}

set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco route: $destroyed wires removed"

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
detailed_route -output_drc $build/reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/reports/eco_route_antennas.txt
check_supplies

set file [open $build/reports/eco_route_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "eco route: $violations router violations"

save_stage $build/5_4_eco_route.odb
