# =============================================================================
# Makefile : build, test and sign-off targets of batangas_sic
# =============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ROOT)/flow/flow.mk
include $(ROOT)/eco/narrow/narrow.mk
include $(ROOT)/eco/scan_out/scan_out.mk
include $(ROOT)/flow/grade_133/grade.mk
include $(ROOT)/flow/lp/lp.mk
include $(ROOT)/flow/timing_classes.mk
include $(ROOT)/flow/grade_133/checks.mk
include $(ROOT)/flow/lp/checks.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/scripts/checks.mk
include $(ROOT)/scripts/reset_skew.mk
include $(ROOT)/scripts/short_reset.mk
-include $(ROOT)/models/model.mk

SIGNOFF_CONFIG   = signoff/batangas_sic.toml
NARROW_CONFIG    = signoff/batangas_sic_narrow.toml
RELATION_CONFIG  = signoff/batangas_sic_narrow_base.toml
GRADE_CONFIG     = signoff/batangas_sic_133.toml
SIGNOFF_OUT    = build/signoff
# The release bars: nothing may be open, and the record is compared.
SIGNOFF_FLAGS ?= --release

.DEFAULT_GOAL := all

.PHONY: all lint bench model-test tables-check cases-check floorplan-check-fails \
        signoff-function signoff-early signoff signoff-density grade-signoff lp-signoff own-checks ci

# -----------------------------------------------------------------------------
# Everything that the committed files rebuild
# -----------------------------------------------------------------------------

all: layout narrow-layout scan-out-fix grade-layout lp-layout

# -----------------------------------------------------------------------------
# RTL, model and bench
# -----------------------------------------------------------------------------

lint:
	bash scripts/lint.sh

bench:
	bash tb/run.sh

model-test: tables-check cases-check
	python3 -m unittest model/test_model.py

# The committed table package must be what the generator writes
tables-check:
	mkdir -p build/model
	python3 model/sic_tables.py build/model/sic_tables.sv
	cmp build/model/sic_tables.sv rtl/sic_tables.sv

cases-check:
	python3 model/gen_cases.py --check tests/cases

# The floorplan check must reject a rotated bank, stray pins and chains, and
# a spare cell that is loose, driven and loaded
floorplan-check-fails:
	mkdir -p build
	! python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/rotated_bank.def --stage placed \
	    > build/floorplan_bad.log 2>&1
	grep -c . build/floorplan_bad.log
	grep -e 'spare_lane0_inv_0 is PLACED' -e 'input A is not tied' -e 'output Y has loads' build/floorplan_bad.log

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Both revisions to GDS with the scan output fix of release 1.2, the
# 133 MHz grade and the power-recovered base, the whole sign-off of each in
# turn at the release bars, and the project's own checks on each beside
# them on the remaining cores, with the narrowed revision's comparison with
# the base (frozen only). After the four sign-offs run the density rules, in
# their own configuration on the filled GDS of each (drc only, two cores
# each, the four side by side), which fail the target on any broken rule
# that signoff/pending does not hold open. Beside a whole sign-off, four
# density runs filled the machine's 47 GB and the kernel stopped the base's
# sign-off, so they wait for the sign-offs. Every step runs, and the target
# fails if any of them did.
SIGNOFF_JOBS ?= 10
DENSITY_CONFIG = signoff/batangas_sic_density.toml
DENSITY_JOBS  ?= 2

# $(1) revision, $(2) its build folder under build/
density_run = signoff run $(DENSITY_CONFIG) --only drc -j $(DENSITY_JOBS) -D revision=$(1) -D layout=$(2) \
    --out $(SIGNOFF_OUT)/batangas_sic_density-$(1)

signoff: scan-out-fix handoff pictures lp-picture
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	{ $(MAKE) --no-print-directory own-checks; base=$$?; $(MAKE) --no-print-directory narrow-own-checks; \
	  narrow=$$?; $(MAKE) --no-print-directory grade-own-checks; grade=$$?; \
	  $(MAKE) --no-print-directory lp-own-checks; lp=$$?; \
	  echo "OWN CHECKS: base exit $$base, narrowed exit $$narrow, grade exit $$grade, recovered base exit $$lp"; \
	  [ $$base -eq 0 ] && [ $$narrow -eq 0 ] && [ $$grade -eq 0 ] && [ $$lp -eq 0 ]; } \
	    > $(SIGNOFF_OUT)/own_checks.log 2>&1 & checks=$$!; \
	{ signoff run $(RELATION_CONFIG) --only frozen -j 2 --out $(SIGNOFF_OUT)/batangas_sic_narrow_base; code=$$?; \
	  echo "NARROWED AGAINST BASE: exit $$code"; exit $$code; } > $(SIGNOFF_OUT)/relation.log 2>&1 & relation=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic || status=1; \
	signoff run $(NARROW_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic_narrow || status=1; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic_133 || status=1; \
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic_lp || status=1; \
	{ $(call density_run,base,scan_out/base); code=$$?; echo "DENSITY: base exit $$code"; exit $$code; } \
	    > $(SIGNOFF_OUT)/density_base.log 2>&1 & density_base=$$!; \
	{ $(call density_run,narrow,scan_out/narrow); code=$$?; echo "DENSITY: narrowed exit $$code"; exit $$code; } \
	    > $(SIGNOFF_OUT)/density_narrow.log 2>&1 & density_narrow=$$!; \
	{ $(call density_run,grade_133,grade_133); code=$$?; echo "DENSITY: grade exit $$code"; exit $$code; } \
	    > $(SIGNOFF_OUT)/density_grade_133.log 2>&1 & density_grade=$$!; \
	{ $(call density_run,lp,lp); code=$$?; echo "DENSITY: recovered base exit $$code"; exit $$code; } \
	    > $(SIGNOFF_OUT)/density_lp.log 2>&1 & density_lp=$$!; \
	wait $$checks || status=1; \
	wait $$density_base || status=1; \
	wait $$density_narrow || status=1; \
	wait $$density_grade || status=1; \
	wait $$density_lp || status=1; \
	wait $$relation || status=1; \
	grep -h -e '^[A-Z ]*PASS' -e 'FAIL' -e '^OWN CHECKS' $(SIGNOFF_OUT)/own_checks.log; \
	grep -h -e '^SIGNOFF' -e '^DENSITY' -e '^NARROWED' $(SIGNOFF_OUT)/density_*.log $(SIGNOFF_OUT)/relation.log; \
	exit $$status

# The density configuration alone, on both revisions and the grade
signoff-density: scan-out-fix grade-layout
	@status=0; $(call density_run,base,scan_out/base) || status=1; \
	$(call density_run,narrow,scan_out/narrow) || status=1; \
	$(call density_run,grade_133,grade_133) || status=1; exit $$status

# The grade's sign-off alone, as make signoff runs it
grade-signoff: grade-layout handoff-grade
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic_133

# The power-recovered base alone, as make signoff runs it: its whole
# sign-off at the release bars, the density configuration on its filled
# GDS, and its own checks, one after the other. The target fails if any of
# them did.
LP_CONFIG = signoff/batangas_sic_lp.toml

lp-signoff: lp-layout handoff-lp scan-out-fix-base
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic_lp || status=1; \
	$(call density_run,lp,lp) > $(SIGNOFF_OUT)/density_lp.log 2>&1 || status=1; tail -3 $(SIGNOFF_OUT)/density_lp.log; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	exit $$status

.PHONY: lp-signoff lp-picture

lp-picture: lp-layout
	$(call routed_picture,$(LP_BUILD))

# The own checks on the fixed base. The reset and scan checks must also
# reject release 1.1's scan outputs, which follow the chain ends.
FIX_CHECKS = $(MAKE) --no-print-directory -f $(ROOT)/scripts/checks.mk FLOW_BUILD=$(SCAN_FIX_BASE) \
    CHECK_BUILD=$(ROOT)/build/checks SCAN_SHIFT_FLAGS=--gated UNGATED_ODB=$(FINAL_DIR)/batangas_sic.odb

own-checks: scan-out-fix-base
	$(FIX_CHECKS) check-scan check-scan-fails check-xprop check-xprop-fails check-scan-out-fails \
	    check-clocks check-idle-power check-topmetal2 check-topmetal2-fails
	$(MAKE) --no-print-directory scan-out-fix-fails

signoff-early: $(FLOW_BUILD)/global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.def --out $(SIGNOFF_OUT)/early

# -----------------------------------------------------------------------------
# Pictures of both routed revisions and the grade
# -----------------------------------------------------------------------------

.PHONY: pictures

# $(1) build folder
define routed_picture
	QT_QPA_PLATFORM=offscreen SIC_DEF=$(1)/final/batangas_sic.def SIC_PICTURE=$(1)/final.png \
	SIC_PICTURE_SMALL=$(1)/final_small.png $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(1)/final_picture.log 2>&1 || { tail -5 $(1)/final_picture.log; exit 1; }
endef

pictures: scan-out-fix scan-out-pictures grade-picture
	$(call routed_picture,$(SCAN_FIX_BASE))
	$(call routed_picture,$(SCAN_FIX_NARROW))

.PHONY: grade-picture

grade-picture: grade-layout
	$(call routed_picture,$(GRADE_BUILD))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: model-test lint floorplan-check-fails power-table-fails timing-classes-fails check-reset-skew check-reset-skew-fails \
    check-short-reset check-short-reset-fails check-short-reset-early-fails signoff-function flow-ci equiv signoff-early
