# ==============================================================================
# checks.mk  Scan shift and four-state simulations of the layout's netlists
# ==============================================================================

# CHECK_STAGE names the database of each level, build/LEVEL/CHECK_STAGE.odb,
# so that the same checks serve placement, clock tree and routing;
# CHECK_STAGE_cluster and CHECK_STAGE_top set one level's alone. The top's
# runs include the cluster's netlist of CHECK_STAGE_cluster.
BUILD               ?= build
CHECK_STAGE         ?= 3_place
CHECK_STAGE_cluster ?= $(CHECK_STAGE)
CHECK_STAGE_top     ?= $(CHECK_STAGE)
NETLIST_CHECK_DIR   ?= $(BUILD)/checks

# A late change's databases lie in a folder of their own
LEVEL_DIR_cluster   ?= $(BUILD)/cluster
LEVEL_DIR_top       ?= $(BUILD)/top

CHECK_DATABASE_cluster := $(LEVEL_DIR_cluster)/$(CHECK_STAGE_cluster).odb
CHECK_DATABASE_top     := $(LEVEL_DIR_top)/$(CHECK_STAGE_top).odb
CHECK_WORK_cluster     := $(NETLIST_CHECK_DIR)/cluster/$(CHECK_STAGE_cluster)
CHECK_WORK_top         := $(NETLIST_CHECK_DIR)/top/$(CHECK_STAGE_top)
CHECK_NETLIST_cluster  := $(CHECK_WORK_cluster)/cdu_cluster.v
CHECK_NETLIST_top      := $(CHECK_WORK_top)/cdu.v
CHECK_CHAINS_cluster   := $(CHECK_WORK_cluster)/chains.txt
CHECK_CHAINS_top       := $(CHECK_WORK_top)/chains.txt

# $(call netlist_check_run,LEVEL,SCRIPT,LOG,EXTRA ENVIRONMENT)
netlist_check_run = \
    $(if $(PNR),,$(error PNR is not set: tools/tools.mk gives the router's command)) \
    mkdir -p $(CHECK_WORK_$(1)) && \
    DATABASE=$(CHECK_DATABASE_$(1)) $(4) $(PNR) $(2) > $(CHECK_WORK_$(1))/$(3).log 2>&1 \
    || { tail -n 30 $(CHECK_WORK_$(1))/$(3).log; exit 1; }

# ------------------------------------------------------------------------------
# Netlists and chains of each database
# ------------------------------------------------------------------------------

# The stamp follows the database's content, so a rebuilt stage writes its
# netlist again. The database itself is no prerequisite, so that these
# checks never start the layout flow.
define check_level
$(CHECK_WORK_$(1))/database.sha: FORCE
	$$(call stamp,$(CHECK_DATABASE_$(1)) flow/write_netlist.tcl tests/scan_shift/trace_chains.tcl,$$(PNR))

$(CHECK_NETLIST_$(1)): $(CHECK_WORK_$(1))/database.sha
	$$(call netlist_check_run,$(1),flow/write_netlist.tcl,netlist,NETLIST=$$@)

$(CHECK_CHAINS_$(1)): $(CHECK_WORK_$(1))/database.sha
	$$(call netlist_check_run,$(1),tests/scan_shift/trace_chains.tcl,chains,REPORT=$$@)
endef

$(foreach level,cluster top,$(eval $(call check_level,$(level))))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

.PHONY: scan-shift-cluster scan-shift-top scan-shift
scan-shift-cluster: $(CHECK_NETLIST_cluster) $(CHECK_CHAINS_cluster)
	tests/scan_shift/scan_shift.sh cluster $(CHECK_WORK_cluster)/scan_shift $^ \
	    > $(CHECK_WORK_cluster)/scan_shift.log 2>&1 \
	    || { cat $(CHECK_WORK_cluster)/scan_shift.log; exit 1; }
	tail -n 4 $(CHECK_WORK_cluster)/scan_shift/report.txt

scan-shift-top: $(CHECK_NETLIST_cluster) $(CHECK_CHAINS_cluster) $(CHECK_NETLIST_top) $(CHECK_CHAINS_top)
	tests/scan_shift/scan_shift.sh top $(CHECK_WORK_top)/scan_shift $^ \
	    > $(CHECK_WORK_top)/scan_shift.log 2>&1 \
	    || { cat $(CHECK_WORK_top)/scan_shift.log; exit 1; }
	tail -n 4 $(CHECK_WORK_top)/scan_shift/report.txt

scan-shift: scan-shift-cluster scan-shift-top

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

.PHONY: xsim-cluster xsim-top xsim
xsim-cluster: $(CHECK_NETLIST_cluster)
	tests/four_state/four_state.sh cluster $(CHECK_WORK_cluster)/four_state $^ \
	    > $(CHECK_WORK_cluster)/four_state.log 2>&1 \
	    || { cat $(CHECK_WORK_cluster)/four_state.log; exit 1; }
	tail -n 3 $(CHECK_WORK_cluster)/four_state/report.txt

xsim-top: $(CHECK_NETLIST_cluster) $(CHECK_NETLIST_top)
	tests/four_state/four_state.sh top $(CHECK_WORK_top)/four_state $^ \
	    > $(CHECK_WORK_top)/four_state.log 2>&1 \
	    || { cat $(CHECK_WORK_top)/four_state.log; exit 1; }
	tail -n 3 $(CHECK_WORK_top)/four_state/report.txt

xsim: xsim-cluster xsim-top
