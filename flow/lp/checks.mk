#==============================================================================
# checks.mk    Own checks of the power-recovered base
#==============================================================================

LP_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LP_CHECKS_TOP  := $(abspath $(firstword $(MAKEFILE_LIST)))
ifndef layout_script
include $(LP_CHECKS_ROOT)/tools/tools.mk
endif

LP_BUILD       ?= $(LP_CHECKS_ROOT)/build/lp
LP_CHECK_BUILD ?= $(LP_CHECKS_ROOT)/build/checks_lp
LP_BASE_PINS   ?= $(LP_CHECKS_ROOT)/build/flow/batangas_sic.pins.tcl
SCAN_FIX_BASE     ?= $(LP_CHECKS_ROOT)/build/scan_out/base
LP_CHECK_THREADS ?= 4

LP_SDC    = $(LP_CHECKS_ROOT)/constraints/func.sdc
LP_PERIOD = 8.333

# The newest saved stage, as the base's checks choose it
LP_FINAL_ODB  = $(LP_BUILD)/final/batangas_sic.odb
LP_ODB        = $(firstword $(wildcard $(LP_FINAL_ODB) $(LP_BUILD)/groute.odb $(LP_BUILD)/place.odb))
LP_SPEF       = $(if $(filter $(LP_FINAL_ODB),$(LP_ODB)),$(LP_BUILD)/final/batangas_sic_CORNER.spef)
LP_PARASITICS = $(if $(findstring groute,$(LP_ODB)),global_routing,placement)

LP_BASE_CHECKS = $(MAKE) --no-print-directory -f $(LP_CHECKS_ROOT)/scripts/checks.mk \
    FLOW_BUILD=$(LP_BUILD) CHECK_BUILD=$(LP_CHECK_BUILD) CHECK_SDC=$(LP_SDC) SCAN_SHIFT_FLAGS=--gated

LP_SLACK_CHECK = python3 $(LP_CHECKS_ROOT)/scripts/slack_check.py

LP_BASE_CHECK_NAMES = scan scan-fails xprop clocks clocks-fails idle-power topmetal2 topmetal2-fails
LP_CHECK_NAMES = floorplan floorplan-fails scan scan-fails xprop clocks clocks-fails sram-pins sram-pins-fails \
    fill fill-fails idle-power topmetal2 topmetal2-fails
LP_CHECK_TARGETS = $(addprefix lp-check-,$(LP_CHECK_NAMES)) power-table-fails

.PHONY: lp-own-checks lp-check-stage $(LP_CHECK_TARGETS) power-table-fails

#------------------------------------------------------------------------------
# All checks
#------------------------------------------------------------------------------

# Every check runs, on LP_CHECK_THREADS threads, and the target fails if
# any of them did. The base's layout comes first, since the floorplan check
# compares the pins with the base's pin file.
lp-own-checks: scan-out-fix-base
	@mkdir -p $(LP_CHECK_BUILD)
	@rm -f $(LP_CHECK_BUILD)/summary.txt
	@status=0; for target in $(LP_CHECK_TARGETS); do \
	    echo "==== $$target"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(LP_CHECKS_TOP) TOOL_THREADS=$(LP_CHECK_THREADS) \
	        SIM_THREADS=$(LP_CHECK_THREADS) $$target; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf '  %-30s %s %6d s\n' $$target $$verdict $$(( $$(date +%s) - start )) \
	        >> $(LP_CHECK_BUILD)/summary.txt; \
	done; \
	echo "Own checks of the power-recovered base on $(LP_ODB)"; \
	cat $(LP_CHECK_BUILD)/summary.txt; \
	exit $$status

lp-check-stage:
	@test -n "$(LP_ODB)" || { echo "FAIL: no saved layout stage under $(LP_BUILD)"; exit 1; }
	@echo "stage: $(LP_ODB)"

#------------------------------------------------------------------------------
# Floorplan, pins, chains and spare cells
#------------------------------------------------------------------------------

# A stage before the final one gets its DEF written here.
LP_DEF = $(if $(filter $(LP_FINAL_ODB),$(LP_ODB)),$(LP_BUILD)/final/batangas_sic.def,\
    $(LP_CHECK_BUILD)/stage.def)

$(LP_CHECK_BUILD)/stage.def: $(LP_ODB) | lp-check-stage
	mkdir -p $(LP_CHECK_BUILD)
	SIC_ODB=$(LP_ODB) SIC_DEF=$@.new $(call layout_script,$(LP_CHECKS_ROOT)/flow/write_def.tcl) \
	    > $(LP_CHECK_BUILD)/stage_def.log 2>&1 || { tail -5 $(LP_CHECK_BUILD)/stage_def.log; exit 1; }
	mv $@.new $@

# The recovered base is the base's drop-in, so its pins must stand where the base's
# pin file puts them, and its own pin file must equal that file.
LP_FLOORPLAN_CHECK = python3 $(LP_CHECKS_ROOT)/scripts/check_floorplan.py --stage placed \
    --config $(LP_CHECKS_ROOT)/flow/config_lp.mk --base-pins $(LP_BASE_PINS) \
    --pins $(LP_BUILD)/batangas_sic.pins.tcl --gated

lp-check-floorplan: $(LP_DEF)
	$(LP_FLOORPLAN_CHECK) --def $(LP_DEF)

# A west pin moved by one track must fail.
lp-check-floorplan-fails: $(LP_DEF)
	mkdir -p $(LP_CHECK_BUILD)/floorplan_bad
	awk '/^    - pclk \+ NET pclk / { pin = 1 } pin && /FIXED \(/ { $$5 += 420; pin = 0 } { print }' \
	    $(LP_DEF) > $(LP_CHECK_BUILD)/floorplan_bad/moved_pin.def
	! $(LP_FLOORPLAN_CHECK) --def $(LP_CHECK_BUILD)/floorplan_bad/moved_pin.def \
	    > $(LP_CHECK_BUILD)/floorplan_bad/moved_pin.log 2>&1
	grep '^FAIL: pin pclk' $(LP_CHECK_BUILD)/floorplan_bad/moved_pin.log
	@echo "PASS: the floorplan check rejects the moved pin"

#------------------------------------------------------------------------------
# Scan, reset, clock tree, idle power and TopMetal2
#------------------------------------------------------------------------------

$(addprefix lp-check-,$(LP_BASE_CHECK_NAMES)): lp-check-%: lp-check-stage
	$(LP_BASE_CHECKS) check-$*

#------------------------------------------------------------------------------
# Bank SRAM input pins
#------------------------------------------------------------------------------

LP_PINS_BUILD = $(LP_CHECK_BUILD)/sram_pins

# $(1) corner, $(2) check
define lp_pins_session
	SIC_ODB=$(LP_ODB) SIC_SPEF=$(subst CORNER,$(1),$(LP_SPEF)) SIC_PARASITICS=$(LP_PARASITICS) \
	SIC_CORNER=$(1) SIC_CHECK=$(2) SIC_SDC=$(LP_SDC) SIC_CLASSES_OUT=$(LP_PINS_BUILD)/func_$(2).txt \
	SIC_BANKS_OUT=$(LP_PINS_BUILD)/func_banks_$(2).txt \
	    $(call layout_script,$(LP_CHECKS_ROOT)/flow/timing_classes.tcl) > $(LP_PINS_BUILD)/func_$(2).log 2>&1 \
	    || { tail -20 $(LP_PINS_BUILD)/func_$(2).log; exit 1; }
	grep -h '^  classes ' $(LP_PINS_BUILD)/func_$(2).log
endef

lp-check-sram-pins: lp-check-stage
	rm -rf $(LP_PINS_BUILD)
	mkdir -p $(LP_PINS_BUILD)
	$(call lp_pins_session,slow,setup)
	$(call lp_pins_session,fast,hold)
	$(LP_SLACK_CHECK) banks --setup $(LP_PINS_BUILD)/func_banks_setup.txt --hold $(LP_PINS_BUILD)/func_banks_hold.txt

# A hold table with one short pin class must fail.
LP_PINS_CASES = $(LP_CHECKS_ROOT)/tests/cases/sram_pins

lp-check-sram-pins-fails:
	mkdir -p $(LP_CHECK_BUILD)/sram_pins_bad
	! $(LP_SLACK_CHECK) banks --setup $(LP_PINS_CASES)/setup.txt --hold $(LP_PINS_CASES)/hold_negative.txt \
	    > $(LP_CHECK_BUILD)/sram_pins_bad/check.log
	grep -e '^FAIL: bank 5 A_DIN: hold slack -0.021 ns' -e '^SRAM PINS FAIL' $(LP_CHECK_BUILD)/sram_pins_bad/check.log
	@echo "PASS: the SRAM pin check rejects the negative hold row"

#------------------------------------------------------------------------------
# Grounded fill, by class
#------------------------------------------------------------------------------

# The sign-off extraction leaves the metal fill out. The fill is tied to
# VSS and extracted by the fill timing of the endpoint tables, and func
# mode must then meet setup at slow and hold at fast (design review PR-2).
# The tables are then written again with every endpoint under 1.0 ns of
# setup slack and 0.3 ns of hold slack, and sorted by class, so that each
# class shows its own margin.
# $(1) final folder, $(2) output folder, $(3) func SDC, $(4) its period
define lp_grounded_fill
	@test -f $(1)/batangas_sic.odb || { echo "GROUNDED FILL FAIL: no routed final database in $(1)"; exit 1; }
	$(MAKE) --no-print-directory -f $(LP_CHECKS_ROOT)/flow/timing_classes.mk CLASSES_ODB=$(1)/batangas_sic.odb \
	    CLASSES_FILL_OUT=$(2) CLASSES_FILL_SDCS=$(3) timing-classes-fill > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
	grep -e '^Fill shapes tied to VSS' -e '^  final ' $(2).log
	grep -q '^Fill shapes tied to VSS: [1-9]' $(2)/fill_ground.log \
	    || { echo "GROUNDED FILL FAIL: the layout carries no metal fill"; exit 1; }
	$(LP_SLACK_CHECK) worst --setup $(2)/func_setup.txt --hold $(2)/func_hold.txt --period $(4) \
	    --label "grounded fill"
	for check in "slow setup 1.0" "fast hold 0.3"; do set -- $$check; \
	    SIC_ODB=$(1)/batangas_sic.odb SIC_SPEF=$(2)/batangas_sic_$$1.spef SIC_CORNER=$$1 SIC_CHECK=$$2 \
	    SIC_SDC=$(3) SIC_SLACK_MAX=$$3 SIC_CLASSES_OUT=$(2)/margins_$$2.txt SIC_BANKS_OUT=$(2)/margins_banks_$$2.txt \
	        $(call layout_script,$(LP_CHECKS_ROOT)/flow/timing_classes.tcl) > $(2)/margins_$$2.log 2>&1 \
	        || { tail -20 $(2)/margins_$$2.log; exit 1; }; \
	done
	$(TIMING_CLASSES_SORT) --margins $(2)/margins_setup.txt $(2)/margins_hold.txt \
	    --banks $(2)/margins_banks_setup.txt $(2)/margins_banks_hold.txt
endef

TIMING_CLASSES_SORT = python3 $(LP_CHECKS_ROOT)/scripts/timing_classes.py

lp-check-fill:
	mkdir -p $(LP_CHECK_BUILD)
	$(call lp_grounded_fill,$(LP_BUILD)/final,$(LP_CHECK_BUILD)/fill,$(LP_SDC),$(LP_PERIOD))

# The recovered base, built for 8.333 ns, misses 7.5 ns with the fill
# grounded.
LP_BAD_SDC    = $(LP_CHECKS_ROOT)/constraints/func_133.sdc
LP_BAD_PERIOD = 7.5

lp-check-fill-fails:
	mkdir -p $(LP_CHECK_BUILD)
	! $(MAKE) --no-print-directory -f $(LP_CHECKS_TOP) LP_CHECK_BUILD=$(LP_CHECK_BUILD) \
	    lp-check-fill-short > $(LP_CHECK_BUILD)/fill_short_check.log 2>&1
	grep -e '^Fill shapes tied' -e '^  final ' -e '^  grounded fill ' -e '^FAIL:' -e '^GROUNDED FILL FAIL' \
	    $(LP_CHECK_BUILD)/fill_short_check.log
	grep -q '^FAIL: setup WNS -' $(LP_CHECK_BUILD)/fill_short_check.log
	@echo "PASS: the grounded-fill check rejects the recovered base at $(LP_BAD_PERIOD) ns"

.PHONY: lp-check-fill-short

lp-check-fill-short:
	$(call lp_grounded_fill,$(LP_BUILD)/final,$(LP_CHECK_BUILD)/fill_short,$(LP_BAD_SDC),$(LP_BAD_PERIOD))

#------------------------------------------------------------------------------
# Power tables
#------------------------------------------------------------------------------

# The power table script must stop on a table with another header, on a
# row cut short and on an instance that the netlist does not hold.
POWER_TABLE_CASES = $(LP_CHECKS_ROOT)/tests/cases/power_table

power-table-fails:
	mkdir -p $(LP_CHECK_BUILD)/power_table_bad
	for case in bad_header short_row unknown_instance; do \
	    ! python3 $(LP_CHECKS_ROOT)/scripts/power_table.py --instances $(POWER_TABLE_CASES)/$$case.tsv \
	        --netlist $(POWER_TABLE_CASES)/netlist.v > $(LP_CHECK_BUILD)/power_table_bad/$$case.log 2>&1 \
	        || { echo "FAIL: the power table script passed $$case.tsv"; exit 1; }; \
	    cat $(LP_CHECK_BUILD)/power_table_bad/$$case.log; \
	done
	grep -q 'unexpected header' $(LP_CHECK_BUILD)/power_table_bad/bad_header.log
	grep -q 'without six fields' $(LP_CHECK_BUILD)/power_table_bad/short_row.log
	grep -q 'not in the netlist' $(LP_CHECK_BUILD)/power_table_bad/unknown_instance.log
	@echo "PASS: the power table script refuses all three bad inputs"
