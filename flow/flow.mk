#==============================================================================
# flow.mk    Layout targets from synthesis to the hand-off views
#==============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_FILES   ?= $(FLOW_ROOT)/rtl/files.f
# The mode constraints: flow.sdc and the others, or the 133 MHz grade's
# flow_133.sdc and the others with a suffix of _133.
FLOW_SDC_SUFFIX ?=
FLOW_MODES     = flow func shift capture
FLOW_SDC       = $(FLOW_ROOT)/constraints/flow$(FLOW_SDC_SUFFIX).sdc
FLOW_SDC_FILES = $(sort $(FLOW_ROOT)/constraints/batangas_sic.sdc \
    $(foreach mode,$(FLOW_MODES),$(FLOW_ROOT)/constraints/$(mode)$(FLOW_SDC_SUFFIX).sdc))
FLOW_CONFIG  ?= $(FLOW_ROOT)/flow/config.mk
FLOW_NETLIST  = $(FLOW_BUILD)/synth/batangas_sic.v
FLOW_PINS     = $(FLOW_BUILD)/batangas_sic.pins.tcl
FINAL_DIR     = $(FLOW_BUILD)/final
VIEWS_DIR     = $(FLOW_BUILD)/views

OPENROAD   ?= openroad
PYTHON_EXE ?= python3

ORFS_WORK    = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/batangas_sic/base
ORFS_LOGS    = $(ORFS_WORK)/logs/ihp-sg13g2/batangas_sic/base
# The stock steps run one at a time, whatever -j the caller gives.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
    SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SIC_PIN_FILE=$(FLOW_PINS) $(LAYOUT_VARS)
# Stock flow variables (NAME=value words) that a build of its own gives the
# stages from the clock tree on; they enter the clock tree's content stamp,
# so that the stages after it follow a change.
FLOW_REPAIR_VARS ?=
ORFS_REPAIR = $(ORFS) $(FLOW_REPAIR_VARS)

# RTL sources named by the file list, relative to the repository root.
FLOW_RTL = $(foreach file,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FLOW_FILES) 2>/dev/null | grep -v '^[-+]'),\
    $(if $(filter /%,$(file)),$(file),$(FLOW_ROOT)/$(file)))

# Synthesis reads FLOW_SYNTH_SDC, the layout's constraints unless a build
# of its own gives others.
FLOW_SYNTH_SDC ?= $(FLOW_SDC)
SYNTH_INPUTS = $(FLOW_FILES) $(FLOW_RTL) $(FLOW_ROOT)/tools/synth.tcl \
    $(sort $(FLOW_SDC_FILES) $(FLOW_SYNTH_SDC))
LAYOUT_SCRIPTS = floorplan pins scan_replace tracks layers pdn scan_stitch spare_cells place_hook
# Settings and hooks that a build of its own adds to every stage
FLOW_EXTRA_INPUTS ?=
# The generator of the metal fill rules
FLOW_FILL_RULES ?= $(FLOW_ROOT)/flow/fill_rules.py
LAYOUT_INPUTS = $(FLOW_CONFIG) $(foreach name,$(LAYOUT_SCRIPTS),$(FLOW_ROOT)/flow/$(name).tcl) \
    $(FLOW_SDC_FILES) $(FLOW_EXTRA_INPUTS)
CTS_INPUTS = $(FLOW_CONFIG) $(FLOW_ROOT)/flow/clock_tree.tcl $(FLOW_ROOT)/flow/cts_repair.tcl \
    $(FLOW_SDC_FILES) $(FLOW_EXTRA_INPUTS)
GROUTE_INPUTS = $(FLOW_CONFIG) $(FLOW_ROOT)/flow/layers.tcl $(FLOW_SDC_FILES) $(FLOW_EXTRA_INPUTS)
ROUTE_INPUTS = $(FLOW_CONFIG) $(FLOW_ROOT)/flow/route_antennas.tcl $(FLOW_EXTRA_INPUTS)
FINAL_INPUTS = $(FLOW_CONFIG) $(sort $(FLOW_ROOT)/flow/fill_rules.py $(FLOW_FILL_RULES)) $(FLOW_ROOT)/flow/device_fill.py \
    $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/final_timing.tcl \
    $(FLOW_SDC_FILES) $(FLOW_EXTRA_INPUTS)
VIEWS_INPUTS = $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/abstract.tcl $(FLOW_ROOT)/scripts/liberty_derate.py

.PHONY: synth floorplan place place-report cts groute route final fill-timing views layout route-report final-report \
    picture flow-ci equiv early-def flow-clean flow-force

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# Rewrites $(1) only when the hash of the settings $(2) and the files $(3)
# changes, so that stages follow content and not time stamps.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(3)); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(1:.hash=)) changed"; fi
endef

$(FLOW_BUILD)/synth.hash: flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS)$(if $(filter-out 4,$(SYNTH_GATE_BITS)), clock gates of $(SYNTH_GATE_BITS) bits),$(SYNTH_INPUTS))

$(FLOW_BUILD)/floorplan.hash: $(FLOW_NETLIST) flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS),$(FLOW_NETLIST) $(LAYOUT_INPUTS))

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/floorplan.odb flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS),$(FLOW_BUILD)/floorplan.hash $(LAYOUT_INPUTS))

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/place.odb flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS) $(CTS_TOOL_ARGS)$(if $(FLOW_REPAIR_VARS), $(FLOW_REPAIR_VARS)),$(FLOW_BUILD)/place.hash $(CTS_INPUTS))

$(FLOW_BUILD)/groute.hash: $(FLOW_BUILD)/cts.odb flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS),$(FLOW_BUILD)/cts.hash $(GROUTE_INPUTS))

$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/groute.odb flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS),$(FLOW_BUILD)/groute.hash $(ROUTE_INPUTS))

$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/route.odb flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS),$(FLOW_BUILD)/route.hash $(FINAL_INPUTS))

$(FLOW_BUILD)/views.hash: $(FINAL_DIR)/batangas_sic.odb flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS),$(FLOW_BUILD)/final.hash $(VIEWS_INPUTS))

flow-force:

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_BUILD)/synth
	mkdir -p $(FLOW_BUILD)/synth
	cd $(FLOW_ROOT) && $(call synth_command,$(FLOW_BUILD)/synth,$(FLOW_FILES),$(FLOW_SYNTH_SDC)) \
	    > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	grep -v '^safe|' $(FLOW_BUILD)/synth/synth.log | tail -8

#------------------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan swap, power grid
#------------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/floorplan.def

# The macros are placed by the floorplan hook, so the stock macro placer's
# step is replaced by a copy.
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(FLOW_SDC)' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan
	cp $(ORFS_RESULTS)/2_1_floorplan.odb $(ORFS_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

$(FLOW_BUILD)/floorplan.def: $(FLOW_BUILD)/floorplan.odb
	SIC_ODB=$< SIC_DEF=$@ $(call layout_script,$(FLOW_ROOT)/flow/write_def.tcl) > $(FLOW_BUILD)/floorplan_def.log

#------------------------------------------------------------------------------
# Placement: first global placement, scan stitch, global and detailed
#------------------------------------------------------------------------------

place: $(FLOW_BUILD)/place.def

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/place.hash
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $@

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/global_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ORFS_RESULTS)/3_place.odb $@

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb
	SIC_ODB=$< SIC_DEF=$@ $(call layout_script,$(FLOW_ROOT)/flow/write_def.tcl) > $(FLOW_BUILD)/place_def.log

$(FLOW_BUILD)/global_place.def: $(FLOW_BUILD)/global_place.odb
	SIC_ODB=$< SIC_DEF=$@ $(call layout_script,$(FLOW_ROOT)/flow/write_def.tcl) > $(FLOW_BUILD)/global_place_def.log

# The DEF that the early sign-off run reads.
early-def: $(FLOW_BUILD)/global_place.def

# Placed timing in func mode at both corners, with ideal clocks.
place-report: $(FLOW_BUILD)/place.odb
	SIC_ODB=$< SIC_SDC=$(FLOW_ROOT)/constraints/func$(FLOW_SDC_SUFFIX).sdc \
	    $(call layout_script,$(FLOW_ROOT)/flow/timing_report.tcl) > $(FLOW_BUILD)/place_timing.log 2>&1
	sed -n '/setup WNS/,$$p' $(FLOW_BUILD)/place_timing.log

#------------------------------------------------------------------------------
# Clock tree and global route
#------------------------------------------------------------------------------

cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_*
	$(ORFS_REPAIR) do-4_1_cts do-4_cts
	cp $(ORFS_RESULTS)/4_cts.odb $@

groute: $(FLOW_BUILD)/groute.odb

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.hash
	rm -f $(ORFS_RESULTS)/5_*
	$(ORFS_REPAIR) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# Clock tree and timing in func mode at both corners, after the tree and
# after global route.
route-report: $(FLOW_BUILD)/groute.odb
	SIC_ODB=$(FLOW_BUILD)/cts.odb SIC_SDC=$(FLOW_ROOT)/constraints/func$(FLOW_SDC_SUFFIX).sdc SIC_PARASITICS=placement \
	    $(call layout_script,$(FLOW_ROOT)/flow/clock_report.tcl) > $(FLOW_BUILD)/cts_timing.log 2>&1
	SIC_ODB=$(FLOW_BUILD)/groute.odb SIC_SDC=$(FLOW_ROOT)/constraints/func$(FLOW_SDC_SUFFIX).sdc SIC_PARASITICS=global_routing \
	    $(call layout_script,$(FLOW_ROOT)/flow/clock_report.tcl) > $(FLOW_BUILD)/groute_timing.log 2>&1
	grep -h -e ' clk latency ' -e ' setup WNS ' $(FLOW_BUILD)/cts_timing.log $(FLOW_BUILD)/groute_timing.log

# The same report on the routed layout with its extracted SPEF: the clock
# tree, hold into every SRAM input class beside the setup slack, and timing.
final-report: $(FINAL_DIR)/batangas_sic.odb
	SIC_ODB=$(FINAL_DIR)/batangas_sic.odb SIC_SDC=$(FLOW_ROOT)/constraints/func$(FLOW_SDC_SUFFIX).sdc SIC_PARASITICS=extracted \
	    SIC_SPEF_SLOW=$(FINAL_DIR)/batangas_sic_slow.spef SIC_SPEF_FAST=$(FINAL_DIR)/batangas_sic_fast.spef \
	    $(call layout_script,$(FLOW_ROOT)/flow/clock_report.tcl) > $(FINAL_DIR)/final_timing.log 2>&1
	sed -n '/^SRAM inputs/,$$p' $(FINAL_DIR)/final_timing.log

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

route: $(FLOW_BUILD)/route.odb

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	$(ORFS_REPAIR) do-5_2_route
	grep -h -e 'Number of violations' -e 'antenna violations' -e 'Total wire length =' $(ORFS_LOGS)/5_2_route.log
	cp $(ORFS_RESULTS)/5_2_route.odb $@

#------------------------------------------------------------------------------
# Fill, final database, GDS, netlist, parasitics and SDC
#------------------------------------------------------------------------------

FINAL_CORNERS = slow fast
FINAL_MODES   = func shift capture

# The final folder from the stock steps' results: DEF, netlist and SDC, the
# GDS with its Activ fill, the parasitics at each corner and the timing of
# every mode and corner. The database is copied last, so that it marks a
# complete stage.
# $(1) the stock steps' results folder, $(2) final folder
define final_outputs
	cp $(1)/6_final.def $(2)/batangas_sic.def
	cp $(1)/6_final.v $(2)/batangas_sic.v
	cp $(1)/6_final.sdc $(2)/batangas_sic.sdc
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/device_fill.py $(1)/6_final.gds $(2)/batangas_sic.gds \
	    > $(2)/device_fill.log 2>&1 || { tail -20 $(2)/device_fill.log; exit 1; }
	cat $(2)/device_fill.log
	SIC_DEF=$(2)/batangas_sic.def SIC_SPEF=$(2)/batangas_sic_typ.spef \
	    $(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit $(FLOW_ROOT)/flow/parasitics.tcl \
	    > $(2)/parasitics.log 2>&1 || { tail -20 $(2)/parasitics.log; exit 1; }
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(2)/batangas_sic_typ.spef > $(2)/batangas_sic_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(2)/batangas_sic_typ.spef > $(2)/batangas_sic_fast.spef
	for mode in $(FINAL_MODES); do for corner in $(FINAL_CORNERS); do \
	    SIC_ODB=$(1)/6_final.odb SIC_SPEF=$(2)/batangas_sic_$$corner.spef SIC_CORNER=$$corner \
	    SIC_SDC=$(FLOW_ROOT)/constraints/$${mode}$(FLOW_SDC_SUFFIX).sdc \
	        $(call layout_script,$(FLOW_ROOT)/flow/final_timing.tcl) > $(2)/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(2)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -h ' final ' $(2)/timing_*.log
	cp $(1)/6_final.odb $(2)/batangas_sic.odb
endef

final: $(FINAL_DIR)/batangas_sic.odb

# The stock final step connects the supplies of the fill cells, and writes
# the database and the DEF before it extracts. The cells leave the global
# Activ density below the kit's 35%, so the GDS alone gets Activ fill in its
# top cell where no cell stands (core margins and macro halos). The kit's
# extraction rules are nominal, so the slow and fast SPEF scale the
# capacitance by 1.12 and 0.88, the spread of its maximum and minimum rule
# sets.
$(FINAL_DIR)/batangas_sic.odb: $(FLOW_BUILD)/final.hash
	rm -rf $(FINAL_DIR) $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	mkdir -p $(FINAL_DIR)
	python3 $(FLOW_FILL_RULES) $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(ORFS_WORK)/fill_rules.json
	$(ORFS_REPAIR) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_REPAIR) do-gds
	$(call final_outputs,$(ORFS_RESULTS),$(FINAL_DIR))

$(FINAL_DIR)/batangas_sic.def $(FINAL_DIR)/batangas_sic.gds: $(FINAL_DIR)/batangas_sic.odb

# The extraction leaves the metal fill out. This run ties the fill to VSS,
# extracts again and times func mode at both corners, as a bound on what the
# fill costs.
FILL_TIMING_DIR = $(FLOW_BUILD)/fill_timing

fill-timing: $(FINAL_DIR)/batangas_sic.odb
	rm -rf $(FILL_TIMING_DIR)
	mkdir -p $(FILL_TIMING_DIR)
	SIC_ODB=$< SIC_DEF=$(FILL_TIMING_DIR)/batangas_sic.def \
	    $(call layout_script,$(FLOW_ROOT)/flow/fill_ground.tcl) > $(FILL_TIMING_DIR)/fill_ground.log 2>&1 \
	    || { tail -20 $(FILL_TIMING_DIR)/fill_ground.log; exit 1; }
	SIC_DEF=$(FILL_TIMING_DIR)/batangas_sic.def SIC_SPEF=$(FILL_TIMING_DIR)/batangas_sic_typ.spef \
	    $(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit $(FLOW_ROOT)/flow/parasitics.tcl \
	    > $(FILL_TIMING_DIR)/parasitics.log 2>&1 || { tail -20 $(FILL_TIMING_DIR)/parasitics.log; exit 1; }
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(FILL_TIMING_DIR)/batangas_sic_typ.spef > $(FILL_TIMING_DIR)/batangas_sic_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(FILL_TIMING_DIR)/batangas_sic_typ.spef > $(FILL_TIMING_DIR)/batangas_sic_fast.spef
	for corner in $(FINAL_CORNERS); do \
	    SIC_ODB=$< SIC_SPEF=$(FILL_TIMING_DIR)/batangas_sic_$$corner.spef SIC_CORNER=$$corner \
	    SIC_SDC=$(FLOW_ROOT)/constraints/func$(FLOW_SDC_SUFFIX).sdc \
	        $(call layout_script,$(FLOW_ROOT)/flow/final_timing.tcl) > $(FILL_TIMING_DIR)/timing_func_$$corner.log 2>&1 \
	        || { tail -20 $(FILL_TIMING_DIR)/timing_func_$$corner.log; exit 1; }; \
	done
	grep -h ' final ' $(FILL_TIMING_DIR)/timing_func_*.log

#------------------------------------------------------------------------------
# Hand-off views: abstract, timing models, pin places
#------------------------------------------------------------------------------

views: $(VIEWS_DIR)/batangas_sic.lef

# Each model is written in a session of its own corner, from the final SDC
# less its set_driving_cell lines, which name the slow library. The writer
# derates the check arcs only, so the block's derates are then carried onto
# the delay arcs too.
# $(1) corner, $(2) SPEF
define view_command
	SIC_ODB=$(FINAL_DIR)/batangas_sic.odb SIC_SPEF=$(2) SIC_CORNER=$(1) \
	SIC_SDC=$(VIEWS_DIR)/batangas_sic.sdc SIC_LIB=$(VIEWS_DIR)/model_$(1).lib \
	    $(call layout_script,$(FLOW_ROOT)/flow/views.tcl) > $(VIEWS_DIR)/views_$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
	python3 $(FLOW_ROOT)/scripts/liberty_derate.py --sdc $(VIEWS_DIR)/batangas_sic.sdc \
	    $(VIEWS_DIR)/model_$(1).lib $(VIEWS_DIR)/batangas_sic_$(1).lib >> $(VIEWS_DIR)/views_$(1).log
endef

$(VIEWS_DIR)/batangas_sic.lef: $(FLOW_BUILD)/views.hash
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FINAL_DIR)/batangas_sic.sdc > $(VIEWS_DIR)/batangas_sic.sdc
	$(call view_command,slow,$(FINAL_DIR)/batangas_sic_slow.spef)
	$(call view_command,typ,$(FINAL_DIR)/batangas_sic_typ.spef)
	$(call view_command,fast,$(FINAL_DIR)/batangas_sic_fast.spef)
	SIC_ODB=$(FINAL_DIR)/batangas_sic.odb SIC_LEF=$(VIEWS_DIR)/batangas_sic.lef.new \
	SIC_PINS=$(VIEWS_DIR)/batangas_sic.pins.tcl \
	    $(call layout_script,$(FLOW_ROOT)/flow/abstract.tcl) > $(VIEWS_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	mv $@.new $@

# The layout and its hand-off views.
layout: final views

#------------------------------------------------------------------------------
# Picture of the placed design
#------------------------------------------------------------------------------

picture: $(FLOW_BUILD)/place.png

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.def $(FLOW_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen SIC_DEF=$< SIC_PICTURE=$@ SIC_PICTURE_SMALL=$(FLOW_BUILD)/place_small.png \
	    $(OPENROAD) -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/picture.log; exit 1; }

#------------------------------------------------------------------------------
# CI: through global placement, then the checks
#------------------------------------------------------------------------------

flow-ci: $(FLOW_BUILD)/global_place.def
	SIC_ODB=$(FLOW_BUILD)/global_place.odb SIC_SDC=$(FLOW_SDC) SIC_LIBS="$(FLOW_CI_LIBS)" \
	    $(call layout_script,$(FLOW_ROOT)/flow/ci_checks.tcl) > $(FLOW_BUILD)/flow_ci.log 2>&1; \
	    status=$$?; grep -v '^ *$$' $(FLOW_BUILD)/flow_ci.log | tail -30; exit $$status
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/global_place.def \
	    --config $(FLOW_CONFIG) --stage global

FLOW_CI_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

#------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
#------------------------------------------------------------------------------

EQUIV_DIR = $(realpath $(dir $(FLOW_BUILD)))/$(notdir $(FLOW_BUILD))/equiv

equiv: $(FLOW_BUILD)/place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(FLOW_ROOT)/tools/equiv.yaml $(EQUIV_DIR)/equiv.yaml
	cp $(FLOW_CI_LIBS) $(EQUIV_DIR)/in/
	cp -r $(FLOW_BUILD)/synth/hints $(EQUIV_DIR)/in/hints
	cd $(FLOW_ROOT) && $(call reference_command,$(EQUIV_DIR)/in/reference.v,$(FLOW_FILES)) > $(EQUIV_DIR)/reference.log 2>&1
	SIC_ODB=$(FLOW_BUILD)/place.odb SIC_NETLIST=$(EQUIV_DIR)/in/placed.v \
	    $(call layout_script,$(FLOW_ROOT)/tools/equiv_netlist.tcl) > $(EQUIV_DIR)/netlist.log 2>&1
	$(call equiv_command,$(EQUIV_DIR)) > $(EQUIV_DIR)/equiv.log 2>&1; \
	    status=$$?; tail -30 $(EQUIV_DIR)/equiv.log; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.hash $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def \
	    $(FLOW_BUILD)/*.png $(FINAL_DIR) $(FILL_TIMING_DIR) $(VIEWS_DIR)
