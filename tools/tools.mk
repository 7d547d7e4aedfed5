#==============================================================================
# tools.mk    Tool paths and commands of the flow
#==============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

TOOL_THREADS ?= 8
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) -version 2>/dev/null; $(EQCHECK) --version 2>/dev/null)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# $(1) output folder, $(2) RTL file list, $(3) SDC; run from the repository root.
# SYNTH_GATE_BITS: for inferred clock gates, the fewest register bits that
# share an enable, and optionally the most behind one gate.
SYNTH_GATE_BITS ?= 4
synth_command = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(TOOL_THREADS) $(SYNTH_GATE_BITS)

# $(1) reference file, $(2) RTL file list. The scan outputs are not in the
# RTL's function, so the reference leaves them out.
reference_command = $(GATESYN) ref --top batangas_sic \
    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    --remove-port scan_out --ignore-assertions --findings $(1).found -o $(1) -f $(2)

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

# The stock flow's make takes laypnr in place of openroad.
LAYOUT_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) SIC_CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# laypnr's tree builder spends skew on slack unless -max_skew bounds it, and
# it spent up to 0.42 ns inside single gate subtrees at a bound of 0.5 ns.
# The subtrees are lined up after the tree, so the bound is what one subtree
# may spread: 0.3 ns, with 0.2 ns of the 0.6 ns limit left to the 5% derates
# and 0.1 ns to routing. It also copies unit clock gates out toward their
# registers unless -no_gate_clones stops it, and the clock plan has one gate
# for each unit, beside the root.
CTS_TOOL_ARGS = -max_skew 0.3 -no_gate_clones

# The recovered base's tree: sg13g2_inv_2 drives each leaf cluster, the
# leaves aim at 180 ps at the registers, and the levels above them are
# built of cells up to size 8. The base's tree aimed at 83.6 ps (the
# libraries' pace, its log's LPN-0154) and gave routed clock slews of
# 38 ps (median) to 119 ps at typical, against the 150 ps limit; an aim of
# 180 ps alone kept the leaves at inv_4 and inv_8, inv_2 leaves gave 74 ps
# (median) and 108 ps at most, and without the size-16 cells above them,
# whose input capacitance loads each level above, the tree fell from
# 14.61 to 13.60 mW (run 23).
LP_CTS_TOOL_ARGS = -max_skew 0.3 -no_gate_clones -max_slew 0.18 -sink_clustering_buffer sg13g2_inv_2 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

# The router's option for a metal-only change: it cures antenna violations
# with metal bridges alone and adds no cell. Without it the router put an
# antenna diode into the narrowed revision's scan output fix of run 31, in
# place of a filler, which the fix must not change.
ECO_ROUTE_TOOL_ARGS = -bridge_antennas

# The 133 MHz grade's designed DOUT skew takes about 0.2 ns of the 0.6 ns
# limit, so its tree builder gets half the bound inside a subtree.
GRADE_CTS_TOOL_ARGS = -max_skew 0.15 -no_gate_clones

# $(1) script; variables pass through the environment.
layout_script = $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit $(1)

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------

# $(1) job folder, which must be a real path: the checker refuses paths
# through symbolic links and inputs beside its job file.
equiv_command = cd $(1) && $(EQCHECK) --config equiv.yaml

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

POPPY       ?= poppy
SIM_THREADS ?= 4

# Four-state simulation with the cells' specify blocks off; the top module,
# files and plusargs follow. It exits 1 on $error or a failed assertion.
sim_command = $(POPPY) sim --threads $(SIM_THREADS) -nospecify

# Net activity under the instance $(2) (dotted path), written as SAIF to
# $(1) and counted from $(3) ns on; the simulator counts in picoseconds.
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $$(( $(3) * 1000 ))
