# Timing of a routed database on its extracted wires (ODB), with the flow's func constraints
# and both corners of the flow, written to REPORT

set flow_corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ODB)
set report $::env(REPORT)

# One extraction serves both corners, as in the base flow's ECO stages. It runs before the
# constraints are read, so that the port budgets count from the register nearest the mean
# arrival of the extracted clock tree (flow/route_eco.tcl says why).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $report].spef
write_spef $spef
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}
read_sdc constraints/cla_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl

report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
puts [exec head -4 $report]
file delete $spef
