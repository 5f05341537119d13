# Detailed routing of what the ECO stages changed (flow/route_eco.tcl, func and shift mode):
# the nets that they rerouted globally, on the routed database, in a session without parasitics.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_3_eco_shift.odb
file mkdir $build/reports

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
detailed_route -output_drc $build/reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/reports/eco_route_antennas.txt
check_supplies

set file [open $build/reports/eco_route_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "eco route: $violations router violations"

save_stage $build/5_4_eco_route.odb
