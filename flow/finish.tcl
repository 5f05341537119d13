# Filler, the final database and its DEF

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb

# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement [list FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
check_placement -verbose
check_supplies
report_design_area

# The database and DEF are written before any extraction, which drops the router's patches.
save_stage $build/6_final.odb
write_def $build/6_final.def
