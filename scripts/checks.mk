#==============================================================================
# checks.mk    Scan, reset, clock tree and idle power checks
#==============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef layout_script
include $(CHECKS_ROOT)/tools/tools.mk
endif

FLOW_BUILD  ?= $(CHECKS_ROOT)/build/flow
PYTHON_EXE  ?= python3
CHECK_BUILD ?= $(CHECKS_ROOT)/build/checks

# The newest saved stage: the routed database with its extracted SPEF, else
# global route or placement with estimated parasitics.
FINAL_ODB   = $(FLOW_BUILD)/final/batangas_sic.odb
CHECK_ODB  ?= $(firstword $(wildcard $(FINAL_ODB) $(FLOW_BUILD)/groute.odb $(FLOW_BUILD)/place.odb))
CHECK_SPEF ?= $(if $(filter $(FINAL_ODB),$(CHECK_ODB)),$(FLOW_BUILD)/final/batangas_sic_CORNER.spef)
CHECK_PARASITICS ?= $(if $(findstring groute,$(CHECK_ODB)),global_routing,placement)

CHECK_NETLIST = $(CHECK_BUILD)/netlist.v
comma := ,
CHECK_SDC     = $(CHECKS_ROOT)/constraints/func.sdc

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: check-scan check-scan-fails check-xprop check-xprop-fails check-clocks check-clocks-fails \
    check-idle-power check-stage check-topmetal2 check-topmetal2-fails check-scan-out-fails

#------------------------------------------------------------------------------
# Netlist of the stage
#------------------------------------------------------------------------------

check-stage:
	@test -n "$(CHECK_ODB)" || { echo "FAIL: no saved layout stage under $(FLOW_BUILD)"; exit 1; }
	@echo "stage: $(CHECK_ODB), $(if $(CHECK_SPEF),SPEF $(subst CORNER,{slow$(comma)fast},$(CHECK_SPEF)),$(CHECK_PARASITICS) parasitics)"

$(CHECK_NETLIST): $(CHECK_ODB) | check-stage
	mkdir -p $(CHECK_BUILD)
	SIC_ODB=$(CHECK_ODB) SIC_NETLIST=$@.new $(call layout_script,$(CHECKS_ROOT)/scripts/write_netlist.tcl) \
	    > $(CHECK_BUILD)/netlist.log 2>&1 || { tail -5 $(CHECK_BUILD)/netlist.log; exit 1; }
	mv $@.new $@

#------------------------------------------------------------------------------
# Scan shift through every chain
#------------------------------------------------------------------------------

SCAN_SHIFT = python3 $(CHECKS_ROOT)/scripts/scan_shift.py --models $(CHECK_MODELS) --simulator "$(sim_command)"

# --gated: every chain must reach its scan output through a gate of
# test_mode, as in the fixed layouts of release 1.2.
SCAN_SHIFT_FLAGS ?=

check-scan: $(CHECK_NETLIST)
	cd $(CHECKS_ROOT) && $(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECK_BUILD)/scan $(SCAN_SHIFT_FLAGS)

# Two links swapped between chains 0 and 1 must fail.
check-scan-fails: $(CHECK_NETLIST)
	mkdir -p $(CHECK_BUILD)/scan_swapped
	cd $(CHECKS_ROOT) && $(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --swap-links $(CHECK_BUILD)/scan_swapped/netlist.v
	cd $(CHECKS_ROOT) && ! $(SCAN_SHIFT) --netlist $(CHECK_BUILD)/scan_swapped/netlist.v \
	    --out $(CHECK_BUILD)/scan_swapped > $(CHECK_BUILD)/scan_swapped/check.log 2>&1
	grep -A4 '^SCAN SHIFT FAIL' $(CHECK_BUILD)/scan_swapped/check.log
	@echo "PASS: the scan check rejects the swapped netlist"

#------------------------------------------------------------------------------
# Control outputs after reset, in four states
#------------------------------------------------------------------------------

RESET_XCHECK = python3 $(CHECKS_ROOT)/scripts/reset_xcheck.py --models $(CHECK_MODELS) --simulator "$(sim_command)"

check-xprop: $(CHECK_NETLIST)
	@cd $(CHECKS_ROOT) && $(RESET_XCHECK) --files rtl/files.f --out $(CHECK_BUILD)/xprop_rtl; rtl=$$?; \
	    $(RESET_XCHECK) --netlist $(CHECK_NETLIST) --out $(CHECK_BUILD)/xprop_netlist; netlist=$$?; \
	    if [ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]; then echo "PASS: RTL and netlist"; \
	    else echo "FAIL: RTL exit $$rtl, netlist exit $$netlist"; exit 1; fi

# A wrapper whose pslverr stays X must fail.
check-xprop-fails:
	mkdir -p $(CHECK_BUILD)/xprop_unknown
	cd $(CHECKS_ROOT) && ! $(RESET_XCHECK) --files rtl/files.f --wrapper tests/cases/reset_xcheck/pslverr_unknown.sv \
	    --out $(CHECK_BUILD)/xprop_unknown > $(CHECK_BUILD)/xprop_unknown/check.log 2>&1
	grep -m1 'pslverr is' $(CHECK_BUILD)/xprop_unknown/check.log
	grep '^RESET XCHECK FAIL' $(CHECK_BUILD)/xprop_unknown/check.log
	@echo "PASS: the reset check rejects the unknown pslverr"

#------------------------------------------------------------------------------
# Scan outputs of a layout before the scan output fix
#------------------------------------------------------------------------------

# The database of release 1.1, whose scan outputs follow the chain ends
# outside test: the reset check must find them not 0, and the scan check
# with --gated must find them ungated.
UNGATED_ODB ?=
UNGATED_BUILD = $(CHECK_BUILD)/scan_out_ungated

check-scan-out-fails:
	@test -n "$(UNGATED_ODB)" || { echo "FAIL: UNGATED_ODB names no database"; exit 1; }
	mkdir -p $(UNGATED_BUILD)
	SIC_ODB=$(UNGATED_ODB) SIC_NETLIST=$(UNGATED_BUILD)/netlist.v \
	    $(call layout_script,$(CHECKS_ROOT)/scripts/write_netlist.tcl) > $(UNGATED_BUILD)/netlist.log 2>&1 \
	    || { tail -5 $(UNGATED_BUILD)/netlist.log; exit 1; }
	cd $(CHECKS_ROOT) && ! $(RESET_XCHECK) --netlist $(UNGATED_BUILD)/netlist.v --out $(UNGATED_BUILD)/xprop \
	    > $(UNGATED_BUILD)/xprop.log 2>&1
	grep -m1 'scan_out is' $(UNGATED_BUILD)/xprop.log
	grep '^RESET XCHECK FAIL' $(UNGATED_BUILD)/xprop.log
	cd $(CHECKS_ROOT) && ! $(SCAN_SHIFT) --netlist $(UNGATED_BUILD)/netlist.v --out $(UNGATED_BUILD)/scan --gated \
	    > $(UNGATED_BUILD)/scan.log 2>&1
	grep -m1 'is not gated by test_mode' $(UNGATED_BUILD)/scan.log
	grep '^SCAN SHIFT FAIL' $(UNGATED_BUILD)/scan.log
	@echo "PASS: the reset and scan checks reject the ungated scan outputs of $(UNGATED_ODB)"

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

CLOCK_SKEW_LIMIT ?= 0.6

# $(1) corner, $(2) skew limit, $(3) log
clock_report = SIC_ODB=$(CHECK_ODB) SIC_SDC=$(CHECK_SDC) SIC_CORNER=$(1) SIC_SKEW_LIMIT=$(2) \
    SIC_SPEF=$(subst CORNER,$(1),$(CHECK_SPEF)) SIC_PARASITICS=$(CHECK_PARASITICS) \
    $(call layout_script,$(CHECKS_ROOT)/scripts/clock_tree_report.tcl) > $(3) 2>&1

check-clocks: check-stage
	mkdir -p $(CHECK_BUILD)/clocks
	@status=0; for corner in slow fast; do \
	    $(call clock_report,$$corner,$(CLOCK_SKEW_LIMIT),$(CHECK_BUILD)/clocks/$$corner.log) || status=1; \
	    sed -n '/^clk tree/,$$p' $(CHECK_BUILD)/clocks/$$corner.log; \
	    grep -q '^CLOCK TREE PASS' $(CHECK_BUILD)/clocks/$$corner.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS: clk insertion delay and skew"; \
	else echo "FAIL: clk insertion delay or skew, see $(CHECK_BUILD)/clocks"; exit 1; fi

# A skew limit below any built tree's skew must fail.
CLOCK_SKEW_LIMIT_BAD = 0.1

check-clocks-fails: check-stage
	mkdir -p $(CHECK_BUILD)/clocks_bad
	! $(call clock_report,slow,$(CLOCK_SKEW_LIMIT_BAD),$(CHECK_BUILD)/clocks_bad/slow.log)
	grep '^CLOCK TREE FAIL .*skew [0-9.]* ns over $(CLOCK_SKEW_LIMIT_BAD) ns' $(CHECK_BUILD)/clocks_bad/slow.log
	@echo "PASS: the clock report rejects a skew limit of $(CLOCK_SKEW_LIMIT_BAD) ns"

#------------------------------------------------------------------------------
# Idle power
#------------------------------------------------------------------------------

POWER_BUILD = $(CHECK_BUILD)/power
POWER_BENCH = -f $(CHECKS_ROOT)/tb/bench.f $(CHECKS_ROOT)/tests/bench/activity_top.sv $(CHECK_NETLIST) $(CHECK_MODELS)
POWER_SCOPE = activity_top.bench.dut

# The bench's last verdict in log $(1) must be a pass.
bench_passed = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); echo "$(notdir $(1)): $$verdict"; \
    test "$$verdict" = "BENCH PASS"

# The bench checks every output known in its netlist runs, the scan outputs
# too, which the fix of release 1.2 holds at 0 outside test (release 1.1
# needed +scan_out_free here). The idle run counts from its start, reset and
# setup included. The workload counts over its sustained part, which the
# bench prints after a first run without the count.
check-idle-power: $(CHECK_NETLIST)
	rm -rf $(POWER_BUILD)
	mkdir -p $(POWER_BUILD)
	cd $(CHECKS_ROOT) && $(sim_command) --top activity_top $(POWER_BENCH) +test=idle \
	    $(call sim_activity,$(POWER_BUILD)/idle.saif,$(POWER_SCOPE),0) > $(POWER_BUILD)/idle.log 2>&1; \
	    $(call bench_passed,$(POWER_BUILD)/idle.log)
	cd $(CHECKS_ROOT) && $(sim_command) --top tb_batangas_sic -f tb/bench.f $(CHECK_NETLIST) $(CHECK_MODELS) \
	    +test=workload > $(POWER_BUILD)/workload_window.log 2>&1; \
	    $(call bench_passed,$(POWER_BUILD)/workload_window.log)
	cd $(CHECKS_ROOT) && from=$$(sed -n 's/^FIGURE advance_start_ns //p' $(POWER_BUILD)/workload_window.log); \
	    to=$$(sed -n 's/^FIGURE advance_end_ns //p' $(POWER_BUILD)/workload_window.log); \
	    test -n "$$from" && test -n "$$to" || { echo "FAIL: the workload printed no advance window"; exit 1; }; \
	    echo "workload window $$from to $$to ns"; \
	    $(sim_command) --top activity_top $(POWER_BENCH) +test=workload \
	        +activity_from_ns=$$from +activity_to_ns=$$to \
	        $(call sim_activity,$(POWER_BUILD)/workload.saif,$(POWER_SCOPE),$$from) > $(POWER_BUILD)/workload.log 2>&1; \
	    grep "^ACTIVITY to $$to ns" $(POWER_BUILD)/workload.log
	for run in idle workload; do \
	    python3 $(CHECKS_ROOT)/scripts/saif_pins.py --netlist $(CHECK_NETLIST) --saif $(POWER_BUILD)/$$run.saif \
	        --output $(POWER_BUILD)/$${run}_pins.saif || exit 1; \
	done
	SIC_ODB=$(CHECK_ODB) SIC_SDC=$(CHECK_SDC) SIC_SPEF=$(subst CORNER,slow,$(CHECK_SPEF)) \
	SIC_PARASITICS=$(CHECK_PARASITICS) SIC_SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	SIC_IDLE_SAIF=$(POWER_BUILD)/idle_pins.saif SIC_WORKLOAD_SAIF=$(POWER_BUILD)/workload_pins.saif \
	    $(call layout_script,$(CHECKS_ROOT)/scripts/idle_power.tcl) > $(POWER_BUILD)/power.log 2>&1; \
	    status=$$?; sed -n '/^  run /,$$p' $(POWER_BUILD)/power.log; exit $$status

#------------------------------------------------------------------------------
# TopMetal2 left to the chip
#------------------------------------------------------------------------------

FINAL_GDS = $(FLOW_BUILD)/final/batangas_sic.gds

check-topmetal2: $(FINAL_GDS)
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/check_topmetal2.py $(FINAL_GDS)

# A copy with one TopMetal2 square must fail.
check-topmetal2-fails: $(FINAL_GDS)
	mkdir -p $(CHECK_BUILD)/topmetal2
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/check_topmetal2.py $(FINAL_GDS) --make-bad $(CHECK_BUILD)/topmetal2/bad.gds
	! $(PYTHON_EXE) $(CHECKS_ROOT)/scripts/check_topmetal2.py $(CHECK_BUILD)/topmetal2/bad.gds
	@echo "PASS: the TopMetal2 check rejects a block shape on TopMetal2"
