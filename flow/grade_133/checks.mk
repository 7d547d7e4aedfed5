#==============================================================================
# checks.mk    Own checks of the 133 MHz grade
#==============================================================================

GRADE_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GRADE_CHECKS_TOP  := $(abspath $(firstword $(MAKEFILE_LIST)))
ifndef layout_script
include $(GRADE_CHECKS_ROOT)/tools/tools.mk
endif

GRADE_BUILD       ?= $(GRADE_CHECKS_ROOT)/build/grade_133
GRADE_CHECK_BUILD ?= $(GRADE_CHECKS_ROOT)/build/checks_133
GRADE_BASE_PINS   ?= $(GRADE_CHECKS_ROOT)/build/flow/batangas_sic.pins.tcl
SCAN_FIX_BASE     ?= $(GRADE_CHECKS_ROOT)/build/scan_out/base
GRADE_CHECK_THREADS ?= 4

GRADE_SDC    = $(GRADE_CHECKS_ROOT)/constraints/func_133.sdc
GRADE_PERIOD = 7.5

# The newest saved stage, as the base's checks choose it
GRADE_FINAL_ODB  = $(GRADE_BUILD)/final/batangas_sic.odb
GRADE_ODB        = $(firstword $(wildcard $(GRADE_FINAL_ODB) $(GRADE_BUILD)/groute.odb $(GRADE_BUILD)/place.odb))
GRADE_SPEF       = $(if $(filter $(GRADE_FINAL_ODB),$(GRADE_ODB)),$(GRADE_BUILD)/final/batangas_sic_CORNER.spef)
GRADE_PARASITICS = $(if $(findstring groute,$(GRADE_ODB)),global_routing,placement)

GRADE_BASE_CHECKS = $(MAKE) --no-print-directory -f $(GRADE_CHECKS_ROOT)/scripts/checks.mk \
    FLOW_BUILD=$(GRADE_BUILD) CHECK_BUILD=$(GRADE_CHECK_BUILD) CHECK_SDC=$(GRADE_SDC) SCAN_SHIFT_FLAGS=--gated

SLACK_CHECK = python3 $(GRADE_CHECKS_ROOT)/scripts/slack_check.py

GRADE_BASE_CHECK_NAMES = scan scan-fails xprop clocks clocks-fails idle-power topmetal2 topmetal2-fails
GRADE_CHECK_NAMES = floorplan floorplan-fails scan scan-fails xprop clocks clocks-fails sram-pins sram-pins-fails \
    fill fill-fails idle-power topmetal2 topmetal2-fails
GRADE_CHECK_TARGETS = $(addprefix grade-check-,$(GRADE_CHECK_NAMES))

.PHONY: grade-own-checks grade-check-stage $(GRADE_CHECK_TARGETS)

#------------------------------------------------------------------------------
# All checks
#------------------------------------------------------------------------------

# Every check runs, on GRADE_CHECK_THREADS threads, and the target fails if
# any of them did. The base's fixed layout comes first, because the failing
# case of the grounded-fill check is timed on it.
grade-own-checks: scan-out-fix-base
	@mkdir -p $(GRADE_CHECK_BUILD)
	@rm -f $(GRADE_CHECK_BUILD)/summary.txt
	@status=0; for target in $(GRADE_CHECK_TARGETS); do \
	    echo "==== $$target"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(GRADE_CHECKS_TOP) TOOL_THREADS=$(GRADE_CHECK_THREADS) \
	        SIM_THREADS=$(GRADE_CHECK_THREADS) $$target; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf '  %-30s %s %6d s\n' $$target $$verdict $$(( $$(date +%s) - start )) \
	        >> $(GRADE_CHECK_BUILD)/summary.txt; \
	done; \
	echo "Own checks of the 133 MHz grade on $(GRADE_ODB)"; \
	cat $(GRADE_CHECK_BUILD)/summary.txt; \
	exit $$status

grade-check-stage:
	@test -n "$(GRADE_ODB)" || { echo "FAIL: no saved layout stage under $(GRADE_BUILD)"; exit 1; }
	@echo "stage: $(GRADE_ODB)"

#------------------------------------------------------------------------------
# Floorplan, pins, chains and spare cells
#------------------------------------------------------------------------------

# A stage before the final one gets its DEF written here.
GRADE_DEF = $(if $(filter $(GRADE_FINAL_ODB),$(GRADE_ODB)),$(GRADE_BUILD)/final/batangas_sic.def,\
    $(GRADE_CHECK_BUILD)/stage.def)

$(GRADE_CHECK_BUILD)/stage.def: $(GRADE_ODB) | grade-check-stage
	mkdir -p $(GRADE_CHECK_BUILD)
	SIC_ODB=$(GRADE_ODB) SIC_DEF=$@.new $(call layout_script,$(GRADE_CHECKS_ROOT)/flow/write_def.tcl) \
	    > $(GRADE_CHECK_BUILD)/stage_def.log 2>&1 || { tail -5 $(GRADE_CHECK_BUILD)/stage_def.log; exit 1; }
	mv $@.new $@

# The grade is the base's drop-in, so its pins must stand where the base's
# pin file puts them, and its own pin file must equal that file.
GRADE_FLOORPLAN_CHECK = python3 $(GRADE_CHECKS_ROOT)/scripts/check_floorplan.py --stage placed \
    --config $(GRADE_CHECKS_ROOT)/flow/config_133.mk --base-pins $(GRADE_BASE_PINS) \
    --pins $(GRADE_BUILD)/batangas_sic.pins.tcl --gated

grade-check-floorplan: $(GRADE_DEF)
	$(GRADE_FLOORPLAN_CHECK) --def $(GRADE_DEF)

# A west pin moved by one track must fail.
grade-check-floorplan-fails: $(GRADE_DEF)
	mkdir -p $(GRADE_CHECK_BUILD)/floorplan_bad
	awk '/^    - pclk \+ NET pclk / { pin = 1 } pin && /FIXED \(/ { $$5 += 420; pin = 0 } { print }' \
	    $(GRADE_DEF) > $(GRADE_CHECK_BUILD)/floorplan_bad/moved_pin.def
	! $(GRADE_FLOORPLAN_CHECK) --def $(GRADE_CHECK_BUILD)/floorplan_bad/moved_pin.def \
	    > $(GRADE_CHECK_BUILD)/floorplan_bad/moved_pin.log 2>&1
	grep '^FAIL: pin pclk' $(GRADE_CHECK_BUILD)/floorplan_bad/moved_pin.log
	@echo "PASS: the floorplan check rejects the moved pin"

#------------------------------------------------------------------------------
# Scan, reset, clock tree, idle power and TopMetal2
#------------------------------------------------------------------------------

$(addprefix grade-check-,$(GRADE_BASE_CHECK_NAMES)): grade-check-%: grade-check-stage
	$(GRADE_BASE_CHECKS) check-$*

#------------------------------------------------------------------------------
# Bank SRAM input pins
#------------------------------------------------------------------------------

PINS_BUILD = $(GRADE_CHECK_BUILD)/sram_pins

# $(1) corner, $(2) check
define pins_session
	SIC_ODB=$(GRADE_ODB) SIC_SPEF=$(subst CORNER,$(1),$(GRADE_SPEF)) SIC_PARASITICS=$(GRADE_PARASITICS) \
	SIC_CORNER=$(1) SIC_CHECK=$(2) SIC_SDC=$(GRADE_SDC) SIC_CLASSES_OUT=$(PINS_BUILD)/func_$(2).txt \
	SIC_BANKS_OUT=$(PINS_BUILD)/func_banks_$(2).txt \
	    $(call layout_script,$(GRADE_CHECKS_ROOT)/flow/timing_classes.tcl) > $(PINS_BUILD)/func_$(2).log 2>&1 \
	    || { tail -20 $(PINS_BUILD)/func_$(2).log; exit 1; }
	grep -h '^  classes ' $(PINS_BUILD)/func_$(2).log
endef

grade-check-sram-pins: grade-check-stage
	rm -rf $(PINS_BUILD)
	mkdir -p $(PINS_BUILD)
	$(call pins_session,slow,setup)
	$(call pins_session,fast,hold)
	$(SLACK_CHECK) banks --setup $(PINS_BUILD)/func_banks_setup.txt --hold $(PINS_BUILD)/func_banks_hold.txt

# A hold table with one short pin class must fail.
PINS_CASES = $(GRADE_CHECKS_ROOT)/tests/cases/sram_pins

grade-check-sram-pins-fails:
	mkdir -p $(GRADE_CHECK_BUILD)/sram_pins_bad
	! $(SLACK_CHECK) banks --setup $(PINS_CASES)/setup.txt --hold $(PINS_CASES)/hold_negative.txt \
	    > $(GRADE_CHECK_BUILD)/sram_pins_bad/check.log
	grep -e '^FAIL: bank 5 A_DIN: hold slack -0.021 ns' -e '^SRAM PINS FAIL' $(GRADE_CHECK_BUILD)/sram_pins_bad/check.log
	@echo "PASS: the SRAM pin check rejects the negative hold row"

#------------------------------------------------------------------------------
# Grounded fill
#------------------------------------------------------------------------------

# The sign-off extraction leaves the metal fill out. The fill is tied to
# VSS and extracted by the fill timing of the endpoint tables, and func
# mode at 7.5 ns must then meet setup at slow and hold at fast.
# $(1) final folder, $(2) output folder
define grounded_fill
	@test -f $(1)/batangas_sic.odb || { echo "GROUNDED FILL FAIL: no routed final database in $(1)"; exit 1; }
	$(MAKE) --no-print-directory -f $(GRADE_CHECKS_ROOT)/flow/timing_classes.mk CLASSES_ODB=$(1)/batangas_sic.odb \
	    CLASSES_FILL_OUT=$(2) CLASSES_FILL_SDCS=$(GRADE_SDC) timing-classes-fill > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
	grep -e '^Fill shapes tied to VSS' -e '^  final ' $(2).log
	grep -q '^Fill shapes tied to VSS: [1-9]' $(2)/fill_ground.log \
	    || { echo "GROUNDED FILL FAIL: the layout carries no metal fill"; exit 1; }
	$(SLACK_CHECK) worst --setup $(2)/func_setup.txt --hold $(2)/func_hold.txt --period $(GRADE_PERIOD) \
	    --label "grounded fill"
endef

grade-check-fill:
	mkdir -p $(GRADE_CHECK_BUILD)
	$(call grounded_fill,$(GRADE_BUILD)/final,$(GRADE_CHECK_BUILD)/fill)

# Release 1.2's base was built for 8.333 ns and misses 7.5 ns with the fill
# grounded.
grade-check-fill-fails: scan-out-fix-base
	mkdir -p $(GRADE_CHECK_BUILD)
	! $(MAKE) --no-print-directory -f $(GRADE_CHECKS_TOP) GRADE_CHECK_BUILD=$(GRADE_CHECK_BUILD) \
	    grade-check-fill-base > $(GRADE_CHECK_BUILD)/fill_base_check.log 2>&1
	grep -e '^Fill shapes tied' -e '^  final ' -e '^  grounded fill ' -e '^FAIL:' -e '^GROUNDED FILL FAIL' \
	    $(GRADE_CHECK_BUILD)/fill_base_check.log
	grep -q '^FAIL: setup WNS -' $(GRADE_CHECK_BUILD)/fill_base_check.log
	@echo "PASS: the grounded-fill check rejects release 1.2's base at $(GRADE_PERIOD) ns"

.PHONY: grade-check-fill-base

grade-check-fill-base:
	$(call grounded_fill,$(SCAN_FIX_BASE)/final,$(GRADE_CHECK_BUILD)/fill_base)
