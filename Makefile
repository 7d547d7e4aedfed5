# =============================================================================
# Makefile : build, test and sign-off targets of batangas_sic
# =============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ROOT)/flow/flow.mk
include $(ROOT)/eco/narrow/narrow.mk
include $(ROOT)/eco/scan_out/scan_out.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/scripts/checks.mk
-include $(ROOT)/models/model.mk

SIGNOFF_CONFIG = signoff/batangas_sic.toml
NARROW_CONFIG  = signoff/batangas_sic_narrow.toml
SIGNOFF_OUT    = build/signoff
# The release bars: nothing may be open, and the record is compared.
SIGNOFF_FLAGS ?= --release

.DEFAULT_GOAL := all

.PHONY: all lint bench model-test tables-check cases-check floorplan-check-fails \
        signoff-function signoff-early signoff signoff-density own-checks ci

# -----------------------------------------------------------------------------
# Everything that the committed files rebuild
# -----------------------------------------------------------------------------

all: layout narrow-layout scan-out-fix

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

# Both revisions to GDS, the whole sign-off of each, and the project's own
# checks on each beside them on the remaining cores. The density rules run
# beside them too, in their own configuration on the filled GDS of each
# revision (drc only, one or two cores each), and fail the target on any
# broken rule that signoff/pending does not hold open. Every step runs, and
# the target fails if any of them did.
SIGNOFF_JOBS ?= 10
DENSITY_CONFIG = signoff/batangas_sic_density.toml
DENSITY_JOBS  ?= 2

# $(1) revision, $(2) its build folder under build/
density_run = signoff run $(DENSITY_CONFIG) --only drc -j $(DENSITY_JOBS) -D revision=$(1) -D layout=$(2) \
    --out $(SIGNOFF_OUT)/batangas_sic_density-$(1)

signoff: layout narrow-layout handoff pictures
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	{ $(MAKE) --no-print-directory own-checks; base=$$?; $(MAKE) --no-print-directory narrow-own-checks; \
	  narrow=$$?; echo "OWN CHECKS: base exit $$base, narrowed exit $$narrow"; \
	  [ $$base -eq 0 ] && [ $$narrow -eq 0 ]; } > $(SIGNOFF_OUT)/own_checks.log 2>&1 & checks=$$!; \
	{ $(call density_run,base,flow); base=$$?; $(call density_run,narrow,narrow); narrow=$$?; \
	  echo "DENSITY: base exit $$base, narrowed exit $$narrow"; \
	  [ $$base -eq 0 ] && [ $$narrow -eq 0 ]; } > $(SIGNOFF_OUT)/density.log 2>&1 & density=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic || status=1; \
	signoff run $(NARROW_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/batangas_sic_narrow || status=1; \
	wait $$checks || status=1; \
	wait $$density || status=1; \
	grep -h -e '^[A-Z ]*PASS' -e 'FAIL' -e '^OWN CHECKS' $(SIGNOFF_OUT)/own_checks.log; \
	grep -h -e '^SIGNOFF' -e '^DENSITY' $(SIGNOFF_OUT)/density.log; \
	exit $$status

# The density configuration alone, on both revisions
signoff-density: layout narrow-layout
	@status=0; $(call density_run,base,flow) || status=1; $(call density_run,narrow,narrow) || status=1; \
	exit $$status

own-checks: check-scan check-scan-fails check-xprop check-xprop-fails check-clocks check-idle-power \
    check-topmetal2 check-topmetal2-fails

signoff-early: $(FLOW_BUILD)/global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.def --out $(SIGNOFF_OUT)/early

# -----------------------------------------------------------------------------
# Pictures of both routed revisions
# -----------------------------------------------------------------------------

.PHONY: pictures

# $(1) build folder
define routed_picture
	QT_QPA_PLATFORM=offscreen SIC_DEF=$(1)/final/batangas_sic.def SIC_PICTURE=$(1)/final.png \
	SIC_PICTURE_SMALL=$(1)/final_small.png $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(1)/final_picture.log 2>&1 || { tail -5 $(1)/final_picture.log; exit 1; }
endef

pictures: layout narrow-layout
	$(call routed_picture,$(FLOW_BUILD))
	$(call routed_picture,$(NARROW_BUILD))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: model-test lint floorplan-check-fails signoff-function flow-ci equiv signoff-early
