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
include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk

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
# its inputs changes, whatever their dates. Steps that run side by side may
# check one stamp at once, so each writes its own temporary file.
define stamp
@mkdir -p $(@D); \
temporary=$@.$$$$; \
{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $$temporary; \
if cmp -s $$temporary $@; then rm $$temporary; else mv $$temporary $@; fi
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

# The asynchronous hold of the AXI reset reaches the five ready and valid
# outputs alone, and no flop
.PHONY: reset-hold
reset-hold:
	tests/reset_hold/reset_hold.sh . $(BUILD)/reset_hold

.PHONY: bench
bench:
	tests/run_bench.sh

# Survivors of the sign-off's mutant draws that no port can see, proved equal
# to the frozen RTL (runs/mutants.rst)
.PHONY: mutant-proofs
mutant-proofs:
	PROOF_THREADS=$(THREADS) tools/mutant_proofs.sh $(BUILD)/mutant_proofs

# Survivor 0 with the open tools, where the equivalence checker gave no answer
.PHONY: mutant-proof-0
mutant-proof-0:
	tests/mutants/prove_survivor_0.sh $(BUILD)/survivor_0 induction relation_bmc bmc bmc_short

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
# the cluster and then on the top, which reads the cluster's report, and the
# project's own checks beside the top's run. Every step runs even after a
# failure; the verdicts, wall times and peak memory go to
# build/signoff-verdicts.txt and the target fails if any step failed.
SIGNOFF_ARGS         ?=
SIGNOFF_JOBS_cluster ?= 14
SIGNOFF_JOBS_top     ?= 11
SIGNOFF_OWN          := check-layout check-slack checks-final equiv-cluster equiv-top \
                        eco-report eco-equiv eco-checks-eco_a eco-checks-eco_ab

# The base's levels first, then each revision's, one whole run at a time
SIGNOFF_RUNS         := cluster top eco_a-cluster eco_a-top eco_ab-top

# Cluster and top reports whose drops add, for each revision
IR_SUMS              := base:cdu_cluster:cdu eco_a:cdu_cluster-eco_a:cdu-eco_a \
                        eco_ab:cdu_cluster-eco_a:cdu-eco_ab

define signoff_run_rules
.PHONY: signoff-$(1)
signoff-$(1):
	flow/memory_peak.sh $(BUILD)/signoff-$(DESIGN_$(1)).memory \
	    signoff run $(CONFIG_$(1)) -j $(SIGNOFF_JOBS_$(1)) --record $(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff-$(DESIGN_$(1)).log 2>&1; \
	status=$$$$?; \
	verdict=$$$$(grep '^SIGNOFF' $(BUILD)/signoff-$(DESIGN_$(1)).log | tail -n 1); \
	echo "$(DESIGN_$(1)): $$$${verdict:-no verdict}; $$$$(cat $(BUILD)/signoff-$(DESIGN_$(1)).memory)" \
	    > $(BUILD)/signoff-$(DESIGN_$(1)).verdict; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_run_rules,$(level))))

.PHONY: signoff-own
signoff-own:
	status=0; rm -f $(BUILD)/signoff-own.verdict; \
	for check in $(SIGNOFF_OWN); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff-$$check.log 2>&1; then \
	        echo "$$check: passed" >> $(BUILD)/signoff-own.verdict; \
	    else \
	        echo "$$check: failed" >> $(BUILD)/signoff-own.verdict; status=1; \
	    fi; \
	done; \
	test $$status -eq 0

# The drops that the sign-off reads at each level add up on each rail
IR_SUM_CLUSTER ?= cdu_cluster
IR_SUM_TOP     ?= cdu

.PHONY: check-ir-signoff
check-ir-signoff:
	flow/check_ir_sum.py $(BUILD)/signoff/$(IR_SUM_CLUSTER)/report.json $(BUILD)/signoff/$(IR_SUM_TOP)/report.json

.PHONY: signoff
signoff: final-cluster abstract-cluster final-top eco-signoff-inputs
	start=$$(date +%s); status=0; \
	rm -f $(BUILD)/signoff-verdicts.txt $(BUILD)/signoff-*.verdict; \
	$(MAKE) --no-print-directory signoff-cluster || status=1; \
	$(MAKE) --no-print-directory signoff-own THREADS=4 LAYOUT_THREADS=4 & own=$$!; \
	for run in $(wordlist 2,$(words $(SIGNOFF_RUNS)),$(SIGNOFF_RUNS)); do \
	    $(MAKE) --no-print-directory signoff-$$run || status=1; \
	done; \
	for sum in $(IR_SUMS); do \
	    revision=$${sum%%:*}; reports=$${sum#*:}; \
	    if $(MAKE) --no-print-directory check-ir-signoff IR_SUM_CLUSTER=$${reports%%:*} IR_SUM_TOP=$${reports#*:} \
	            > $(BUILD)/signoff-check-ir-signoff-$$revision.log 2>&1; then \
	        echo "check-ir-signoff $$revision: passed" >> $(BUILD)/signoff-ir.verdict; \
	    else \
	        echo "check-ir-signoff $$revision: failed" >> $(BUILD)/signoff-ir.verdict; status=1; \
	    fi; \
	done; \
	wait $$own || status=1; \
	if $(MAKE) --no-print-directory handoff check-handoff > $(BUILD)/signoff-check-handoff.log 2>&1; then \
	    echo "check-handoff: passed" > $(BUILD)/signoff-handoff.verdict; \
	else \
	    echo "check-handoff: failed" > $(BUILD)/signoff-handoff.verdict; status=1; \
	fi; \
	cat $(BUILD)/signoff-cdu_cluster.verdict $(BUILD)/signoff-cdu.verdict \
	    $(BUILD)/signoff-eco_a-cluster.verdict $(BUILD)/signoff-eco_a-top.verdict \
	    $(BUILD)/signoff-eco_ab-top.verdict $(BUILD)/signoff-own.verdict \
	    $(BUILD)/signoff-ir.verdict $(BUILD)/signoff-handoff.verdict > $(BUILD)/signoff-verdicts.txt; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes after the layouts" >> $(BUILD)/signoff-verdicts.txt; \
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

# The same checks in parts, for CI to run side by side once the netlists
# and chains of both levels are written
FINAL_CHECK_ARGS := CHECK_STAGE=6_final PARASITICS=extracted
FINAL_NETLISTS   := $(foreach level,cluster,$(NETLIST_CHECK_DIR)/$(level)/6_final/cdu_cluster.v \
                        $(NETLIST_CHECK_DIR)/$(level)/6_final/chains.txt) \
                    $(NETLIST_CHECK_DIR)/top/6_final/cdu.v $(NETLIST_CHECK_DIR)/top/6_final/chains.txt

.PHONY: checks-final-netlists checks-final-shift checks-final-timing checks-final-ir
checks-final-netlists:
	$(MAKE) --no-print-directory $(FINAL_CHECK_ARGS) $(FINAL_NETLISTS)

checks-final-shift:
	status=0; \
	for check in scan-shift xsim; do \
	    $(MAKE) --no-print-directory $(FINAL_CHECK_ARGS) $$check || status=1; \
	done; \
	test $$status -eq 0

checks-final-timing:
	status=0; \
	for check in check-flat-timing check-clocks check-size; do \
	    $(MAKE) --no-print-directory $(FINAL_CHECK_ARGS) $$check || status=1; \
	done; \
	test $$status -eq 0

checks-final-ir:
	$(MAKE) --no-print-directory $(FINAL_CHECK_ARGS) check-ir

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

# Every step runs, after the steps whose results it reads, as a make job of
# its own. Threads are shared out so that the mutant runs, the longest steps,
# start at once beside the flow. A failed step doesn't stop the others; each
# step's verdict and wall time go to its .result file.
CI_DIR          := $(BUILD)/ci
CI_JOBS         := 6
CI_STEPS        := model-check lint function-top function-cluster \
                   synth-cluster synth-top final-cluster abstract-cluster final-top \
                   early-cluster early-top equiv-cluster equiv-top \
                   check-layout check-slack checks-final-netlists \
                   checks-final-shift checks-final-timing checks-final-ir \
                   reset-hold eco-lint eco-reset-hold eco-bench views-cluster
CI_THREADS      := LAYOUT_THREADS=5 THREADS=5
CI_ARGS_function-top     := SIGNOFF_JOBS=6
CI_ARGS_function-cluster := SIGNOFF_JOBS=4

$(CI_DIR)/final-cluster.result:    $(CI_DIR)/synth-cluster.result
$(CI_DIR)/abstract-cluster.result: $(CI_DIR)/final-cluster.result
$(CI_DIR)/final-top.result:        $(CI_DIR)/abstract-cluster.result $(CI_DIR)/synth-top.result
$(CI_DIR)/early-cluster.result:    $(CI_DIR)/final-cluster.result
$(CI_DIR)/equiv-cluster.result:    $(CI_DIR)/final-cluster.result
$(CI_DIR)/early-top.result:        $(CI_DIR)/final-top.result
$(CI_DIR)/equiv-top.result:        $(CI_DIR)/final-top.result
$(CI_DIR)/check-layout.result:     $(CI_DIR)/final-top.result
$(CI_DIR)/check-slack.result:      $(CI_DIR)/final-top.result
$(CI_DIR)/checks-final-netlists.result: $(CI_DIR)/final-top.result
$(CI_DIR)/checks-final-shift.result:    $(CI_DIR)/checks-final-netlists.result
$(CI_DIR)/checks-final-timing.result:   $(CI_DIR)/final-top.result
$(CI_DIR)/checks-final-ir.result:       $(CI_DIR)/final-top.result
$(CI_DIR)/views-cluster.result:         $(CI_DIR)/abstract-cluster.result

# The late revisions' source copies are made once, by the lint step
$(CI_DIR)/eco-reset-hold.result:        $(CI_DIR)/eco-lint.result

$(CI_DIR)/%.result:
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* $(CI_THREADS) $(CI_ARGS_$*) > $(CI_DIR)/$*.log 2>&1; then \
	    verdict=passed; \
	else \
	    verdict=failed; \
	fi; \
	echo "$$verdict $$(( $$(date +%s) - start )) s" > $@; \
	echo "$* $$(cat $@)"

.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_STEPS)))
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [[ $$(cut -d' ' -f1 $(CI_DIR)/$$step.result) == passed ]]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "==== $$step failed, the end of $(CI_DIR)/$$step.log:"; \
	        tail -n 25 $(CI_DIR)/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
