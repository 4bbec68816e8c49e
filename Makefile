# ==============================================================================
# Makefile  Build, check and sign-off of the collision unit
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.SUFFIXES:

# ------------------------------------------------------------------------------
# Levels and folders
# ------------------------------------------------------------------------------

LEVELS         := cluster top
DESIGN_cluster := cdu_cluster
DESIGN_top     := cdu

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
THREADS   ?= 8

# build is a link on the team's machines; a fresh clone gets a plain folder
$(shell test -d $(BUILD) || mkdir $(BUILD))

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

RTL_COMMON  := $(sort $(wildcard rtl/common/*.sv))
RTL_CLUSTER := $(sort $(wildcard rtl/cluster/*.sv))
RTL_TOP     := $(sort $(wildcard rtl/top/*.sv))

RTL_cluster := $(RTL_COMMON) $(RTL_CLUSTER)
RTL_top     := $(RTL_COMMON) $(RTL_CLUSTER) $(RTL_TOP)

SDC_FUNC_cluster  := constraints/cdu_cluster_func.sdc
SDC_SHIFT_cluster := constraints/cdu_cluster_shift.sdc
SDC_FUNC_top      := constraints/cdu_func.sdc
SDC_SHIFT_top     := constraints/cdu_shift.sdc

CONFIG_cluster := signoff/cdu_cluster.toml
CONFIG_top     := signoff/cdu.toml

# ------------------------------------------------------------------------------
# Synthesis settings
# ------------------------------------------------------------------------------

# A parameter of the cluster for a trial (LANES=5), with its own SYNTH_DIR
SYNTH_PARAMETER_cluster ?=

# The top reads the placed cluster's slow timing view once there is one, and
# takes the cluster as a box without timing before that
SYNTH_LIB_top ?=

SYNTH_NETLIST_cluster := $(SYNTH_DIR)/cdu_cluster/cdu_cluster.v
SYNTH_NETLIST_top     := $(SYNTH_DIR)/cdu/cdu.v

# The layout starts from these
NETLIST_cluster := $(SYNTH_NETLIST_cluster)
NETLIST_top     := $(SYNTH_NETLIST_top)

include tools/tools.mk
include $(wildcard flow/layout.mk)
include tests/checks.mk
include flow/checks.mk

# The early check takes each level's placed DEF. Equivalence takes each
# level's final routed netlist.
EARLY_INPUT_cluster  ?= build/cluster/3_place.def
EARLY_INPUT_top      ?= build/top/3_place.def
LAST_NETLIST_cluster ?= build/cluster/6_final.v
LAST_NETLIST_top     ?= build/top/6_final.v

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of its inputs' content and of the settings. It is
# rewritten only when that hash moves, so a stage reruns when the content of
# its inputs changes, whatever their dates.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_INPUTS_cluster   = $(RTL_cluster) $(SDC_FUNC_cluster) $(SYNTH_SCRIPT)
SYNTH_INPUTS_top       = $(RTL_top) $(SDC_FUNC_top) $(SYNTH_SCRIPT) $(SYNTH_LIB_top)
SYNTH_SETTINGS_cluster = $(SYNTH_VERSION) $(SYNTH_PARAMETER_cluster)
SYNTH_SETTINGS_top     = $(SYNTH_VERSION) $(SYNTH_LIB_top)

define synthesis_rules
$(SYNTH_DIR)/$(DESIGN_$(1))/inputs.sha256: FORCE
	$$(call stamp,$$(SYNTH_INPUTS_$(1)),$$(SYNTH_SETTINGS_$(1)))

$$(SYNTH_NETLIST_$(1)): $(SYNTH_DIR)/$(DESIGN_$(1))/inputs.sha256
	printf '%s\n' $$(RTL_$(1)) > $$(@D)/files.f
	$$(call synthesize,$(1),$$(@D))
	cat $$(@D)/counts.txt

.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_NETLIST_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

.PHONY: synth
synth: $(foreach level,$(LEVELS),synth-$(level))

# ------------------------------------------------------------------------------
# Equivalence of each level's latest netlist with its RTL
# ------------------------------------------------------------------------------

EQUIV_INPUTS_cluster = $(LAST_NETLIST_cluster) $(SYNTH_DIR)/cdu_cluster/inputs.sha256 $(EQUIV_SCRIPT)
EQUIV_INPUTS_top     = $(LAST_NETLIST_top) $(SYNTH_DIR)/cdu/inputs.sha256 $(EQUIV_SCRIPT)

define equivalence_rules
$(EQUIV_DIR)/$(DESIGN_$(1))/inputs.sha256: FORCE | $$(LAST_NETLIST_$(1)) $$(SYNTH_NETLIST_$(1))
	$$(call stamp,$$(EQUIV_INPUTS_$(1)),$$(EQUIV_VERSION) $$(LAST_NETLIST_$(1)))

$(EQUIV_DIR)/$(DESIGN_$(1))/proved: $(EQUIV_DIR)/$(DESIGN_$(1))/inputs.sha256
	rm -f $$@
	$$(call prove,$(1),$$(LAST_NETLIST_$(1)),$(SYNTH_DIR)/$(DESIGN_$(1)),$(EQUIV_DIR)/$(DESIGN_$(1))/work)
	touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $(EQUIV_DIR)/$(DESIGN_$(1))/proved
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

.PHONY: equiv
equiv: $(foreach level,$(LEVELS),equiv-$(level))

# ------------------------------------------------------------------------------
# Model, lint and the testbench's own runs
# ------------------------------------------------------------------------------

.PHONY: model-check
model-check:
	python3 model/test_model.py

.PHONY: lint
lint:
	verilator --lint-only -Wall --top-module cdu \
	    $(addprefix -v ,tb/models/asap7_cells.sv $(wildcard tb/models/fakeram7_*.v)) \
	    $(RTL_top)

.PHONY: bench
bench:
	tests/run_bench.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_JOBS    ?= 4

define signoff_rules
.PHONY: function-$(1)
function-$(1):
	signoff run $(CONFIG_$(1)) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff-function-$(DESIGN_$(1))

.PHONY: early-$(1)
early-$(1): $$(EARLY_INPUT_$(1))
	signoff run $(CONFIG_$(1)) --early $$< --out $(BUILD)/signoff-early-$(DESIGN_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# Whole sign-off from the sources: both levels to GDS, the sign-off command on
# the cluster and then on the top, one run at a time, and the project's own
# checks. Every step runs even after a failure; the verdicts go to
# build/signoff-verdicts.txt and the target fails if any step failed.
SIGNOFF_ARGS ?=
SIGNOFF_OWN  := check-layout check-slack checks-final equiv-cluster equiv-top

.PHONY: signoff
signoff: final-cluster abstract-cluster final-top
	status=0; rm -f $(BUILD)/signoff-verdicts.txt; \
	for config in $(CONFIG_cluster) $(CONFIG_top); do \
	    name=$$(basename $$config .toml); \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff-$$name.log 2>&1 || status=1; \
	    echo "$$name: $$(grep '^SIGNOFF' $(BUILD)/signoff-$$name.log | tail -n 1)" >> $(BUILD)/signoff-verdicts.txt; \
	done; \
	for check in $(SIGNOFF_OWN); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff-$$check.log 2>&1; then \
	        echo "$$check: passed" >> $(BUILD)/signoff-verdicts.txt; \
	    else \
	        echo "$$check: failed" >> $(BUILD)/signoff-verdicts.txt; status=1; \
	    fi; \
	done; \
	cat $(BUILD)/signoff-verdicts.txt; \
	test $$status -eq 0

# ------------------------------------------------------------------------------
# Placed slack against the pending list
# ------------------------------------------------------------------------------

.PHONY: check-slack
check-slack: build/cluster/reports/3_place_func.rpt build/cluster/reports/3_place_shift.rpt \
             build/top/reports/3_place_func.rpt build/top/reports/3_place_shift.rpt
	tests/check_slack.sh

# ------------------------------------------------------------------------------
# The project's own checks on the routed databases
# ------------------------------------------------------------------------------

.PHONY: checks-final
checks-final:
	status=0; \
	for check in scan-shift xsim check-figures; do \
	    $(MAKE) --no-print-directory CHECK_STAGE=6_final PARASITICS=extracted $$check || status=1; \
	done; \
	test $$status -eq 0

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Three lanes run side by side: each level's sign-off of the function, whose
# mutants take longest, and the flow from synthesis to equivalence. Steps of
# one lane run in order; a failed step doesn't stop the lane.
CI_DIR            := $(BUILD)/ci
CI_LANE_cluster   := function-cluster
CI_LANE_top       := model-check lint function-top
CI_LANE_flow      := synth-cluster synth-top \
                     final-cluster abstract-cluster final-top \
                     early-cluster early-top \
                     check-layout check-slack checks-final \
                     equiv-cluster equiv-top
CI_STEPS          := $(CI_LANE_top) $(CI_LANE_cluster) $(CI_LANE_flow)

define ci_lane_rules
.PHONY: ci-lane-$(1)
ci-lane-$(1):
	for step in $$(CI_LANE_$(1)); do \
	    if $$(MAKE) --no-print-directory $$$$step > $(CI_DIR)/$$$$step.log 2>&1; then \
	        echo passed > $(CI_DIR)/$$$$step.result; \
	    else \
	        echo failed > $(CI_DIR)/$$$$step.result; \
	    fi; \
	    echo "$$$$step $$$$(cat $(CI_DIR)/$$$$step.result)"; \
	done
endef

$(foreach lane,cluster top flow,$(eval $(call ci_lane_rules,$(lane))))

.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j 3 ci-lane-cluster ci-lane-top ci-lane-flow
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [[ $$(cat $(CI_DIR)/$$step.result) == passed ]]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "==== $$step failed, the end of $(CI_DIR)/$$step.log:"; \
	        tail -n 25 $(CI_DIR)/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
