# ORFS synthesis of cla; the back end runs the project's own stages in flow/*.tcl

export DESIGN_NAME     = cla
export DESIGN_NICKNAME = cla
export PLATFORM        = asap7

export SDC_FILE            = $(CLA_ROOT)/constraints/cla_func.sdc
export VERILOG_TOP_PARAMS  = TRACKER_DEPTH $(TRACKER_DEPTH)
export SYNTH_HDL_FRONTEND  = slang

# SRAM views
CLA_MACROS          = fakeram7_256x34 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(CLA_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(CLA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Map at the slow corner, LVT first (flops and ties), with adders left to the logic mapper
# instead of the stock full-adder cells. State machines keep their encoding, so that every
# register keeps its RTL name.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc -nofsm

# The tracker and staging registers are flops, not memories.
export SYNTH_MEMORY_MAX_BITS = 65536
