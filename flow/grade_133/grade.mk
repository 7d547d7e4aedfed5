#==============================================================================
# grade.mk    Targets of the 133 MHz speed grade
#==============================================================================

# Included by the top Makefile after flow.mk. The grade is the base
# revision's RTL synthesized and laid out again for a 7.5 ns core clock,
# in the base's outline and pins, by the base's own stages on a build
# folder of its own with the settings of flow/config_133.mk.
#
#   make grade-layout        synthesis to the hand-off views
#   make grade-place         and the other stage names, as for the base

GRADE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GRADE_BUILD   ?= $(GRADE_ROOT)/build/grade_133
GRADE_THREADS  = 8
GRADE_HOOKS    = clock_tree cts_repair place_hook scan_out_gates reset_place
GRADE_INPUTS   = $(GRADE_ROOT)/flow/config.mk $(foreach hook,$(GRADE_HOOKS),$(GRADE_ROOT)/flow/grade_133/$(hook).tcl)

GRADE_STAGES = $(MAKE) --no-print-directory -f $(GRADE_ROOT)/flow/flow.mk FLOW_BUILD=$(GRADE_BUILD) \
    FLOW_CONFIG=$(GRADE_ROOT)/flow/config_133.mk FLOW_SDC_SUFFIX=_133 \
    FLOW_EXTRA_INPUTS="$(GRADE_INPUTS)" FLOW_FILL_RULES=$(GRADE_ROOT)/flow/grade_133/fill_rules.py \
    TOOL_THREADS=$(GRADE_THREADS) \
    CTS_TOOL_ARGS="$(GRADE_CTS_TOOL_ARGS)"

GRADE_TARGETS = synth floorplan place place-report cts groute route-report route final final-report \
    fill-timing views layout

.PHONY: $(addprefix grade-,$(GRADE_TARGETS))

$(addprefix grade-,$(GRADE_TARGETS)): grade-%:
	$(GRADE_STAGES) $*
