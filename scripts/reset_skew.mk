#==============================================================================
# reset_skew.mk    Reset skew tests of the handshake and descriptor store
#==============================================================================

RESET_SKEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef sim_command
include $(RESET_SKEW_ROOT)/tools/tools.mk
endif

RESET_SKEW_BUILD   = $(RESET_SKEW_ROOT)/build/reset_skew
RESET_SKEW_RELEASE = tests/cases/reset_skew/release_1_4
RESET_SKEW_CASES   = apb_reset_ctrl_write core_reset_read core_reset_held_write

# Time limit of one case in seconds
RESET_SKEW_LIMIT ?= 120

RESET_SKEW_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_SKEW_MODELS = $(RESET_SKEW_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(RESET_SKEW_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: check-reset-skew check-reset-skew-fails

#------------------------------------------------------------------------------
# Sources of a case
#------------------------------------------------------------------------------

# $(1) folder of sic_regs.sv, sic_csr.sv and sic_desc_store.sv, from the root.
# The harness connects the test_mode input of sic_regs only where the file
# declares one, as release 1.4's does, and the core reset view from sic_regs
# to sic_csr only where each file declares its end, as release 1.4's do not.
reset_skew_regs_define = $(if $(shell grep -lE '^\s*input\s+logic\s+test_mode\b' \
    $(RESET_SKEW_ROOT)/$(1)/sic_regs.sv 2>/dev/null),+define+REGS_TEST_MODE)

reset_skew_shown_define = $(if $(shell grep -lE '^\s*output\s+logic\s+core_reset_shown\b' \
    $(RESET_SKEW_ROOT)/$(1)/sic_regs.sv 2>/dev/null),+define+REGS_RESET_SHOWN) \
    $(if $(shell grep -lE '^\s*input\s+logic\s+reset_shown\b' \
    $(RESET_SKEW_ROOT)/$(1)/sic_csr.sv 2>/dev/null),+define+CSR_RESET_SHOWN)

reset_skew_apb = $(call reset_skew_regs_define,$(1)) $(call reset_skew_shown_define,$(1)) --top reset_skew_apb_top \
    tests/bench/reset_skew_pkg.sv tests/bench/reset_skew_apb_top.sv \
    rtl/sic_sync.sv rtl/sic_reset_sync.sv $(1)/sic_regs.sv $(1)/sic_csr.sv

# The kit's SRAM model in its functional form
reset_skew_store = +define+FUNCTIONAL --top reset_skew_store_top \
    tests/bench/reset_skew_pkg.sv tests/bench/reset_skew_store_top.sv tests/bench/reset_skew_desc_ram.sv \
    $(1)/sic_desc_store.sv $(RESET_SKEW_MODELS)

# $(1) module folder, $(2) case
reset_skew_sources = $(if $(filter core_reset_held_write,$(2)),$(call reset_skew_store,$(1)),$(call reset_skew_apb,$(1)) +case=$(2))

# $(1) module folder, $(2) case, $(3) log folder; leaves the status in $$status
reset_skew_run = cd $(RESET_SKEW_ROOT) && timeout $(RESET_SKEW_LIMIT) $(sim_command) $(call reset_skew_sources,$(1),$(2)) \
    > $(3)/$(2).log 2>&1; status=$$?

#------------------------------------------------------------------------------
# Verdicts
#------------------------------------------------------------------------------

# A case passes on an exit of 0 with its pass line. A crash, a time-out or a
# missing summary line fails.
reset_skew_expect_pass = ( $(call reset_skew_run,$(1),$(2),$(3)); \
    grep '^RESET SKEW \(PASS\|FAIL\): $(2),' $(3)/$(2).log \
        || echo "RESET SKEW FAIL: $(2), no summary line, see $(3)/$(2).log"; \
    if [ $$status -ne 0 ]; then echo "$(2): exit $$status, see $(3)/$(2).log"; exit 1; fi; \
    grep -q '^RESET SKEW PASS: $(2),' $(3)/$(2).log )

# $(4): the offset and outcome that the fail line must name
reset_skew_expect_fail = ( $(call reset_skew_run,$(1),$(2),$(3)); \
    if [ $$status -eq 0 ]; then echo "$(2) passed on $(1)"; exit 1; fi; \
    grep -E '^RESET SKEW FAIL: $(2), .*$(4)' $(3)/$(2).log \
        || { echo "$(2) failed on $(1), but not as expected, see $(3)/$(2).log"; exit 1; } )

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

check-reset-skew:
	@mkdir -p $(RESET_SKEW_BUILD)/rtl
	@failed=0; \
	$(foreach case,$(RESET_SKEW_CASES),$(call reset_skew_expect_pass,rtl,$(case),$(RESET_SKEW_BUILD)/rtl) || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "PASS: reset skew of the handshake and descriptor store"; \
	else echo "FAIL: reset skew, see $(RESET_SKEW_BUILD)/rtl"; exit 1; fi

# The modules of release 1.4 must fail each case at 0.5 ns before its edge:
# CTRL cleared by the cut write, a zero read without pslverr, and the held
# word stored over slot 0's word 0.
RESET_SKEW_FAILURE_apb_reset_ctrl_write  = E-0\.50 ns CTRL 0x00000000
RESET_SKEW_FAILURE_core_reset_read       = F-0\.50 ns prdata 0x00000000 pslverr 0
RESET_SKEW_FAILURE_core_reset_held_write = G-0\.50 ns word 0x00 holds 0x0123456789abcdef

check-reset-skew-fails:
	@mkdir -p $(RESET_SKEW_BUILD)/release_1_4
	@failed=0; \
	$(foreach case,$(RESET_SKEW_CASES),$(call reset_skew_expect_fail,$(RESET_SKEW_RELEASE),$(case),$(RESET_SKEW_BUILD)/release_1_4,$(RESET_SKEW_FAILURE_$(case))) || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "PASS: the reset skew tests reject release 1.4"; \
	else echo "FAIL: a reset skew test accepts release 1.4 or fails it for another reason"; exit 1; fi
