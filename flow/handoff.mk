#==============================================================================
# handoff.mk    Hand-off views of the base and narrowed revisions
#==============================================================================

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR   = $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK  = $(HANDOFF_ROOT)/build/handoff_work
NARROW_BUILD ?= $(HANDOFF_ROOT)/build/narrow

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift capture
HANDOFF_FINAL   = batangas_sic.odb batangas_sic.def batangas_sic.gds batangas_sic.v \
    $(foreach corner,$(HANDOFF_CORNERS),batangas_sic_$(corner).spef)
HANDOFF_VIEWS   = batangas_sic.lef batangas_sic.pins.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),batangas_sic_$(corner).lib)

HANDOFF_RUN_base   = make layout, base revision
HANDOFF_RUN_narrow = make narrow-layout, narrowed revision

.PHONY: handoff handoff-base handoff-narrow handoff-check-fails

#------------------------------------------------------------------------------
# Timing model check
#------------------------------------------------------------------------------

# Port and clock pairs
CHECK_INPUTS  = smp_valid clk smp_data[0] clk det_req_valid clk desc_valid clk psel pclk pwdata[0] pclk
CHECK_OUTPUTS = det_rsp_valid clk done_valid clk prdata[0] pclk

# The models are written with ideal port slews, so 0 ns reads each table at
# its first point. 0.2 ns lies between table points and tests the
# interpolation at a slew that a driven port can have.
CHECK_SLEWS  = 0 0.2
CHECK_LOAD  := $(shell sed -n 's/^set_load \([0-9.]*\) .*/\1/p' $(HANDOFF_ROOT)/constraints/batangas_sic.sdc)
CHECK_BOUND  = --bound-ps 20 --bound-percent 1

# $(1) folder of the database and SPEF, $(2) SDC, $(3) work folder
define port_timing
	for corner in $(HANDOFF_CORNERS); do \
	    SIC_ODB=$(1)/batangas_sic.odb SIC_SPEF=$(1)/batangas_sic_$$corner.spef SIC_CORNER=$$corner SIC_SDC=$(2) \
	    SIC_INPUTS='$(CHECK_INPUTS)' SIC_OUTPUTS='$(CHECK_OUTPUTS)' SIC_SLEWS='$(CHECK_SLEWS)' \
	    SIC_LOAD=$(CHECK_LOAD) SIC_TIMES=$(3)/times_$$corner.tsv \
	        $(call layout_script,$(HANDOFF_ROOT)/flow/liberty_check.tcl) > $(3)/liberty_check_$$corner.log 2>&1 \
	        || { tail -20 $(3)/liberty_check_$$corner.log; exit 1; }; \
	done
endef

# $(1) folder of the models, $(2) work folder
check_corners = $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner),$(1)/batangas_sic_$(corner).lib,$(2)/times_$(corner).tsv)

#------------------------------------------------------------------------------
# One revision
#------------------------------------------------------------------------------

# The pin file from the final database must match the one that the
# floorplan placed, less its comment lines. Each mode's SDC is written with
# its sourced files resolved. The timing check reads the hand-off copies of
# the database and SPEF, with the func SDC less its set_driving_cell lines,
# as the models were made.
# $(1) revision, $(2) its build folder
define handoff_views
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(addprefix $(2)/final/,$(HANDOFF_FINAL)) $(addprefix $(2)/views/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/$(1)/
	grep -v '^#' $(2)/batangas_sic.pins.tcl | sort > $(HANDOFF_WORK)/$(1)/pins_placed.txt
	sort $(2)/views/batangas_sic.pins.tcl > $(HANDOFF_WORK)/$(1)/pins_final.txt
	diff $(HANDOFF_WORK)/$(1)/pins_placed.txt $(HANDOFF_WORK)/$(1)/pins_final.txt > $(HANDOFF_WORK)/$(1)/pins.diff \
	    || { echo "Pins of the final database differ from $(2)/batangas_sic.pins.tcl"; head $(HANDOFF_WORK)/$(1)/pins.diff; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	    python3 $(HANDOFF_ROOT)/scripts/handoff_sdc.py $(HANDOFF_ROOT)/constraints/$$mode.sdc \
	        $(HANDOFF_DIR)/$(1)/batangas_sic_$$mode.sdc || exit 1; \
	done
	python3 $(HANDOFF_ROOT)/scripts/handoff_sdc.py --drop set_driving_cell $(HANDOFF_ROOT)/constraints/func.sdc \
	    $(HANDOFF_WORK)/$(1)/func_views.sdc
	$(call port_timing,$(HANDOFF_DIR)/$(1),$(HANDOFF_WORK)/$(1)/func_views.sdc,$(HANDOFF_WORK)/$(1))
	python3 $(HANDOFF_ROOT)/scripts/liberty_compare.py compare --revision $(1) $(CHECK_BOUND) \
	    $(call check_corners,$(HANDOFF_DIR)/$(1),$(HANDOFF_WORK)/$(1)) --output $(HANDOFF_DIR)/$(1)/liberty_check.txt
	python3 $(HANDOFF_ROOT)/scripts/manifest.py $(HANDOFF_DIR)/$(1) --root $(HANDOFF_ROOT) --revision $(1) \
	    --build $(patsubst $(HANDOFF_ROOT)/%,%,$(2)) --run '$(HANDOFF_RUN_$(1))' \
	    --stage final=$(2)/final.hash --stage views=$(2)/views.hash \
	    $(foreach file,$(HANDOFF_FINAL),--file $(file)=final) $(foreach file,$(HANDOFF_VIEWS),--file $(file)=views) \
	    $(foreach mode,$(HANDOFF_MODES),--file 'batangas_sic_$(mode).sdc=hand-off, constraints/$(mode).sdc resolved') \
	    --file 'liberty_check.txt=hand-off, timing models against the block'
endef

#------------------------------------------------------------------------------
# Both revisions
#------------------------------------------------------------------------------

handoff: handoff-base handoff-narrow

handoff-base: $(FINAL_DIR)/batangas_sic.odb $(VIEWS_DIR)/batangas_sic.lef
	$(call handoff_views,base,$(FLOW_BUILD))

# The narrowed stages run in a make of their own, so they are brought up
# to date through their phony target.
handoff-narrow: narrow-layout
	$(call handoff_views,narrow,$(NARROW_BUILD))

#------------------------------------------------------------------------------
# Failure test of the model check
#------------------------------------------------------------------------------

# A slow model whose smp_valid setup is 5% long must fail with exit code 1,
# while the same timing against the model as written passes.
handoff-check-fails: $(VIEWS_DIR)/batangas_sic.lef
	rm -rf $(HANDOFF_WORK)/check_fails
	mkdir -p $(HANDOFF_WORK)/check_fails
	python3 $(HANDOFF_ROOT)/scripts/handoff_sdc.py --drop set_driving_cell $(HANDOFF_ROOT)/constraints/func.sdc \
	    $(HANDOFF_WORK)/check_fails/func_views.sdc
	$(call port_timing,$(FINAL_DIR),$(HANDOFF_WORK)/check_fails/func_views.sdc,$(HANDOFF_WORK)/check_fails)
	for corner in $(HANDOFF_CORNERS); do \
	    python3 $(HANDOFF_ROOT)/scripts/liberty_compare.py scale --lib $(VIEWS_DIR)/batangas_sic_$$corner.lib \
	        --pin smp_valid --timing-type setup_rising --factor 1.05 \
	        --output $(HANDOFF_WORK)/check_fails/batangas_sic_$$corner.lib || exit 1; \
	done
	python3 $(HANDOFF_ROOT)/scripts/liberty_compare.py compare --revision 'base, models as written' $(CHECK_BOUND) \
	    $(call check_corners,$(VIEWS_DIR),$(HANDOFF_WORK)/check_fails) --output $(HANDOFF_WORK)/check_fails/written.txt
	python3 $(HANDOFF_ROOT)/scripts/liberty_compare.py compare --revision 'base, smp_valid setup scaled by 1.05' \
	    $(CHECK_BOUND) $(call check_corners,$(HANDOFF_WORK)/check_fails,$(HANDOFF_WORK)/check_fails) \
	    --output $(HANDOFF_WORK)/check_fails/scaled.txt; \
	    status=$$?; test $$status -eq 1
