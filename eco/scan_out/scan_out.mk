#==============================================================================
# scan_out.mk    Metal-only fix of release 1.2: scan outputs held low
#==============================================================================

# Included by the top Makefile after flow.mk and narrow.mk. Each revision's
# fix starts from its release 1.1 layout, which make layout and make
# narrow-layout build with the same scripts as ever, and is written to a
# build folder of its own, laid out as the stages' folders are: final/ with
# the database, DEF, GDS, netlist, SDC, parasitics and timing, views/ with
# the hand-off views, and the floorplan's pin file.
#
#   make scan-out-fix          both revisions
#   make scan-out-fix-base     base
#   make scan-out-fix-narrow   narrowed

SCAN_FIX_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_FIX_BASE   ?= $(SCAN_FIX_ROOT)/build/scan_out/base
SCAN_FIX_NARROW ?= $(SCAN_FIX_ROOT)/build/scan_out/narrow
SCAN_FIX_INPUTS  = $(SCAN_FIX_ROOT)/eco/scan_out/scan_out.tcl $(FLOW_ROOT)/flow/layers.tcl $(FINAL_INPUTS)

.PHONY: scan-out-fix scan-out-fix-base scan-out-fix-narrow

# $(1) release 1.1 build folder, $(2) fix build folder
define scan_fix_rules
$(2)/fix.hash: flow-force
	$$(call content_stamp,$$@,$$(TOOL_VERSIONS) $$(ECO_ROUTE_TOOL_ARGS),$(1)/final.hash $$(SCAN_FIX_INPUTS))

# The fix on the release 1.1 database, then the stock final report and GDS
# steps and the final folder as the final stage writes it. The fill rules
# are the final stage's own. The script fails on any violation that the
# router leaves and on any antenna break.
$(2)/final/batangas_sic.odb: $(2)/fix.hash
	rm -rf $(2)/final $(2)/views $(2)/orfs
	mkdir -p $(2)/final $(2)/orfs/results/ihp-sg13g2/batangas_sic/base $(2)/reports
	cp $(1)/batangas_sic.pins.tcl $(2)/
	cp $(1)/orfs/results/ihp-sg13g2/batangas_sic/base/1_2_yosys.v \
	    $(1)/orfs/results/ihp-sg13g2/batangas_sic/base/1_2_yosys.sdc \
	    $(1)/orfs/results/ihp-sg13g2/batangas_sic/base/5_route.sdc \
	    $(1)/orfs/results/ihp-sg13g2/batangas_sic/base/6_1_fill.sdc $(2)/orfs/results/ihp-sg13g2/batangas_sic/base/
	SIC_START_ODB=$(1)/final/batangas_sic.odb SIC_OUT_ODB=$(2)/orfs/results/ihp-sg13g2/batangas_sic/base/6_1_fill.odb \
	SIC_FILL_RULES=$(1)/orfs/fill_rules.json SIC_FLOW=$(FLOW_ROOT)/flow SIC_CELLS=$(2)/spare_cells.txt \
	SIC_REPORTS=$(2)/reports SIC_ECO_ROUTE_ARGS="$$(ECO_ROUTE_TOOL_ARGS)" \
	    $$(call layout_script,$(SCAN_FIX_ROOT)/eco/scan_out/scan_out.tcl) > $(2)/scan_out.log 2>&1 \
	    || { tail -20 $(2)/scan_out.log; exit 1; }
	grep -e '^Spare group' -e '^test_mode' -e '^scan_out' -e '^Nets routed' -e '^Metal fill' -e '^Router' \
	    -e '^Antenna' $(2)/scan_out.log
	$$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(FLOW_CONFIG) WORK_HOME=$(2)/orfs \
	    SYNTH_NETLIST_FILES=$$(FLOW_NETLIST) SIC_PIN_FILE=$(2)/batangas_sic.pins.tcl $$(LAYOUT_VARS) \
	    do-6_final.sdc do-6_report do-gds
	$$(call final_outputs,$(2)/orfs/results/ihp-sg13g2/batangas_sic/base,$(2)/final)
	cp $(2)/fix.hash $(2)/final.hash

$(2)/final/batangas_sic.def $(2)/final/batangas_sic.gds: $(2)/final/batangas_sic.odb

# The hand-off views by the stages' own rule, on the fixed database
$(2)/views/batangas_sic.lef: $(2)/final/batangas_sic.odb flow-force
	$$(MAKE) --no-print-directory -f $$(FLOW_ROOT)/flow/flow.mk FLOW_BUILD=$(2) \
	    -o $(2)/final.hash -o $(2)/final/batangas_sic.odb views
endef

$(eval $(call scan_fix_rules,$(FLOW_BUILD),$(SCAN_FIX_BASE)))
$(eval $(call scan_fix_rules,$(NARROW_BUILD),$(SCAN_FIX_NARROW)))

# Each release 1.1 layout comes first; the fix's own stages then follow
# their content stamps. Both revisions must use the same spare cells.
scan-out-fix-base: layout
	$(MAKE) --no-print-directory $(SCAN_FIX_BASE)/views/batangas_sic.lef

scan-out-fix-narrow: narrow-layout
	$(MAKE) --no-print-directory $(SCAN_FIX_NARROW)/views/batangas_sic.lef

scan-out-fix: scan-out-fix-base scan-out-fix-narrow
	diff $(SCAN_FIX_BASE)/spare_cells.txt $(SCAN_FIX_NARROW)/spare_cells.txt > /dev/null \
	    || { echo "FAIL: the revisions' fixes use different spare cells or nets"; \
	         diff $(SCAN_FIX_BASE)/spare_cells.txt $(SCAN_FIX_NARROW)/spare_cells.txt | head; exit 1; }

#------------------------------------------------------------------------------
# Scan output paths before and after
#------------------------------------------------------------------------------

.PHONY: scan-out-paths

# $(1) label, $(2) final folder, $(3) table, $(4) log folder
define scan_out_paths
	for mode in shift capture; do for corner in slow fast; do \
	    SIC_ODB=$(2)/batangas_sic.odb SIC_SPEF=$(2)/batangas_sic_$$corner.spef SIC_CORNER=$$corner \
	    SIC_SDC=$(SCAN_FIX_ROOT)/constraints/$$mode.sdc SIC_LABEL=$(1) SIC_TABLE=$(3) \
	        $(call layout_script,$(SCAN_FIX_ROOT)/eco/scan_out/paths.tcl) > $(4)/paths_$(1)_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(4)/paths_$(1)_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

# Setup and hold at every scan output in shift and capture, at slow and
# fast, on release 1.1 and on the fix, for both revisions
scan-out-paths: scan-out-fix
	for revision in base narrow; do rm -f $(SCAN_FIX_ROOT)/build/scan_out/$$revision/paths.txt; done
	$(call scan_out_paths,1.1,$(FLOW_BUILD)/final,$(SCAN_FIX_BASE)/paths.txt,$(SCAN_FIX_BASE))
	$(call scan_out_paths,1.2,$(SCAN_FIX_BASE)/final,$(SCAN_FIX_BASE)/paths.txt,$(SCAN_FIX_BASE))
	$(call scan_out_paths,1.1,$(NARROW_BUILD)/final,$(SCAN_FIX_NARROW)/paths.txt,$(SCAN_FIX_NARROW))
	$(call scan_out_paths,1.2,$(SCAN_FIX_NARROW)/final,$(SCAN_FIX_NARROW)/paths.txt,$(SCAN_FIX_NARROW))
	for revision in base narrow; do echo "$$revision:"; sort -k2,2 -k3,3 -k4,4 -k1,1 \
	    $(SCAN_FIX_ROOT)/build/scan_out/$$revision/paths.txt; done

#------------------------------------------------------------------------------
# Failure test of the fix's own checks
#------------------------------------------------------------------------------

.PHONY: scan-out-fix-fails

# The fix run again on the fixed base must stop: its spare cells are no
# longer on tie nets and already drive nets.
scan-out-fix-fails: scan-out-fix-base
	rm -rf $(SCAN_FIX_BASE)/again
	mkdir -p $(SCAN_FIX_BASE)/again
	SIC_START_ODB=$(SCAN_FIX_BASE)/final/batangas_sic.odb SIC_OUT_ODB=$(SCAN_FIX_BASE)/again/fixed.odb \
	SIC_FILL_RULES=$(FLOW_BUILD)/orfs/fill_rules.json SIC_FLOW=$(FLOW_ROOT)/flow \
	SIC_CELLS=$(SCAN_FIX_BASE)/again/spare_cells.txt SIC_REPORTS=$(SCAN_FIX_BASE)/again \
	SIC_ECO_ROUTE_ARGS="$(ECO_ROUTE_TOOL_ARGS)" \
	    $(call layout_script,$(SCAN_FIX_ROOT)/eco/scan_out/scan_out.tcl) > $(SCAN_FIX_BASE)/again/scan_out.log 2>&1; \
	    status=$$?; test $$status -ne 0
	grep '^SCAN OUT FIX FAIL' $(SCAN_FIX_BASE)/again/scan_out.log
	test ! -e $(SCAN_FIX_BASE)/again/fixed.odb
	@echo "PASS: the fix refuses a database whose spare cells are already wired"

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

.PHONY: scan-out-pictures

# The south of each fixed revision with the nets of the fix highlighted;
# highlighting needs the viewer's window, drawn off screen.
# $(1) fix build folder
define scan_out_picture
	QT_QPA_PLATFORM=offscreen SIC_DEF=$(1)/final/batangas_sic.def SIC_PICTURE=$(1)/fix.png \
	    $(OPENROAD) -gui -no_splash $(SCAN_FIX_ROOT)/eco/scan_out/picture.tcl > $(1)/fix_picture.log 2>&1 \
	    || { tail -5 $(1)/fix_picture.log; exit 1; }
	grep '^Highlighted nets: 33$$' $(1)/fix_picture.log
endef

scan-out-pictures: scan-out-fix
	$(call scan_out_picture,$(SCAN_FIX_BASE))
	$(call scan_out_picture,$(SCAN_FIX_NARROW))
