# ==============================================================================
# checks.mk  Flat timing, size, IR drop and clock checks of both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Any stage of the layout serves, so each level names its own. Until the
# clock tree the clock check fails by name, and until extraction the
# parasitics are the placement's estimates, which every figure states.
CHECK_STAGE         ?= 3_place
CHECK_STAGE_cluster ?= $(CHECK_STAGE)
CHECK_STAGE_top     ?= $(CHECK_STAGE)
STA_THREADS         ?= 3
STA_DIR             ?= build/sta/$(CHECK_STAGE)
CLUSTER_VIEW_DIR    ?= build/cluster/abstract
STA_PENDING         ?= signoff/pending
STA_CORNERS         := SS FF
STA_MODES           := func shift
FLAT_SDC_func        = $(SDC_FUNC_top)
FLAT_SDC_shift       = $(SDC_SHIFT_top)

# estimate, or extracted: the flow's SPEF of each level serves every corner,
# since the kit has one set of layer values
PARASITICS          ?= estimate
SPEF_cluster        ?= $(LEVEL_DIR_cluster)/$(CHECK_STAGE_cluster).spef
SPEF_top            ?= $(LEVEL_DIR_top)/$(CHECK_STAGE_top).spef

$(if $(filter estimate extracted,$(PARASITICS)),,$(error PARASITICS is estimate or extracted, not $(PARASITICS)))

# Power and drop at the typical corner, as sign-off takes them. Switching
# activity comes from a dump of the workload on both levels' netlists,
# which the cluster reads at one of its four copies. Without the netlists
# of the checked stage, or with ACTIVITY_cluster or ACTIVITY_top set
# empty, every input of that level takes the same activity instead.
IR_CORNER                ?= TT
INPUT_ACTIVITY           ?= 0.1
ACTIVITY_SIM             ?= tools/activity_sim.sh
ACTIVITY_CASE            ?= workload
ACTIVITY_CYCLES          ?= 500
ACTIVITY_DIR             ?= build/activity
ACTIVITY_NETLIST_cluster  = $(LEVEL_DIR_cluster)/$(CHECK_STAGE_cluster).v
ACTIVITY_NETLIST_top      = $(LEVEL_DIR_top)/$(CHECK_STAGE_top).v
ACTIVITY_DUMP            := $(ACTIVITY_DIR)/$(CHECK_STAGE_cluster)_$(CHECK_STAGE_top)/$(ACTIVITY_CASE).vcd
ACTIVITY_SCOPE_top       ?= cdu_tb/dut
ACTIVITY_SCOPE_cluster   ?= cdu_tb/dut/u_cluster0

ifneq ($(wildcard $(ACTIVITY_NETLIST_cluster)),)
ifneq ($(wildcard $(ACTIVITY_NETLIST_top)),)
ACTIVITY_cluster         ?= $(ACTIVITY_DUMP)
ACTIVITY_top             ?= $(ACTIVITY_DUMP)
endif
endif

sta_environment = \
    FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) BUILD_DIR=$(LEVEL_DIR_$(1)) THREADS=$(STA_THREADS) \
    STAGE=$(CHECK_STAGE_$(1)) PENDING=$(STA_PENDING) CHECK_DIR=$(STA_DIR) \
    SDC_FUNC=$(SDC_FUNC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) \
    CLUSTER_LEF=$(CLUSTER_VIEW_DIR)/cdu_cluster.lef \
    CLUSTER_LIB_SS=$(CLUSTER_VIEW_DIR)/cdu_cluster_SS.lib \
    CLUSTER_LIB_TT=$(CLUSTER_VIEW_DIR)/cdu_cluster_TT.lib \
    CLUSTER_LIB_FF=$(CLUSTER_VIEW_DIR)/cdu_cluster_FF.lib

# $(call sta_run,LEVEL,SCRIPT,LOG,EXTRA ENVIRONMENT): the script's figures
# and verdict on the console, all of its output in the log
sta_run = \
    $(if $(PNR),,$(error PNR is not set: tools/tools.mk gives the router's command)) \
    mkdir -p $(STA_DIR)/logs && \
    { if $(call sta_environment,$(1)) $(4) $(PNR) flow/$(2).tcl > $(STA_DIR)/logs/$(3).log 2>&1; \
      then run_status=0; else run_status=1; fi; \
      grep -E '^(PASS|FAIL|open|figure) |^[a-z_]+: (PASS|FAIL|OPEN)' $(STA_DIR)/logs/$(3).log \
          || tail -n 20 $(STA_DIR)/logs/$(3).log; \
      test $$run_status -eq 0; }

# ------------------------------------------------------------------------------
# Netlists and estimated parasitics from each level's database
# ------------------------------------------------------------------------------

# The checks judge the databases that the flow has built and never start the
# flow: a missing database fails the check that needs it
FLAT_NETLIST_cluster := $(STA_DIR)/cluster/$(CHECK_STAGE_cluster).v
FLAT_NETLIST_top     := $(STA_DIR)/top/$(CHECK_STAGE_top).v

.PHONY: flat-inputs
flat-inputs:
	@$(foreach level,cluster top, \
	    $(call sta_run,$(level),flat_inputs,inputs_$(level), \
	        NETLIST_OUT=$(FLAT_NETLIST_$(level)) \
	        $(if $(filter estimate,$(PARASITICS)),SPEF_OUT=$(STA_DIR)/$(level)/$(CHECK_STAGE_$(level))_estimate.spef)) &&) true

ifeq ($(PARASITICS),estimate)
flat_spef = $(STA_DIR)/$(1)/$(CHECK_STAGE_$(1))_estimate.spef
else
flat_spef = $(SPEF_$(1))
endif

flat_environment = \
    CORNER=$(1) MODE=$(2) SDC=$(FLAT_SDC_$(2)) PARASITICS=$(PARASITICS) \
    NETLIST_TOP=$(FLAT_NETLIST_top) NETLIST_CLUSTER=$(FLAT_NETLIST_cluster) \
    SPEF_TOP=$(call flat_spef,top,$(1)) SPEF_CLUSTER=$(call flat_spef,cluster,$(1))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# One session a corner and mode; every run goes on after a miss, and the
# target fails at the end if any missed
flat_runs = $(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES), \
    { $(call sta_run,top,check_$(1),$(1)_$(corner)_$(mode),$(call flat_environment,$(corner),$(mode))) \
      || status=1; };))

.PHONY: check-flat-timing
check-flat-timing: flat-inputs
	@status=0; $(call flat_runs,flat_timing) exit $$status

.PHONY: check-clocks
check-clocks: flat-inputs
	@status=0; $(call flat_runs,clocks) exit $$status

# The top's totals take the cluster's figures, four times
.PHONY: check-size
check-size:
	@status=0; \
	$(call sta_run,cluster,check_size,size_cluster) || status=1; \
	$(call sta_run,top,check_size,size_top) || status=1; \
	exit $$status

# The dump follows the netlists' and the bench's content, so a rebuilt
# stage is simulated again; the netlists are no prerequisite, so that the
# check never starts the layout flow
ACTIVITY_INPUTS = $(ACTIVITY_NETLIST_cluster) $(ACTIVITY_NETLIST_top) $(ACTIVITY_SIM) \
    tb/bench.f $(wildcard tb/*.sv tb/models/*.v) \
    $(wildcard tests/cases/$(ACTIVITY_CASE).*.hex) tests/cell_models.sh

$(ACTIVITY_DUMP:.vcd=.sha): FORCE
	$(call stamp,$(ACTIVITY_INPUTS),$(ACTIVITY_CASE) $(ACTIVITY_CYCLES))

$(ACTIVITY_DUMP): $(ACTIVITY_DUMP:.vcd=.sha)
	ACTIVITY_CYCLES=$(ACTIVITY_CYCLES) $(ACTIVITY_SIM) $(@D)/sim $@ \
	    $(ACTIVITY_NETLIST_cluster) $(ACTIVITY_NETLIST_top) $(ACTIVITY_CASE)

.PHONY: activity
activity: $(ACTIVITY_DUMP)

# The top's drop takes each cluster's power from the cluster's own analysis
.PHONY: check-ir
ir_environment = \
    CORNER=$(IR_CORNER) INPUT_ACTIVITY=$(INPUT_ACTIVITY) \
    ACTIVITY=$(ACTIVITY_$(1)) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE_$(1)) \
    $(if $(filter extracted,$(PARASITICS)),SPEF=$(SPEF_$(1)))

check-ir: $(filter $(ACTIVITY_DUMP),$(ACTIVITY_cluster) $(ACTIVITY_top))
	@status=0; \
	$(call sta_run,cluster,check_ir,ir_cluster,$(call ir_environment,cluster)) || status=1; \
	$(call sta_run,top,check_ir,ir_top,$(call ir_environment,top)) || status=1; \
	exit $$status

.PHONY: check-figures
check-figures:
	@status=0; \
	for check in check-flat-timing check-size check-ir check-clocks; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status
