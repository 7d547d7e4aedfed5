#==============================================================================
# timing_classes.mk    Failing endpoints of a layout by path class
#==============================================================================

CLASSES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef layout_script
include $(CLASSES_ROOT)/tools/tools.mk
endif

OPENROAD      ?= openroad
SCAN_FIX_BASE ?= $(CLASSES_ROOT)/build/scan_out/base

# A final folder of any layout and the mode constraints to time it with
CLASSES_ODB        ?= $(SCAN_FIX_BASE)/final/batangas_sic.odb
CLASSES_SPEF_DIR   ?= $(patsubst %/,%,$(dir $(CLASSES_ODB)))
CLASSES_SDC_DIR    ?= $(CLASSES_ROOT)/constraints
CLASSES_SDC_SUFFIX ?= _133
CLASSES_OUT        ?= $(CLASSES_ROOT)/build/grade_start/classes
CLASSES_FILL_OUT   ?= $(CLASSES_ROOT)/build/grade_start/fill
CLASSES_FILL_SDCS  ?= $(CLASSES_SDC_DIR)/func$(CLASSES_SDC_SUFFIX).sdc $(CLASSES_ROOT)/constraints/func.sdc
CLASSES_MODES       = func shift capture
CLASSES_CASES       = $(CLASSES_ROOT)/tests/cases/timing_classes
CLASSES_FAILS_OUT  ?= $(CLASSES_ROOT)/build/grade_start/fails

TIMING_CLASSES = python3 $(CLASSES_ROOT)/scripts/timing_classes.py

.PHONY: timing-classes timing-classes-fill timing-classes-fails grade-start grade-start-fill

#------------------------------------------------------------------------------
# Endpoint tables
#------------------------------------------------------------------------------

# $(1) database, $(2) SPEF folder, $(3) SDC, $(4) corner, $(5) check, $(6) table, $(7) bank table or empty
define classes_session
SIC_ODB=$(1) SIC_SPEF=$(2)/batangas_sic_$(4).spef SIC_CORNER=$(4) SIC_CHECK=$(5) SIC_SDC=$(3) \
    SIC_CLASSES_OUT=$(6).txt SIC_BANKS_OUT=$(7) \
    $(call layout_script,$(CLASSES_ROOT)/flow/timing_classes.tcl) > $(6).log 2>&1 \
    || { tail -20 $(6).log; exit 1; }; \
grep -h '^  classes ' $(6).log
endef

# Setup at slow and hold at fast in every mode, with the bank SRAM pins in
# func mode
timing-classes:
	rm -rf $(CLASSES_OUT)
	mkdir -p $(CLASSES_OUT)
	for mode in $(CLASSES_MODES); do \
	    banks=; if [ $$mode = func ]; then banks=$(CLASSES_OUT)/func_banks; fi; \
	    $(call classes_session,$(CLASSES_ODB),$(CLASSES_SPEF_DIR),$(CLASSES_SDC_DIR)/$${mode}$(CLASSES_SDC_SUFFIX).sdc,slow,setup,$(CLASSES_OUT)/$${mode}_setup,$${banks:+$${banks}_setup.txt}) || exit 1; \
	    $(call classes_session,$(CLASSES_ODB),$(CLASSES_SPEF_DIR),$(CLASSES_SDC_DIR)/$${mode}$(CLASSES_SDC_SUFFIX).sdc,fast,hold,$(CLASSES_OUT)/$${mode}_hold,$${banks:+$${banks}_hold.txt}) || exit 1; \
	done
	$(TIMING_CLASSES) $(foreach mode,$(CLASSES_MODES),$(CLASSES_OUT)/$(mode)_setup.txt $(CLASSES_OUT)/$(mode)_hold.txt) \
	    --banks $(CLASSES_OUT)/func_banks_setup.txt $(CLASSES_OUT)/func_banks_hold.txt > $(CLASSES_OUT)/classes.txt
	cat $(CLASSES_OUT)/classes.txt

#------------------------------------------------------------------------------
# Grounded fill
#------------------------------------------------------------------------------

# The fill tied to VSS and extracted as the fill-timing stage does, then
# func mode at slow and fast under each SDC of CLASSES_FILL_SDCS, and the
# classes of the first
timing-classes-fill:
	rm -rf $(CLASSES_FILL_OUT)
	mkdir -p $(CLASSES_FILL_OUT)
	SIC_ODB=$(CLASSES_ODB) SIC_DEF=$(CLASSES_FILL_OUT)/batangas_sic.def \
	    $(call layout_script,$(CLASSES_ROOT)/flow/fill_ground.tcl) > $(CLASSES_FILL_OUT)/fill_ground.log 2>&1 \
	    || { tail -20 $(CLASSES_FILL_OUT)/fill_ground.log; exit 1; }
	grep '^Fill shapes tied to VSS' $(CLASSES_FILL_OUT)/fill_ground.log
	SIC_DEF=$(CLASSES_FILL_OUT)/batangas_sic.def SIC_SPEF=$(CLASSES_FILL_OUT)/batangas_sic_typ.spef \
	    $(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit $(CLASSES_ROOT)/flow/parasitics.tcl \
	    > $(CLASSES_FILL_OUT)/parasitics.log 2>&1 || { tail -20 $(CLASSES_FILL_OUT)/parasitics.log; exit 1; }
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(CLASSES_FILL_OUT)/batangas_sic_typ.spef > $(CLASSES_FILL_OUT)/batangas_sic_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(CLASSES_FILL_OUT)/batangas_sic_typ.spef > $(CLASSES_FILL_OUT)/batangas_sic_fast.spef
	for sdc in $(CLASSES_FILL_SDCS); do for corner in slow fast; do \
	    log=$(CLASSES_FILL_OUT)/timing_$$(basename $$sdc .sdc)_$$corner.log; \
	    SIC_ODB=$(CLASSES_ODB) SIC_SPEF=$(CLASSES_FILL_OUT)/batangas_sic_$$corner.spef SIC_CORNER=$$corner SIC_SDC=$$sdc \
	        $(call layout_script,$(CLASSES_ROOT)/flow/final_timing.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	grep -h ' final ' $(CLASSES_FILL_OUT)/timing_*.log
	$(call classes_session,$(CLASSES_ODB),$(CLASSES_FILL_OUT),$(firstword $(CLASSES_FILL_SDCS)),slow,setup,$(CLASSES_FILL_OUT)/func_setup,$(CLASSES_FILL_OUT)/func_banks_setup.txt)
	$(call classes_session,$(CLASSES_ODB),$(CLASSES_FILL_OUT),$(firstword $(CLASSES_FILL_SDCS)),fast,hold,$(CLASSES_FILL_OUT)/func_hold,$(CLASSES_FILL_OUT)/func_banks_hold.txt)
	$(TIMING_CLASSES) $(CLASSES_FILL_OUT)/func_setup.txt $(CLASSES_FILL_OUT)/func_hold.txt \
	    --banks $(CLASSES_FILL_OUT)/func_banks_setup.txt $(CLASSES_FILL_OUT)/func_banks_hold.txt \
	    > $(CLASSES_FILL_OUT)/classes.txt
	cat $(CLASSES_FILL_OUT)/classes.txt

#------------------------------------------------------------------------------
# Bad tables
#------------------------------------------------------------------------------

# The sorter must stop on a line that it cannot read, on a table that lists
# fewer endpoints than the timer counted, and on an empty table.
timing-classes-fails:
	mkdir -p $(CLASSES_FAILS_OUT)
	for case in unparsed_line short_list empty; do \
	    ! $(TIMING_CLASSES) $(CLASSES_CASES)/$$case.txt > $(CLASSES_FAILS_OUT)/fails_$$case.log 2>&1 \
	        || { echo "FAIL: the sorter passed $$case.txt"; exit 1; }; \
	    cat $(CLASSES_FAILS_OUT)/fails_$$case.log; \
	done
	grep -q 'unparsed line' $(CLASSES_FAILS_OUT)/fails_unparsed_line.log
	grep -q 'the header gives 5' $(CLASSES_FAILS_OUT)/fails_short_list.log
	grep -q 'empty table' $(CLASSES_FAILS_OUT)/fails_empty.log
	@echo "PASS: the sorter refuses all three bad tables"

#------------------------------------------------------------------------------
# Starting point of the 133 MHz grade
#------------------------------------------------------------------------------

# Release 1.2's base layout at 7.5 ns, as make scan-out-fix-base rebuilds it
GRADE_START_BUILD ?= $(CLASSES_ROOT)/build/grade_start
GRADE_START_VARS = CLASSES_ODB=$(SCAN_FIX_BASE)/final/batangas_sic.odb CLASSES_SPEF_DIR=$(SCAN_FIX_BASE)/final \
    CLASSES_OUT=$(GRADE_START_BUILD)/classes CLASSES_FILL_OUT=$(GRADE_START_BUILD)/fill

grade-start: scan-out-fix-base
	$(MAKE) --no-print-directory -f $(CLASSES_ROOT)/flow/timing_classes.mk $(GRADE_START_VARS) timing-classes

grade-start-fill: scan-out-fix-base
	$(MAKE) --no-print-directory -f $(CLASSES_ROOT)/flow/timing_classes.mk $(GRADE_START_VARS) timing-classes-fill
