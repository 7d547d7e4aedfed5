#==============================================================================
# config.mk    Layout settings of batangas_sic, by stage
#==============================================================================

SIC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
SIC_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SIC_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

export DESIGN_NAME      = batangas_sic
export DESIGN_NICKNAME  = batangas_sic
export PLATFORM         = ihp-sg13g2
export NUM_CORES       ?= 8

#------------------------------------------------------------------------------
# Netlist and constraints
#------------------------------------------------------------------------------

# The synthesized netlist comes from the project's own step.
export SYNTH_NETLIST_FILES ?= $(SIC_ROOT)/build/flow/synth/batangas_sic.v
export SDC_FILE             = $(SIC_ROOT)/constraints/flow.sdc
# Kept under an own name, since SDC_FILE is unset once the tree is built.
export SIC_SDC              = $(SDC_FILE)

#------------------------------------------------------------------------------
# Libraries and corners
#------------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SIC_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SIC_SRAMS),$(SIC_PLATFORM)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(SIC_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SIC_SRAMS),$(SIC_PLATFORM)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SIC_SRAMS),$(SIC_PLATFORM)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SIC_SRAMS),$(SIC_PLATFORM)/gds/$(sram).gds)
export LOAD_ADDITIONAL_FILES = 0

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# floorplan.tcl sets DIE_AREA and CORE_AREA from the netlist and places the
# macros, so the stock macro placer is not run.
export PRE_FLOORPLAN_TCL  = $(SIC_ROOT)/flow/floorplan.tcl
# The outline is frozen since the RTL freeze, so a netlist of another area
# must not move it (specification section 12)
export SIC_DIE_SIZE      ?= 2824.80 1765.26
export FOOTPRINT_TCL      = $(SIC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(SIC_ROOT)/flow/scan_replace.tcl
export SIC_PIN_FILE      ?= $(SIC_ROOT)/build/flow/batangas_sic.pins.tcl
export MAKE_TRACKS        = $(SIC_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL      = $(SIC_ROOT)/flow/layers.tcl
export MACRO_PLACE_HALO   = 40 40
export PDN_TCL            = $(SIC_ROOT)/flow/pdn.tcl

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SIC_ROOT)/flow/place_hook.tcl
export PLACE_DENSITY          = 0.60
# Scan on IHP runs with placement that is not timing-driven.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree too. CTS_BUF_DISTANCE is
# left unset, because at 100 um the repeated trunks below the centre gates
# made the tree 40 levels deep, with 4.5 ns of insertion delay.
export CTS_CLUSTER_SIZE  = 8
export PRE_CTS_TCL       = $(SIC_ROOT)/flow/clock_tree.tcl
# Timing is repaired in the hook, once the SDC has read the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(SIC_ROOT)/flow/cts_repair.tcl
# Hold into the SRAM inputs needs this margin.
export HOLD_SLACK_MARGIN = 0.1
# Every port that switches keeps the buffer that the placement step put at
# it, which sign-off requires, so timing repair may not remove buffers.
export SKIP_BUFFER_REMOVAL = 1
# The narrowed revision may differ from the base only in buffering and
# sizing. Timing repair otherwise rebuilds cones of logic and swaps pins,
# so that each layout held logic of its own (433 changes between them).
export SKIP_PIN_SWAP = 1

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export PRE_DETAIL_ROUTE_TCL = $(SIC_ROOT)/flow/route_antennas.tcl

#------------------------------------------------------------------------------
# Fill and final
#------------------------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill on Metal1 to TopMetal1 for the kit's density rules. The rules
# file is the platform's less TopMetal2, which belongs to the chip, and is
# written into the work folder by the final stage. The platform sets its own
# FILL_CONFIG after this file, hence the override.
export USE_FILL = 1
override export FILL_CONFIG = $(WORK_HOME)/fill_rules.json
