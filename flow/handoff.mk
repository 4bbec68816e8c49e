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
# Hand-off constraints
# ------------------------------------------------------------------------------

# The sign-off's constraints take the port budgets' reference register from
# the clock arrivals that a helper of the sign-off's installation measures
# once the clock tree is built. Each final layout gets an SDC for each mode
# and corner, written by the timer in a session that reads those
# constraints as the sign-off does, one corner at a time, with every budget
# and its reference pin written out. The session also keeps the budgets and
# port times that it holds, which the check below compares against.
HANDOFF_MODES       := func shift
HANDOFF_SDC_LAYOUTS := base:cluster base:top eco_a:cluster eco_a:top eco_ab:top
STA                 ?= sta -no_init -no_splash -exit

handoff_sdc_source = $(SDC_$(if $(filter func,$(1)),FUNC,SHIFT)_$(2))
handoff_sdc_dir    = $(HANDOFF_FOLDER_$(1)_$(2))/sdc

# $(call handoff_sdc_rules,REVISION,LEVEL,MODE,CORNER)
define handoff_sdc_rules
$(call handoff_sdc_dir,$(1),$(2))/$(DESIGN_$(2))_$(3)_$(4).sdc \
$(call handoff_sdc_dir,$(1),$(2))/$(DESIGN_$(2))_$(3)_$(4).signoff.txt &: \
        $(HANDOFF_FOLDER_$(1)_$(2))/$(HANDOFF_STAGE_$(1)).def $(HANDOFF_FOLDER_$(1)_$(2))/$(HANDOFF_STAGE_$(1)).spef \
        $(call handoff_sdc_source,$(3),$(2)) flow/common.tcl flow/handoff_sdc.tcl flow/port_budgets.tcl \
        $(if $(filter top,$(2)),$(call handoff_cluster_views,$(1))/cdu_cluster.lef $(call handoff_cluster_views,$(1))/cdu_cluster_$(4).lib)
	mkdir -p $(call handoff_sdc_dir,$(1),$(2)) $(HANDOFF_FOLDER_$(1)_$(2))/logs
	FLOW_HOME=$(FLOW_HOME) LEVEL=$(2) BUILD_DIR=$(HANDOFF_FOLDER_$(1)_$(2)) THREADS=$(LAYOUT_THREADS) \
	    CORNER=$(4) STAGE=$(HANDOFF_STAGE_$(1)) SDC=$(call handoff_sdc_source,$(3),$(2)) \
	    SDC_OUT=$(call handoff_sdc_dir,$(1),$(2))/$(DESIGN_$(2))_$(3)_$(4).sdc \
	    BUDGETS_OUT=$(call handoff_sdc_dir,$(1),$(2))/$(DESIGN_$(2))_$(3)_$(4).signoff.txt \
	    CLUSTER_LEF=$(call handoff_cluster_views,$(1))/cdu_cluster.lef \
	    CLUSTER_LIB_$(4)=$(call handoff_cluster_views,$(1))/cdu_cluster_$(4).lib \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_FOLDER_$(1)_$(2))/logs/handoff_sdc_$(3)_$(4).log 2>&1 \
	    || { tail -n 30 $(HANDOFF_FOLDER_$(1)_$(2))/logs/handoff_sdc_$(3)_$(4).log; exit 1; }
endef

$(foreach layout,$(HANDOFF_SDC_LAYOUTS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_rules,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))),$(mode),$(corner))))))

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_sdc_dir,$(1),$(2))/$(DESIGN_$(2))_$(mode)_$(corner).sdc))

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
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER_$(1)_$(level))/abstract/$(DESIGN_$(level))_$(corner).lib) \
        $(call handoff_sdc_files,$(1),$(level)))

# A folder is written once its views have passed the corner check below
HANDOFF_VIEW_CHECKS_base   := base_cluster base_top
HANDOFF_VIEW_CHECKS_eco_a  := eco_a_cluster eco_a_top
HANDOFF_VIEW_CHECKS_eco_ab := eco_a_cluster eco_ab_top

define handoff_folder_rules
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) flow/handoff.sh \
        $(foreach folder,$(HANDOFF_VIEW_CHECKS_$(1)),$(BUILD)/checks/views/$(folder).passed)
	flow/handoff.sh $(HANDOFF_DIR)/$(1) $(1) \
	    $(foreach level,cluster top,$(DESIGN_$(level))=$(HANDOFF_FOLDER_$(1)_$(level)):$(HANDOFF_STAGE_$(1)))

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
# Hand-off constraints in a plain timer session
# ------------------------------------------------------------------------------

# Each hand-off SDC is read with the folder's netlist, SPEF and cluster views
# in a timer session without the sign-off's installation or its clock tree
# flag, and must give the port budgets, port times and other constraints
# that the writing session held, within 0.1 ps. The marker holds the
# checksum of the SDC that passed.
HANDOFF_SDC_CHECKS := $(BUILD)/checks/handoff_sdc

handoff_sdc_file      = $(HANDOFF_DIR)/$(1)/$(DESIGN_$(2))/$(DESIGN_$(2))_$(3)_$(4).sdc
handoff_sdc_reference = $(call handoff_sdc_dir,$(1),$(2))/$(DESIGN_$(2))_$(3)_$(4).signoff.txt

# $(call handoff_sdc_check,NAME,REVISION,LEVEL,MODE,CORNER,SDC,LOG)
handoff_sdc_check = \
    FLOW_HOME=$(FLOW_HOME) CORNER=$(5) DESIGN=$(DESIGN_$(3)) FOLDER=$(HANDOFF_DIR)/$(2)/$(DESIGN_$(3)) SDC=$(6) \
        $(if $(filter top,$(3)),CLUSTER_LIB=$(HANDOFF_DIR)/$(2)/cdu_cluster/cdu_cluster_$(5).lib) \
        BUDGETS_OUT=$(7).plain.txt \
        $(STA) flow/check_handoff_sdc.tcl > $(7).session.log 2>&1 \
        || { tail -n 30 $(7).session.log; exit 1; }; \
    flow/check_handoff_sdc.py --name $(1) --sdc $(6) --reference $(call handoff_sdc_reference,$(2),$(3),$(4),$(5)) \
        --plain $(7).plain.txt > $(7).log 2>&1

# $(call handoff_sdc_check_rules,REVISION,LEVEL,MODE,CORNER)
define handoff_sdc_check_rules
$(HANDOFF_SDC_CHECKS)/$(1)/$(DESIGN_$(2))_$(3)_$(4).passed: $(HANDOFF_DIR)/$(1)/MANIFEST.txt \
        $(call handoff_sdc_reference,$(1),$(2),$(3),$(4)) \
        flow/check_handoff_sdc.tcl flow/port_budgets.tcl flow/check_handoff_sdc.py
	rm -f $$@
	mkdir -p $$(@D)
	$$(call handoff_sdc_check,$(1)_$(DESIGN_$(2))_$(3)_$(4),$(1),$(2),$(3),$(4),$(call handoff_sdc_file,$(1),$(2),$(3),$(4)),$$(basename $$@)) \
	    || { cat $$(basename $$@).log; exit 1; }
	tail -n 2 $$(basename $$@).log
	sha256sum $(call handoff_sdc_file,$(1),$(2),$(3),$(4)) > $$@
endef

handoff_sdc_markers = $(foreach level,cluster top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_SDC_CHECKS)/$(1)/$(DESIGN_$(level))_$(mode)_$(corner).passed)))

define handoff_sdc_revision_rules
$(foreach level,cluster top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_check_rules,$(1),$(level),$(mode),$(corner))))))

.PHONY: check-handoff-sdc-$(1)
check-handoff-sdc-$(1): $(call handoff_sdc_markers,$(1))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_sdc_revision_rules,$(revision))))

# The check fails on the sign-off's own SDC, which sources the sign-off's
# helper and counts from the clock pin without the flag, and on a hand-off
# SDC with one output budget 0.5 ps larger
HANDOFF_SDC_SELFTEST := $(HANDOFF_SDC_CHECKS)/selftest

.PHONY: check-handoff-sdc check-handoff-sdc-selftest
check-handoff-sdc-selftest: $(HANDOFF_DIR)/base/MANIFEST.txt $(call handoff_sdc_reference,base,cluster,func,SS) \
        flow/check_handoff_sdc.tcl flow/port_budgets.tcl flow/check_handoff_sdc.py
	mkdir -p $(HANDOFF_SDC_SELFTEST)
	if $(call handoff_sdc_check,original,base,cluster,func,SS,$(SDC_FUNC_cluster),$(HANDOFF_SDC_SELFTEST)/original); then \
	    echo "FAIL check_handoff_sdc passed the sign-off's own SDC"; exit 1; \
	fi
	grep -q '^original: FAIL .* sources a file: source /opt/signoff/sdc.tcl$$' $(HANDOFF_SDC_SELFTEST)/original.log
	grep -q '^original: FAIL .*: counts from -, signed off from ' $(HANDOFF_SDC_SELFTEST)/original.log
	sed '0,/^set_output_delay 545\.0000 /s//set_output_delay 545.5000 /' \
	    $(call handoff_sdc_file,base,cluster,func,SS) > $(HANDOFF_SDC_SELFTEST)/moved.sdc
	if $(call handoff_sdc_check,moved,base,cluster,func,SS,$(HANDOFF_SDC_SELFTEST)/moved.sdc,$(HANDOFF_SDC_SELFTEST)/moved); then \
	    echo "FAIL check_handoff_sdc passed an SDC with one budget moved"; exit 1; \
	fi
	grep -q '^moved: FAIL .* output rise max clk: 545.5000 ps, signed off 545.0000 ps$$' $(HANDOFF_SDC_SELFTEST)/moved.log
	grep -c '^moved: FAIL ' $(HANDOFF_SDC_SELFTEST)/moved.log
	echo "check_handoff_sdc failed on the sign-off's own SDC and on one moved budget, as it must"

check-handoff-sdc: check-handoff-sdc-selftest $(foreach revision,$(HANDOFF_REVISIONS),check-handoff-sdc-$(revision))

# ------------------------------------------------------------------------------
# Hand-off against the sign-off runs
# ------------------------------------------------------------------------------

# Each hand-off file is the build file that the level's sign-off read, with
# the checksum in its report. The top's report also covers the cluster's GDS,
# LEF and Liberty, so the top was timed against the views handed off. The
# SDC files are written from the constraints that the sign-off read, and
# each must have passed the plain session's check above.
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
    --pair cdu/cdu.gds=$(HANDOFF_FOLDER_$(1)_top)/$(HANDOFF_STAGE_$(1)).gds:top \
    $(foreach level,cluster top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
        --written $(DESIGN_$(level))/$(DESIGN_$(level))_$(mode)_$(corner).sdc=$(call handoff_sdc_source,$(mode),$(level)):$(level):$(HANDOFF_SDC_CHECKS)/$(1)/$(DESIGN_$(level))_$(mode)_$(corner).passed))) \
    $(foreach level,cdu_cluster cdu,--unread "$(level)/$(level).v:the router's netlist, where the sign-off reads the DEF" \
        $(foreach corner,$(HANDOFF_CORNERS),--unread "$(level)/$(level)_$(corner).spef:the router's extraction, where the sign-off extracts its own")) \
    --unread "cdu/cdu.lef:the top's own view, which no level above reads" \
    $(foreach corner,$(HANDOFF_CORNERS),--unread "cdu/cdu_$(corner).lib:the top's own view, which no level above reads")

define check_handoff_rules
.PHONY: check-handoff-$(1)
check-handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.txt flow/check_handoff.py $(call handoff_sdc_markers,$(1))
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

check-handoff: check-handoff-selftest check-handoff-sdc-selftest $(foreach revision,$(HANDOFF_REVISIONS),check-handoff-$(revision))
