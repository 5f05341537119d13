# Global routing, the congestion map, timing repair on routed estimates and antennas

set flow_corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
file mkdir $build/reports

# Signals on M1 to M7, clocks from M4. M8 and M9 carry only the supply mesh.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
# Capacity kept back per layer, graded from M2 up. The 512-bit buses run west to east and
# cross the SRAMs on M6 alone, so the upper layers keep most of their tracks: with the
# platform's 0.25 on every layer the repack buffer's column overflowed by 944 on M6.
# M2 and M3 keep back half and 40%: in run P4 (0.30 and 0.25, M2 at 35% and M5 at 12% of
# their capacity) the detailed router's first iteration took 52 minutes and left 31,723
# violations, 9,888 of them M2 end-of-line keep-out.
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# Each global route writes its congestion report only when it leaves overflow, so the report is removed before
# the route and an absent or empty report after it means none, as the stock flow reads it.
file delete -force $build/reports/congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion.rpt

# congestion map
# The router's own table goes into the report with the worst gcells, and the markers
# are drawn over the layout by layout_picture.py. The count is that of the report that
# the preceding global route wrote, and it goes to the summary that the route stage reads.
proc congestion_summary {congestion_report summary} {
  set markers 0
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set markers [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
  }
  set out [open $summary w]
  puts $out "congested_gcells $markers"
  puts $out "report [file tail $congestion_report]"
  close $out
  return $markers
}
set congested [congestion_summary $build/reports/congestion.rpt $build/reports/groute_congestion.txt]
puts "global route: $congested congested gcells"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Timing repair against the routed estimate, then the routes of what it changed.
# Nets are split above 64 loads: the fast corner's views limit every input to 320 ps of slew,
# which the flow's repair does not see, and in run P6 the sign-off command read 332 ps on
# 17 inputs of one 83-load net.
set_max_fanout 64 [current_design]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 25 -max_iterations 400 -verbose
# Hold repair is bounded by buffer count: on routed estimates it stalled at -31 ps after
# about 900 moves, each inserting a buffer without gain, and it takes no iteration limit.
# The margin stays at 5 ps. With 20 ps on 3% of the cells (run P7) it put up to 14 buffers on
# the memory response inputs of late-clocked port registers, each costing two to three times
# its FF delay at SS, and setup fell from -5.6 ps (run P6) to -85.7 ps.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose} message]} {
  puts "global route: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
file delete -force $build/reports/congestion_repaired.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repaired.rpt
set congested [congestion_summary $build/reports/congestion_repaired.rpt $build/reports/groute_congestion.txt]
puts "global route after repair: $congested congested gcells"

# Second setup round. Hold repair keeps setup as it was estimated before its buffers were
# legalized and rerouted; in run P4 that left -65.9 ps where setup repair had reached +5.3 ps,
# on paths with hold buffers in front of the repack buffer macros and on skewed port registers.
# Its margin is 30 ps, since the sign-off command read P4's setup 34 ps worse than its global
# route, and P6's routed database read it 27 ps worse. Electrical repair keeps 20% of slew in hand for the same reason: P4's sign-off read
# slews up to 425 ps against 320 on the scan_en tree.
estimate_parasitics -global_routing
report_wns -digits 1
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 25 -max_iterations 400 -verbose
detailed_placement
check_placement -verbose
file delete -force $build/reports/congestion_second.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_second.rpt
set congested [congestion_summary $build/reports/congestion_second.rpt $build/reports/groute_congestion.txt]
puts "global route after the second setup round: $congested congested gcells"

# The technology LEF has no antenna rules and the kit no diode, so there is nothing to
# repair; the check stays so that a rule that appears is seen.
check_antennas -report_file $build/reports/groute_antennas.txt
check_supplies

estimate_parasitics -global_routing
set report $build/reports/groute_timing.txt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -4 $report]

save_stage $build/5_1_groute.odb
