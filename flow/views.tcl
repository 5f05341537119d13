# Hand-off views of the routed block for one corner (VIEW_CORNER): Liberty and SPEF, and
# with the slow corner also the LEF abstract, the netlist and the SDC. Each corner runs in
# a session of its own, since with several loaded the fast view takes slow delays.

set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/6_final.odb
set views $build/views
file mkdir $views

# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cla_$corner.spef
read_spef $views/cla_$corner.spef

# The model leaves out the clock port's driving cell, which would otherwise be counted
# into every arc, so that the top adds its own.
set_input_transition 0 [get_ports clk]
write_timing_model -library_name cla_$corner -cell_name cla $views/cla_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cla.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/cla.v
  set_case_analysis 0 [get_ports scan_en]
  write_sdc -no_timestamp $views/cla.sdc
}
