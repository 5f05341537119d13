# Global placement, timing and routability driven

source flow/setup.tcl
load_stage $build/2_floorplan.odb
check_constrained

# At a density of 0.60 the cells packed into a band under the macro row, the south third of
# the core stayed nearly empty, and global route did not clear its overflow (run P2).
global_placement -density 0.50 -timing_driven -routability_driven -pad_left 1 -pad_right 1

save_stage $build/3_1_global.odb
