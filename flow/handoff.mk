# ==============================================================================
# handoff.mk  Views of each revision for chip integration
# ==============================================================================

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_REVISIONS := base eco_a eco_ab
HANDOFF_CORNERS   := SS TT FF

# ------------------------------------------------------------------------------
# Final databases of each revision
# ------------------------------------------------------------------------------

# Both late revisions take the cluster of ECO A
HANDOFF_FOLDER_base_cluster  := build/cluster
HANDOFF_FOLDER_base_top      := build/top
HANDOFF_FOLDER_eco_a_cluster := $(ECO_DIR)/eco_a/cluster
HANDOFF_FOLDER_eco_a_top     := $(ECO_DIR)/eco_a/top
HANDOFF_FOLDER_eco_ab_cluster := $(ECO_DIR)/eco_a/cluster
HANDOFF_FOLDER_eco_ab_top    := $(ECO_DIR)/eco_ab/top

HANDOFF_STAGE_base   := 6_final
HANDOFF_STAGE_eco_a  := 4_final
HANDOFF_STAGE_eco_ab := 4_final

HANDOFF_STAMP_base_top   := build/top/stamps/6_final.sha
HANDOFF_STAMP_eco_a_top  := $(ECO_DIR)/eco_a/top/stamps/final.sha
HANDOFF_STAMP_eco_ab_top := $(ECO_DIR)/eco_ab/top/stamps/final.sha

handoff_cluster_views = $(HANDOFF_FOLDER_$(1)_cluster)/abstract

# ------------------------------------------------------------------------------
# Timing views and LEF of the top
# ------------------------------------------------------------------------------

# One session a corner, from constraints without driving cells, as for the
# cluster. The top's view reads the revision's cluster views.
handoff_top_run = \
    FLOW_HOME=$(FLOW_HOME) LEVEL=top BUILD_DIR=$(HANDOFF_FOLDER_$(1)_top) THREADS=$(LAYOUT_THREADS) \
    PNR_HOOKS=$(PNR_HOOKS) SDC_FUNC=$(SDC_FUNC_top) SDC_SHIFT=$(SDC_SHIFT_top) \
    CLUSTER_LEF=$(call handoff_cluster_views,$(1))/cdu_cluster.lef \
    CLUSTER_LIB_$(2)=$(call handoff_cluster_views,$(1))/cdu_cluster_$(2).lib \
    CORNER=$(2) STAGE=$(HANDOFF_STAGE_$(1)) \
    $(PNR) flow/abstract.tcl > $(HANDOFF_FOLDER_$(1)_top)/logs/abstract_$(2).log 2>&1 \
    || { tail -n 30 $(HANDOFF_FOLDER_$(1)_top)/logs/abstract_$(2).log; exit 1; }

define handoff_top_rules
$(HANDOFF_FOLDER_$(1)_top)/stamps/abstract.sha: FORCE $(HANDOFF_STAMP_$(1)_top)
	$$(call stamp,flow/common.tcl $(PNR_HOOKS) flow/abstract.tcl $(HANDOFF_STAMP_$(1)_top) $(SDC_FUNC_top) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cluster_views,$(1))/cdu_cluster_$(corner).lib),$$(PNR))

$(HANDOFF_FOLDER_$(1)_top)/abstract/cdu.lef $(HANDOFF_FOLDER_$(1)_top)/abstract/cdu_SS.lib &: \
        $(HANDOFF_FOLDER_$(1)_top)/stamps/abstract.sha
	mkdir -p $(HANDOFF_FOLDER_$(1)_top)/logs
	$$(call handoff_top_run,$(1),SS)

$(foreach corner,TT FF,
$(HANDOFF_FOLDER_$(1)_top)/abstract/cdu_$(corner).lib: $(HANDOFF_FOLDER_$(1)_top)/stamps/abstract.sha
	mkdir -p $(HANDOFF_FOLDER_$(1)_top)/logs
	$$(call handoff_top_run,$(1),$(corner))
)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_rules,$(revision))))

# ------------------------------------------------------------------------------
# Hand-off folders
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name
handoff_files = \
    $(foreach level,cluster top,$(HANDOFF_FOLDER_$(1)_$(level))/$(HANDOFF_STAGE_$(1)).gds \
        $(HANDOFF_FOLDER_$(1)_$(level))/$(HANDOFF_STAGE_$(1)).v \
        $(HANDOFF_FOLDER_$(1)_$(level))/$(HANDOFF_STAGE_$(1)).spef \
        $(HANDOFF_FOLDER_$(1)_$(level))/abstract/$(DESIGN_$(level)).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER_$(1)_$(level))/abstract/$(DESIGN_$(level))_$(corner).lib)) \
    $(foreach level,cluster top,$(SDC_FUNC_$(level)) $(SDC_SHIFT_$(level)))

# A folder is written once its views have passed the corner check below
HANDOFF_VIEW_CHECKS_base   := base_cluster base_top
HANDOFF_VIEW_CHECKS_eco_a  := eco_a_cluster eco_a_top
HANDOFF_VIEW_CHECKS_eco_ab := eco_a_cluster eco_ab_top

define handoff_folder_rules
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) flow/handoff.sh \
        $(foreach folder,$(HANDOFF_VIEW_CHECKS_$(1)),$(BUILD)/checks/views/$(folder).passed)
	flow/handoff.sh $(HANDOFF_DIR)/$(1) $(1) \
	    $(foreach level,cluster top,$(DESIGN_$(level))=$(HANDOFF_FOLDER_$(1)_$(level)):$(HANDOFF_STAGE_$(1)):$(SDC_FUNC_$(level)):$(SDC_SHIFT_$(level)))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_folder_rules,$(revision))))

.PHONY: handoff
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# ------------------------------------------------------------------------------
# Timing views in corner order
# ------------------------------------------------------------------------------

# Each level's views of each revision (the cluster's also feed the top's
# flow): every arc at every corner, and each clock-to-output delay least at
# FF and greatest at SS, so that no view took another corner's delays
VIEW_FOLDERS := base_cluster base_top eco_a_cluster eco_a_top eco_ab_top

define check_views_rules
$(BUILD)/checks/views/$(1).passed: \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER_$(1))/abstract/$(DESIGN_$(lastword $(subst _, ,$(1))))_$(corner).lib) \
        flow/check_views.py
	rm -f $$@
	mkdir -p $$(@D)
	flow/check_views.py --name $(1) \
	    $(foreach corner,$(HANDOFF_CORNERS),--$(shell echo $(corner) | tr A-Z a-z) $(HANDOFF_FOLDER_$(1))/abstract/$(DESIGN_$(lastword $(subst _, ,$(1))))_$(corner).lib) \
	    > $(BUILD)/checks/views/$(1).log 2>&1 || { cat $(BUILD)/checks/views/$(1).log; exit 1; }
	tail -n 2 $(BUILD)/checks/views/$(1).log
	touch $$@
endef

$(foreach folder,$(VIEW_FOLDERS),$(eval $(call check_views_rules,$(folder))))

# The check fails on a fast view that holds the slow delays
.PHONY: check-views check-views-selftest views-cluster
check-views-selftest: $(foreach corner,SS TT,build/cluster/abstract/cdu_cluster_$(corner).lib) flow/check_views.py
	mkdir -p $(BUILD)/checks/views
	if flow/check_views.py --name swapped --ss build/cluster/abstract/cdu_cluster_SS.lib \
	        --tt build/cluster/abstract/cdu_cluster_TT.lib --ff build/cluster/abstract/cdu_cluster_SS.lib \
	        > $(BUILD)/checks/views/swapped.log 2>&1; then \
	    echo "FAIL check_views passed a fast view that holds the slow delays"; exit 1; \
	fi
	grep -q '^swapped: FAIL$$' $(BUILD)/checks/views/swapped.log
	echo "check_views failed on a fast view that holds the slow delays, as it must"

check-views: check-views-selftest $(foreach folder,$(VIEW_FOLDERS),$(BUILD)/checks/views/$(folder).passed)

# The base cluster's views, which CI builds
views-cluster: check-views-selftest $(BUILD)/checks/views/base_cluster.passed

# ------------------------------------------------------------------------------
# Hand-off against the sign-off runs
# ------------------------------------------------------------------------------

# Each hand-off file is the build file that the level's sign-off read, with
# the checksum in its report. The top's report also covers the cluster's GDS,
# LEF and Liberty, so the top was timed against the views handed off.
HANDOFF_REPORT_base_cluster  := $(BUILD)/signoff/cdu_cluster/report.json
HANDOFF_REPORT_base_top      := $(BUILD)/signoff/cdu/report.json
HANDOFF_REPORT_eco_a_cluster := $(BUILD)/signoff/cdu_cluster-eco_a/report.json
HANDOFF_REPORT_eco_a_top     := $(BUILD)/signoff/cdu-eco_a/report.json
HANDOFF_REPORT_eco_ab_cluster := $(BUILD)/signoff/cdu_cluster-eco_a/report.json
HANDOFF_REPORT_eco_ab_top    := $(BUILD)/signoff/cdu-eco_ab/report.json

handoff_pairs = \
    --pair cdu_cluster/cdu_cluster.gds=$(HANDOFF_FOLDER_$(1)_cluster)/$(HANDOFF_STAGE_$(1)).gds:cluster+top \
    --pair cdu_cluster/cdu_cluster.lef=$(call handoff_cluster_views,$(1))/cdu_cluster.lef:top \
    $(foreach corner,$(HANDOFF_CORNERS),--pair cdu_cluster/cdu_cluster_$(corner).lib=$(call handoff_cluster_views,$(1))/cdu_cluster_$(corner).lib:top) \
    --pair cdu_cluster/cdu_cluster_func.sdc=$(SDC_FUNC_cluster):cluster \
    --pair cdu_cluster/cdu_cluster_shift.sdc=$(SDC_SHIFT_cluster):cluster \
    --pair cdu/cdu.gds=$(HANDOFF_FOLDER_$(1)_top)/$(HANDOFF_STAGE_$(1)).gds:top \
    --pair cdu/cdu_func.sdc=$(SDC_FUNC_top):top \
    --pair cdu/cdu_shift.sdc=$(SDC_SHIFT_top):top \
    $(foreach level,cdu_cluster cdu,--unread "$(level)/$(level).v:the router's netlist, where the sign-off reads the DEF" \
        $(foreach corner,$(HANDOFF_CORNERS),--unread "$(level)/$(level)_$(corner).spef:the router's extraction, where the sign-off extracts its own")) \
    --unread "cdu/cdu.lef:the top's own view, which no level above reads" \
    $(foreach corner,$(HANDOFF_CORNERS),--unread "cdu/cdu_$(corner).lib:the top's own view, which no level above reads")

define check_handoff_rules
.PHONY: check-handoff-$(1)
check-handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt flow/check_handoff.py
	mkdir -p $(BUILD)/checks/handoff
	flow/check_handoff.py --folder $(HANDOFF_DIR)/$(1) --name $(1) \
	    --report cluster=$(HANDOFF_REPORT_$(1)_cluster) --report top=$(HANDOFF_REPORT_$(1)_top) \
	    $(call handoff_pairs,$(1)) > $(BUILD)/checks/handoff/$(1).log 2>&1 \
	    || { cat $(BUILD)/checks/handoff/$(1).log; exit 1; }
	tail -n 2 $(BUILD)/checks/handoff/$(1).log
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call check_handoff_rules,$(revision))))

# The check fails on the ECO A folder judged against the base's sign-off
.PHONY: check-handoff check-handoff-selftest
check-handoff-selftest: $(HANDOFF_DIR)/eco_a/MANIFEST.txt flow/check_handoff.py
	mkdir -p $(BUILD)/checks/handoff
	if flow/check_handoff.py --folder $(HANDOFF_DIR)/eco_a --name mixed \
	        --report cluster=$(HANDOFF_REPORT_base_cluster) --report top=$(HANDOFF_REPORT_base_top) \
	        $(call handoff_pairs,base) > $(BUILD)/checks/handoff/mixed.log 2>&1; then \
	    echo "FAIL check_handoff passed the ECO A folder against the base's sign-off"; exit 1; \
	fi
	grep -q '^mixed: FAIL cdu_cluster/cdu_cluster_SS.lib: differs' $(BUILD)/checks/handoff/mixed.log
	echo "check_handoff failed on the ECO A folder against the base's sign-off, as it must"

check-handoff: check-handoff-selftest $(foreach revision,$(HANDOFF_REVISIONS),check-handoff-$(revision))
