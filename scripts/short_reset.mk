#==============================================================================
# short_reset.mk    Short core reset test of the register handshake
#==============================================================================

SHORT_RESET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef sim_command
include $(SHORT_RESET_ROOT)/tools/tools.mk
endif

SHORT_RESET_BUILD   = $(SHORT_RESET_ROOT)/build/short_reset
SHORT_RESET_RELEASE = tests/cases/short_reset/release_1_5
SHORT_RESET_EARLY   = tests/cases/short_reset/early_refuse

# Time limit of one run in seconds
SHORT_RESET_LIMIT ?= 150

.PHONY: check-short-reset check-short-reset-fails check-short-reset-early-fails

#------------------------------------------------------------------------------
# Sources of a run
#------------------------------------------------------------------------------

# The harness connects test_mode, and the core reset view from sic_regs to
# sic_csr, only where the files declare those ports. Release 1.5's files have
# no core reset view. $(1) file, $(2) direction, $(3) port, $(4) define.
short_reset_port = $(if $(shell grep -lE '^\s*$(2)\s+logic\s+$(3)\b' \
    $(SHORT_RESET_ROOT)/$(1) 2>/dev/null),+define+$(4))

# $(1) folder of sic_regs.sv, $(2) folder of sic_csr.sv, from the root
short_reset_sources = \
    $(call short_reset_port,$(1)/sic_regs.sv,input,test_mode,REGS_TEST_MODE) \
    $(call short_reset_port,$(1)/sic_regs.sv,output,core_reset_shown,REGS_RESET_SHOWN) \
    $(call short_reset_port,$(2)/sic_csr.sv,input,reset_shown,CSR_RESET_SHOWN) \
    --top short_reset_top tests/bench/short_reset_top.sv \
    rtl/sic_sync.sv rtl/sic_reset_sync.sv $(1)/sic_regs.sv $(2)/sic_csr.sv

# $(1) folder of sic_regs.sv, $(2) folder of sic_csr.sv, $(3) log; leaves
# the status in $$status
short_reset_run = cd $(SHORT_RESET_ROOT) && timeout $(SHORT_RESET_LIMIT) $(sim_command) \
    $(call short_reset_sources,$(1),$(2)) > $(3) 2>&1; status=$$?

# A run has exactly one summary line
short_reset_summary = [ "$$(grep -cE '^SHORT RESET (PASS: [0-9]+ points|FAIL: [0-9]+ of [0-9]+ points)$$' $(1))" -eq 1 ]

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

# A crash, a time-out or a missing summary line fails
check-short-reset:
	@mkdir -p $(SHORT_RESET_BUILD)/rtl
	@log=$(SHORT_RESET_BUILD)/rtl/short_reset.log; \
	$(call short_reset_run,rtl,rtl,$$log); \
	grep '^SHORT RESET FAIL: ' $$log | head -n 20; \
	if [ $$status -ne 0 ]; then echo "FAIL: short core reset test, exit $$status, see $$log"; exit 1; fi; \
	if ! $(call short_reset_summary,$$log); then echo "FAIL: short core reset test, no summary line, see $$log"; exit 1; fi; \
	grep -E '^SHORT RESET PASS: [0-9]+ points$$' $$log \
	    || { echo "FAIL: short core reset test, see $$log"; exit 1; }

# Release 1.5 must fail both ways: a write answered with pslverr that still
# took effect, and an access answered without pslverr after the core had
# been reset, which either left the write in place or read zero.
SHORT_RESET_REFUSED_WRITE  = ^SHORT RESET FAIL: cut by reset, (CTRL|HEAD) write, .*, pslverr 1 (CTRL|HEAD) 0x[0-9a-f]*[1-9a-f]
SHORT_RESET_ANSWERED_WRITE = ^SHORT RESET FAIL: cut by reset, (CTRL|HEAD) write, .*, pslverr 0 (CTRL|HEAD) 0x[0-9a-f]*[1-9a-f]
SHORT_RESET_ANSWERED_READ  = ^SHORT RESET FAIL: cut by reset, CTRL read, .*, pslverr 0 prdata 0x00000000

# Its core must also be seen answering before the ninth pclk edge after a
# reset, because it does not wait for the APB side to show the reset.
SHORT_RESET_EARLY_ANSWER = ^SHORT RESET FAIL: (cut by reset|after reset), .*, core_acknowledge rises (at E[0-8]|while rst_n is low)$$

check-short-reset-fails:
	@mkdir -p $(SHORT_RESET_BUILD)/release_1_5
	@log=$(SHORT_RESET_BUILD)/release_1_5/short_reset.log; \
	$(call short_reset_run,$(SHORT_RESET_RELEASE),$(SHORT_RESET_RELEASE),$$log); \
	if [ $$status -eq 0 ]; then echo "FAIL: the short core reset test passes release 1.5, see $$log"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL: the short core reset test ended with exit $$status on release 1.5, see $$log"; exit 1; fi; \
	if ! $(call short_reset_summary,$$log); then echo "FAIL: no summary line on release 1.5, see $$log"; exit 1; fi; \
	grep -E '^SHORT RESET FAIL: [0-9]+ of [0-9]+ points$$' $$log; \
	failed=0; \
	grep -m 3 -E '$(SHORT_RESET_REFUSED_WRITE)' $$log \
	    || { echo "release 1.5 shows no write answered with pslverr that took effect"; failed=1; }; \
	grep -m 3 -E '$(SHORT_RESET_ANSWERED_WRITE)|$(SHORT_RESET_ANSWERED_READ)' $$log \
	    || { echo "release 1.5 shows no access answered without pslverr after the reset"; failed=1; }; \
	grep -m 3 -E '$(SHORT_RESET_EARLY_ANSWER)' $$log \
	    || { echo "release 1.5 shows no acknowledge before the ninth pclk edge after the reset"; failed=1; }; \
	if [ $$failed -eq 0 ]; then echo "PASS: the short core reset test rejects release 1.5"; \
	else echo "FAIL: the short core reset test fails release 1.5 for another reason, see $$log"; exit 1; fi

# The early refusal answers with pslverr an access whose setup phase comes
# at the third pclk edge after rst_n rises or later, when the core is no
# longer in reset.
SHORT_RESET_EARLY_REFUSAL = ^SHORT RESET FAIL: after reset, (CTRL write|CTRL read|HEAD write), .*, setup E([3-9]|1[0-2]), pslverr 1

check-short-reset-early-fails:
	@mkdir -p $(SHORT_RESET_BUILD)/early_refuse
	@log=$(SHORT_RESET_BUILD)/early_refuse/short_reset.log; \
	$(call short_reset_run,$(SHORT_RESET_EARLY),rtl,$$log); \
	if [ $$status -eq 0 ]; then echo "FAIL: the short core reset test passes the early refusal, see $$log"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL: the short core reset test ended with exit $$status on the early refusal, see $$log"; exit 1; fi; \
	if ! $(call short_reset_summary,$$log); then echo "FAIL: no summary line on the early refusal, see $$log"; exit 1; fi; \
	grep -E '^SHORT RESET FAIL: [0-9]+ of [0-9]+ points$$' $$log; \
	grep -m 3 -E '$(SHORT_RESET_EARLY_REFUSAL)' $$log \
	    || { echo "FAIL: the early refusal shows no access after the reset answered with pslverr, see $$log"; exit 1; }; \
	echo "PASS: the short core reset test rejects the early refusal"
