# Global placement, timing and routability driven

source flow/setup.tcl
load_stage $build/2_floorplan.odb
check_constrained

global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

save_stage $build/3_1_global.odb
