#==============================================================================
# config_133.mk    Layout settings of the 133 MHz grade, by stage
#==============================================================================

# The base revision's settings, with the changes of the grade below.
include $(dir $(DESIGN_CONFIG))config.mk

SIC_GRADE = $(SIC_ROOT)/flow/grade_133

#------------------------------------------------------------------------------
# Netlist and constraints
#------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(SIC_ROOT)/build/grade_133/synth/batangas_sic.v
export SDC_FILE             = $(SIC_ROOT)/constraints/flow_133.sdc
export SIC_SDC              = $(SDC_FILE)

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# The kit's own SRAM views. The flow's copies give the DOUT capacitance
# limit in farads, so repair buffered every DOUT net, three buffers deep,
# on the grade's tightest path.
SIC_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export SLOW_LIB_FILES = $(SIC_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SIC_SRAMS),$(SIC_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(SIC_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SIC_SRAMS),$(SIC_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# The base revision's outline, which the chip has placed. The macros,
# halos and pins then follow from it as in the base.
export SIC_DIE_SIZE = 2824.80 1765.26

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# The lanes' multiplier stages are short of the 7.5 ns cycle by a few tens
# of ps after the tree, so placement is driven by timing too.
export GPL_TIMING_DRIVEN = 1
# The scan outputs are gated with test_mode in the stitch.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SIC_GRADE)/place_hook.tcl
# The core reset's synchronizer and test-mode mux go to the centre of their
# loads, with the reset's placement buffers taken out, before the resize
# step buffers it again.
export PRE_RESIZE_TCL = $(SIC_GRADE)/reset_place.tcl

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# Each bank's DOUT registers are placed at their pins before the tree and
# get a designed skew after it.
export PRE_CTS_TCL  = $(SIC_GRADE)/clock_tree.tcl
export POST_CTS_TCL = $(SIC_GRADE)/cts_repair.tcl
