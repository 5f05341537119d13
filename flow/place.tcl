# Electrical repair, legal placement and the placed timing report

source flow/setup.tcl
load_stage $build/3_2_chains.odb
file mkdir $build/reports

# tie cells
# Synthesis leaves one tie cell for every constant, and one TIELO drove the reserved bits of all
# sixteen state macros across the die with a 3.9 ns slew (run P3). A tie cell next to each load
# fixes that, since repair_design never buffers a tie net.
repair_tie_fanout -separation 1 [get_lib_pins TIELOx1_ASAP7_75t_*/L]
repair_tie_fanout -separation 1 [get_lib_pins TIEHIx1_ASAP7_75t_*/H]

estimate_parasitics -placement
repair_design

# port buffers
# After electrical repair, every input that still reaches a cell other than a buffer gets
# one beside its pin, as the sign-off command's port check asks. In run P4 repair_design
# left rst_n, axi_aresetn and scan_in[15] without one, since their nets are short. Clock
# inputs belong to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} continue
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ label
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name port_buffer_$label -net_name port_net_$label
  incr port_buffers
}
puts "place: $port_buffers input ports buffered"
detailed_placement

# setup repair
# A margin of 10 ps covers part of what the clock tree and routing take back; a larger one
# only spends area on paths that the RTL still has to fix.
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_constrained

# The grid check takes minutes at this size, so it runs once, with every cell placed.
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
set report $build/reports/place_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -4 $report]

# failing endpoints by unit, from the first part of the instance names
proc unit {pin} {
  regexp {^([^.\[\\$/]+)} [get_full_name $pin] -> name
  return $name
}
set summary [open $build/reports/place_paths.txt w]
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set from [unit [get_property $path startpoint]]
  set to [unit [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $units "$from -> $to"]} {
    dict set units "$from -> $to" [list 0 $slack]
  }
  lassign [dict get $units "$from -> $to"] count worst
  dict set units "$from -> $to" [list [incr count] [expr {min($worst, $slack)}]]
}
puts $summary [format "%-60s %8s %10s" "start unit -> end unit" endpoints "worst ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
  puts $summary [format "%-60s %8d %10.1f" $key {*}$value]
}
close $summary

save_stage $build/3_place.odb
