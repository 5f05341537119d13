# cla scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# forwarded AXI clock, which is clk itself behind the divider's bypass
create_generated_clock -name axi_aclk -source [get_ports clk] -divide_by 1 [get_ports axi_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: test_mode selects clk in the divider's bypass mux, so the whole block runs on one
# clock, and scan_en opens every clock gate and turns each scan flop to its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" mem_*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Every port at 40% of the shift period. In scan test the tester drives both resets on the
# shift clock and the raw pins bypass the synchronizers, so they are timed like any input.
set data_inputs [get_ports -filter "direction == input && name != clk" *]
set data_outputs [get_ports -filter "direction == output && name != axi_aclk" *]
set_input_delay {*}$core_edge -max 4000 $data_inputs
set_input_delay {*}$core_edge -min 0 $data_inputs
set_output_delay {*}$core_edge -max 4000 $data_outputs
set_output_delay {*}$core_edge -min 0 $data_outputs
