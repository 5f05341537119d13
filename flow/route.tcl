# Detailed routing, started only from a global route that is worth it

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_1_groute.odb
file mkdir $build/reports

# A global route with overflow, or with setup more than 50 ps short, is not routed in
# detail: the fix belongs upstream. ROUTE_ANYWAY=1 routes it regardless, for a run
# that only exercises the stages.
set file [open $build/reports/groute_congestion.txt]
set congested [lindex [read $file] 1]
close $file
set file [open $build/reports/groute_timing.txt]
regexp {wns max (-?[0-9.]+)} [read $file] -> wns
close $file
puts "route: global route left $congested congested gcells, WNS $wns ps"
if {$congested > 0 || $wns < -50} {
  if {!([info exists ::env(ROUTE_ANYWAY)] && $::env(ROUTE_ANYWAY) eq "1")} {
    error "route: global route not ready for detailed routing ($congested congested gcells, WNS $wns ps)"
  }
  puts "route: WARNING global route not ready for detailed routing ($congested congested gcells, WNS $wns ps), routed anyway (ROUTE_ANYWAY=1)"
}

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build/reports/route_antennas.txt
check_supplies

set file [open $build/reports/route_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "route: $violations router violations"

save_stage $build/5_route.odb
