# cla functional mode (ps, fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]

# The AXI clock is taken at the buffer behind the divider's bypass mux, since a generated
# clock on the divider flop's own output stops the clock tree builder.
set axi_clock_pin [get_pins -of_objects [get_cells -hierarchical *u_axi_clock_buffer] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_pin

# Forwarded AXI clock. It shares its net with axi_clk, and the clock tree builder stops on
# two clocks on one net (CTS-0114), so it is created once the tree is built. Until then the
# AXI ports are timed against axi_clk, which is the same edge while clocks are ideal.
set axi_port_clock axi_clk
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name axi_aclk -source $axi_clock_pin -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]
  set axi_port_clock axi_aclk
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in this mode: the divider runs and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# compressor and decompressor streams, west edge
set west_inputs [get_ports -filter "direction == input" {cmp_* dcp_*}]
set west_outputs [get_ports -filter "direction == output" {cmp_* dcp_*}]
set_input_delay {*}$core_edge -max 400 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 400 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# memory side, east edge
set east_inputs [get_ports -filter "direction == input" mem_*]
set east_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core_edge -max 500 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 500 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# AXI4-Lite, south edge, against the forwarded clock at its pin
set axi_inputs [get_ports -filter "direction == input && name != axi_aresetn" axi_*]
set axi_outputs [get_ports -filter "direction == output && name != axi_aclk" axi_*]
set_input_delay -clock $axi_port_clock -max 900 $axi_inputs
set_input_delay -clock $axi_port_clock -min 0 $axi_inputs
set_output_delay -clock $axi_port_clock -max 900 $axi_outputs
set_output_delay -clock $axi_port_clock -min 0 $axi_outputs
# The AXI slave's handshake outputs and axi_irq pass an AND gate that the AXI domain's
# stretched reset, a clk register, holds closed while the domain is in reset. These are the
# only paths from clk to the AXI outputs. The gate closes only while the AXI domain is in
# reset, and opens only when the registers behind it are low (an assertion in the register
# file checks that at every opening), so no output changes when a gate opens: the paths are
# false, setup and hold.
set_false_path -from [get_clocks clk] -to $axi_outputs

# scan and test ports, 40% of the period
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_edge -max 400 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 400 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Both resets are asynchronous and reach only the reset synchronizers and the divider's
# reset, so they are bounded to one core period instead of timed against a clock.
set reset_inputs [get_ports {rst_n axi_aresetn}]
set_max_delay -ignore_clock_latency 1000 -from $reset_inputs
set_false_path -hold -from $reset_inputs
