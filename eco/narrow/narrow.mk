#==============================================================================
# narrow.mk    Narrowed revision from the base's stitched placement
#==============================================================================

# Included by the top Makefile after flow.mk. The narrowed revision starts
# from the base's database after the scan stitch, gets its own outline, grid
# and east pins, and is then placed, clocked, routed and finished by the
# base's own stages, run on its own build folder.

NARROW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NARROW_BUILD   ?= $(NARROW_ROOT)/build/narrow
NARROW_WORK     = $(NARROW_BUILD)/orfs
NARROW_RESULTS  = $(NARROW_WORK)/results/ihp-sg13g2/batangas_sic/base
NARROW_PINS     = $(NARROW_BUILD)/batangas_sic.pins.tcl
NARROW_INPUTS   = $(NARROW_ROOT)/eco/narrow/outline.tcl $(NARROW_ROOT)/flow/pdn.tcl \
    $(NARROW_ROOT)/flow/tracks.tcl $(FLOW_CONFIG) $(FLOW_SDC_FILES)

NARROW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(NARROW_WORK) \
    SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SIC_PIN_FILE=$(NARROW_PINS) $(LAYOUT_VARS)

# Setup margin of the timing repair after the clock tree and on the global
# routes, in ns. On the narrowed revision's worst paths the routed slack at
# slow comes out up to 0.63 ns below the global routes' estimate (weak
# gates on long nets, at the slow corner's 12% more capacitance), and the
# metal fill tied to ground takes up to 0.19 ns more; without a margin the
# repair leaves those paths alone. At 0.3 ns the layout keeps +0.425 ns of
# setup at slow, and +0.391 ns with the fill grounded (run 31).
NARROW_SETUP_MARGIN ?= 0.3

# The base's stages from the clock tree on, on the narrowed build folder.
# Its placement is made here, so the base's rules for it are set aside.
# Its metal fill has rules of its own (eco/narrow/fill_rules.py).
NARROW_STAGES = $(MAKE) --no-print-directory -f $(NARROW_ROOT)/flow/flow.mk FLOW_BUILD=$(NARROW_BUILD) \
    FLOW_FILL_RULES=$(NARROW_ROOT)/eco/narrow/fill_rules.py \
    FLOW_REPAIR_VARS="SETUP_SLACK_MARGIN=$(NARROW_SETUP_MARGIN)" \
    -o $(NARROW_BUILD)/place.hash -o $(NARROW_BUILD)/place.odb

.PHONY: narrow-place narrow-cts narrow-groute narrow-route narrow-final narrow-layout \
    narrow-route-report narrow-final-report narrow-fill-timing

#------------------------------------------------------------------------------
# Outline and placement
#------------------------------------------------------------------------------

$(NARROW_BUILD)/place.hash: $(FLOW_BUILD)/global_place.odb flow-force
	$(call content_stamp,$@,$(TOOL_VERSIONS),$(FLOW_BUILD)/place.hash $(NARROW_INPUTS))

# The base's database after the pin step holds the stitched chains and no
# repair buffer yet.
$(NARROW_BUILD)/outline.odb: $(NARROW_BUILD)/place.hash
	rm -rf $(NARROW_WORK)
	mkdir -p $(NARROW_RESULTS)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(ORFS_RESULTS)/2_floorplan.sdc $(NARROW_RESULTS)/
	SIC_BASE_ODB=$(ORFS_RESULTS)/3_2_place_iop.odb SIC_FLOW=$(NARROW_ROOT)/flow SIC_PIN_FILE=$(NARROW_PINS) \
	SIC_ODB=$(NARROW_RESULTS)/3_2_place_iop.odb \
	    $(call layout_script,$(NARROW_ROOT)/eco/narrow/outline.tcl) > $(NARROW_BUILD)/outline.log 2>&1 \
	    || { tail -20 $(NARROW_BUILD)/outline.log; exit 1; }
	sed -n '/^Narrowed outline/,$$p' $(NARROW_BUILD)/outline.log
	cp $(NARROW_RESULTS)/3_2_place_iop.odb $@

$(NARROW_BUILD)/global_place.odb: $(NARROW_BUILD)/outline.odb
	rm -f $(NARROW_RESULTS)/3_3_* $(NARROW_RESULTS)/3_4_* $(NARROW_RESULTS)/3_5_* $(NARROW_RESULTS)/3_place*
	$(NARROW_ORFS) do-3_3_place_gp
	cp $(NARROW_RESULTS)/3_3_place_gp.odb $@

$(NARROW_BUILD)/place.odb: $(NARROW_BUILD)/global_place.odb
	$(NARROW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(NARROW_RESULTS)/3_place.odb $@

narrow-place: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) place-report

#------------------------------------------------------------------------------
# Clock tree to the hand-off views
#------------------------------------------------------------------------------

narrow-cts: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) cts

narrow-groute: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) groute

narrow-route-report: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) route-report

narrow-route: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) route

narrow-final: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) final

narrow-final-report: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) final-report

narrow-fill-timing: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) fill-timing

narrow-layout: $(NARROW_BUILD)/place.odb
	$(NARROW_STAGES) layout

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------

# The own checks run on the narrowed layout with the scan output fix of
# release 1.2 (eco/scan_out), and must reject release 1.1's scan outputs.
NARROW_CHECKS = $(MAKE) --no-print-directory -f $(NARROW_ROOT)/scripts/checks.mk \
    FLOW_BUILD=$(SCAN_FIX_NARROW) CHECK_BUILD=$(NARROW_ROOT)/build/checks_narrow \
    SCAN_SHIFT_FLAGS=--gated UNGATED_ODB=$(NARROW_BUILD)/final/batangas_sic.odb

NARROW_FLOORPLAN_CHECK = python3 $(NARROW_ROOT)/scripts/check_floorplan.py --stage placed \
    --base-def $(FLOW_BUILD)/place.def --base-pins $(FLOW_PINS) --pins $(NARROW_PINS)

.PHONY: narrow-own-checks narrow-floorplan-check narrow-floorplan-check-fails

# The reset check's failing case reads only the RTL, so the base runs it.
narrow-own-checks: narrow-floorplan-check narrow-floorplan-check-fails narrow-check-fill narrow-check-fill-fails \
    scan-out-fix-narrow
	$(NARROW_CHECKS) check-scan check-scan-fails check-xprop check-scan-out-fails check-clocks check-idle-power \
	    check-topmetal2 check-topmetal2-fails

# Written here, since the stages' make takes the placed database as old.
$(NARROW_BUILD)/place.def: $(NARROW_BUILD)/place.odb
	SIC_ODB=$< SIC_DEF=$@ $(call layout_script,$(FLOW_ROOT)/flow/write_def.tcl) > $(NARROW_BUILD)/place_def.log

narrow-floorplan-check: $(FLOW_BUILD)/place.def $(NARROW_BUILD)/place.def
	$(NARROW_FLOORPLAN_CHECK) --def $(NARROW_BUILD)/place.def | tail -4

# A west pin moved by one track must fail.
narrow-floorplan-check-fails: narrow-floorplan-check
	mkdir -p $(NARROW_ROOT)/build/checks_narrow
	awk '/^    - pclk \+ NET pclk / { pin = 1 } pin && /FIXED \(/ { $$5 += 420; pin = 0 } { print }' \
	    $(NARROW_BUILD)/place.def > $(NARROW_ROOT)/build/checks_narrow/moved_pin.def
	! $(NARROW_FLOORPLAN_CHECK) --def $(NARROW_ROOT)/build/checks_narrow/moved_pin.def \
	    > $(NARROW_ROOT)/build/checks_narrow/moved_pin.log 2>&1
	grep '^FAIL: pin pclk' $(NARROW_ROOT)/build/checks_narrow/moved_pin.log
	@echo "PASS: the floorplan check rejects the moved pin"

#------------------------------------------------------------------------------
# Grounded fill
#------------------------------------------------------------------------------

.PHONY: narrow-check-fill narrow-check-fill-fails narrow-check-fill-release-1-6

NARROW_TOP    := $(abspath $(firstword $(MAKEFILE_LIST)))
NARROW_SDC     = $(NARROW_ROOT)/constraints/func.sdc
NARROW_PERIOD  = 8.333
NARROW_SLACK_CHECK = python3 $(NARROW_ROOT)/scripts/slack_check.py

# The sign-off extraction leaves the metal fill out. The fill is tied to
# VSS and extracted by the fill timing of the endpoint tables, and func
# mode must then meet setup at slow and hold at fast.
# $(1) final folder, $(2) output folder
define narrow_grounded_fill
	@test -f $(1)/batangas_sic.odb || { echo "GROUNDED FILL FAIL: no routed final database in $(1)"; exit 1; }
	$(MAKE) --no-print-directory -f $(NARROW_ROOT)/flow/timing_classes.mk CLASSES_ODB=$(1)/batangas_sic.odb \
	    CLASSES_FILL_OUT=$(2) CLASSES_FILL_SDCS=$(NARROW_SDC) timing-classes-fill > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
	grep -e '^Fill shapes tied to VSS' -e '^  final ' $(2).log
	grep -q '^Fill shapes tied to VSS: [1-9]' $(2)/fill_ground.log \
	    || { echo "GROUNDED FILL FAIL: the layout carries no metal fill"; exit 1; }
	$(NARROW_SLACK_CHECK) worst --setup $(2)/func_setup.txt --hold $(2)/func_hold.txt --period $(NARROW_PERIOD) \
	    --label "grounded fill"
endef

# The delivered layout: the narrowed revision with the scan output fix
narrow-check-fill: scan-out-fix-narrow
	mkdir -p $(NARROW_ROOT)/build/checks_narrow
	$(call narrow_grounded_fill,$(SCAN_FIX_NARROW)/final,$(NARROW_ROOT)/build/checks_narrow/fill)

# Release 1.6's narrowed layout, which the same stages build again at no
# setup margin in a folder of its own, misses setup at slow with the fill
# grounded and must fail.
NARROW_RELEASE_1_6 = $(NARROW_ROOT)/build/narrow_release_1_6

narrow-check-fill-fails:
	$(MAKE) --no-print-directory -f $(NARROW_TOP) NARROW_BUILD=$(NARROW_RELEASE_1_6) NARROW_SETUP_MARGIN=0 narrow-final
	mkdir -p $(NARROW_ROOT)/build/checks_narrow
	! $(MAKE) --no-print-directory -f $(NARROW_TOP) narrow-check-fill-release-1-6 \
	    > $(NARROW_ROOT)/build/checks_narrow/fill_release_1_6_check.log 2>&1
	grep -e '^Fill shapes tied' -e '^  final ' -e '^  grounded fill ' -e '^FAIL:' -e '^GROUNDED FILL FAIL' \
	    $(NARROW_ROOT)/build/checks_narrow/fill_release_1_6_check.log
	grep -q '^FAIL: setup WNS -' $(NARROW_ROOT)/build/checks_narrow/fill_release_1_6_check.log
	@echo "PASS: the grounded-fill check rejects release 1.6's narrowed layout"

narrow-check-fill-release-1-6:
	$(call narrow_grounded_fill,$(NARROW_RELEASE_1_6)/final,$(NARROW_ROOT)/build/checks_narrow/fill_release_1_6)
