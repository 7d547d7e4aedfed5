#==============================================================================
# config_lp.mk    Layout settings of the power-recovered base, by stage
#==============================================================================

# The recovered base is the base revision's RTL at the base's 8.333 ns,
# laid out again in the base's outline and pins for less workload power.
# It takes the base's settings and changes those below (specification
# section 13).
include $(dir $(DESIGN_CONFIG))config.mk

SIC_LP = $(SIC_ROOT)/flow/lp

export SYNTH_NETLIST_FILES ?= $(SIC_ROOT)/build/lp/synth/batangas_sic.v

# The kit's own SRAM views, as the 133 MHz grade takes them: the flow's
# copies give the DOUT capacitance limit in farads, so that repair buffered
# every DOUT net, twice at placement and once more at global route (576
# nets in the base's logs).
SIC_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export SLOW_LIB_FILES = $(SIC_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SIC_SRAMS),$(SIC_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(SIC_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SIC_SRAMS),$(SIC_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

# The base's outline, given, as the grade does
export SIC_DIE_SIZE = 2824.80 1765.26

# Scan stitch, scan outputs gated by test_mode, spare cells
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SIC_LP)/place_hook.tcl

# The repair hook after the tree reads these constraints: the base's, and
# the test_mode path to scan_out[7] not timed. Placement keeps the base's
# (flow/flow.mk); synthesis reads constraints/synth_lp.sdc (flow/lp/lp.mk).
export SDC_FILE = $(SIC_ROOT)/constraints/flow_lp.sdc
export SIC_SDC  = $(SDC_FILE)

# DOUT registers at their pins and register-level gates at their
# registers (the grade's script), then the base's tree; then the base's
# repair with the recovered base's clock spacing rule and power recovery.
export PRE_CTS_TCL  = $(SIC_LP)/clock_tree.tcl

# Synthesis's clock gates, about 600 of up to eight registers each, hang
# below the unit gates and, a few, on clk and pclk. Only the RTL's gates are
# unit and bank gates beside the root; inferred gates on clk join the
# register branch. The tree builder builds from the clock sources through
# all the gates, and balances the branches behind them against the rest of
# the tree. Built net by net below the gates, as the base's tree is, each
# unit's own registers came about 1 ns before those behind its inferred
# gates at slow, which the padding of the repair hook cannot mend. The
# repair hook then pads only the unit and bank gates and the register
# branch.
export SIC_UNIT_GATES         = *u_cg_*
export SIC_TREE_FROM_CLOCKS   = 1
export SIC_PAD_REGISTER_GATES = 0
export POST_CTS_TCL = $(SIC_LP)/cts_repair.tcl

# Power recovery after the tree's timing repair, on all paths with slack
# above SIC_RECOVER_MARGIN (percent of them); 0 leaves it out. The margin
# is the most that the fill, tied to ground, took from a class of paths
# (0.482 ns on the detector outputs, run 18), so that recovery leaves every
# class its own margin (design review PR-2). Timing repair keeps the base's
# margins.
export SIC_RECOVER_POWER  = 100
export SIC_RECOVER_MARGIN = 0.5

# Slew repair on the global routes with a 10% margin. A delay cell of the
# hold repair drove bank 6's A_DIN[23] with 0.627 ns of extracted slew at
# slow against the pin's 0.595 ns, which the global routes' estimate had
# passed (run 30).
export SIC_ROUTE_SLEW_MARGIN = 10
