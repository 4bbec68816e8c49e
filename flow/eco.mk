# ==============================================================================
# eco.mk  Late changes on the routed databases
# ==============================================================================

# Each change starts from a routed database: ECO A from the base at each
# level, and ECO B from ECO A at the top. The cluster of eco_ab is eco_a's.
ECO_SHARE := 0.005

ECO_START_eco_a_cluster := build/cluster/6_final
ECO_START_eco_a_top     := build/top/6_final
ECO_START_eco_ab_top    := $(ECO_DIR)/eco_a/top/4_final

ECO_START_STAMP_eco_a_cluster := build/cluster/stamps/6_final.sha
ECO_START_STAMP_eco_a_top     := build/top/stamps/6_final.sha
ECO_START_STAMP_eco_ab_top    := $(ECO_DIR)/eco_a/top/stamps/4_final.sha

ECO_CLUSTER_VIEWS := $(ECO_DIR)/eco_a/cluster/abstract

eco_netlist = $(ECO_DIR)/$(1)/synth/$(DESIGN_$(2))/$(DESIGN_$(2)).v

# Hand-written gate patches, which a level takes in place of the netlist
# update from its synthesized netlist. The top of ECO A+B starts from the
# top of ECO A and takes ECO B's patch alone.
ECO_GATES_eco_a_cluster :=
ECO_GATES_eco_a_top     := eco/eco_a/top_gates.tcl
ECO_GATES_eco_ab_top    := eco/eco_b/top_gates.tcl

# $(call eco_environment,REVISION,LEVEL,STAGE)
eco_environment = \
    FLOW_HOME=$(FLOW_HOME) LEVEL=$(2) BUILD_DIR=$(ECO_DIR)/$(1)/$(2) THREADS=$(LAYOUT_THREADS) \
    PNR_HOOKS=$(ECO_HOOKS) SDC_FUNC=$(SDC_FUNC_$(2)) SDC_SHIFT=$(SDC_SHIFT_$(2)) \
    CLUSTER_LEF=$(ECO_CLUSTER_VIEWS)/cdu_cluster.lef \
    CLUSTER_LIB_SS=$(ECO_CLUSTER_VIEWS)/cdu_cluster_SS.lib \
    CLUSTER_LIB_FF=$(ECO_CLUSTER_VIEWS)/cdu_cluster_FF.lib \
    ECO_STAGE=$(3) ECO_REVISION=$(1) ECO_DIR=$(ECO_DIR)/$(1)/$(2) ECO_START=$(ECO_START_$(1)_$(2)).odb \
    ECO_NETLIST=$(call eco_netlist,$(1),$(2)) ECO_GATES="$(ECO_GATES_$(1)_$(2))"

# $(call eco_run,REVISION,LEVEL,STAGE)
eco_run = \
    mkdir -p $(ECO_DIR)/$(1)/$(2)/logs && \
    $(call eco_environment,$(1),$(2),$(3)) $(PNR) flow/eco.tcl > $(ECO_DIR)/$(1)/$(2)/logs/$(3).log 2>&1 \
    || { tail -n 30 $(ECO_DIR)/$(1)/$(2)/logs/$(3).log; exit 1; }

# The top's stages take the changed cluster's views
ECO_VIEWS_cluster :=
ECO_VIEWS_top     := $(ECO_CLUSTER_VIEWS)/cdu_cluster.lef $(ECO_CLUSTER_VIEWS)/cdu_cluster_SS.lib \
                     $(ECO_CLUSTER_VIEWS)/cdu_cluster_FF.lib

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# record: the start's scan structure; netlist: the change's netlist with it;
# place: the netlist in the routed start; route: changed nets and repair of
# what broke; shift: hold of the chains; final: fill, checks and parasitics.
# Stamps chain as in layout.mk, from the start's own stamp.
ECO_SCRIPTS := flow/common.tcl flow/eco.tcl flow/eco_gates.tcl $(ECO_HOOKS) $(PNR_HOOKS)

# $(call eco_stage,REVISION,LEVEL,STAGE,PREVIOUS STAMP,OTHER INPUTS,OUTPUTS)
define eco_stage
$(ECO_DIR)/$(1)/$(2)/stamps/$(3).sha: FORCE $(4) | $(5)
	$$(call stamp,$(ECO_SCRIPTS) $(4) $(5),$$(PNR) $(1) $(2))

$(6) &: $(ECO_DIR)/$(1)/$(2)/stamps/$(3).sha | $(5)
	$$(call eco_run,$(1),$(2),$(3))
endef

define eco_layout_rules
$(eval $(call eco_stage,$(1),$(2),record,$(ECO_START_STAMP_$(1)_$(2)),$(ECO_VIEWS_$(2)),\
    $(ECO_DIR)/$(1)/$(2)/scan_record.tcl))
$(eval $(call eco_stage,$(1),$(2),netlist,$(ECO_DIR)/$(1)/$(2)/stamps/record.sha,\
    $(ECO_DIR)/$(1)/$(2)/scan_record.tcl $(call eco_netlist,$(1),$(2)),$(ECO_DIR)/$(1)/$(2)/1_netlist.v))
$(eval $(call eco_stage,$(1),$(2),place,$(ECO_DIR)/$(1)/$(2)/stamps/netlist.sha,\
    $(ECO_DIR)/$(1)/$(2)/1_netlist.v $(ECO_GATES_$(1)_$(2)),$(ECO_DIR)/$(1)/$(2)/2_place.odb $(ECO_DIR)/$(1)/$(2)/2_place.def))
$(eval $(call eco_stage,$(1),$(2),route,$(ECO_DIR)/$(1)/$(2)/stamps/place.sha $(SDC_FUNC_$(2)),\
    $(ECO_DIR)/$(1)/$(2)/2_place.odb,$(ECO_DIR)/$(1)/$(2)/3_route.odb $(ECO_DIR)/$(1)/$(2)/3_route.def))
$(eval $(call eco_stage,$(1),$(2),shift,$(ECO_DIR)/$(1)/$(2)/stamps/route.sha $(SDC_SHIFT_$(2)),\
    $(ECO_DIR)/$(1)/$(2)/3_route.odb,$(ECO_DIR)/$(1)/$(2)/3_shift.odb $(ECO_DIR)/$(1)/$(2)/3_shift.def))
$(eval $(call eco_stage,$(1),$(2),final,$(ECO_DIR)/$(1)/$(2)/stamps/shift.sha,\
    $(ECO_DIR)/$(1)/$(2)/3_shift.odb,$(ECO_DIR)/$(1)/$(2)/4_final.odb $(ECO_DIR)/$(1)/$(2)/4_final.def $(ECO_DIR)/$(1)/$(2)/4_final.v))

# The start is brought up to date before its scan structure is recorded. It
# is no prerequisite by date, since the record's stamp follows its content.
$(ECO_DIR)/$(1)/$(2)/scan_record.tcl: | $(ECO_START_$(1)_$(2)).odb

# The final stage's stamp stands for the database as the next change's start
$(ECO_DIR)/$(1)/$(2)/stamps/4_final.sha: $(ECO_DIR)/$(1)/$(2)/4_final.odb
	$$(call stamp,$(ECO_DIR)/$(1)/$(2)/stamps/final.sha,$(1) $(2))

# Change report against the start, which fails over the budget. The report
# stays for reading after a failure, and the marker stands for a pass.
$(ECO_DIR)/$(1)/$(2)/reports/change.passed: $(ECO_DIR)/$(1)/$(2)/4_final.def flow/eco_report.py
	rm -f $$@
	mkdir -p $$(@D)
	flow/eco_report.py --start $(ECO_START_$(1)_$(2)).def --final $$< --frozen build/$(2)/6_final.def \
	    --name $(1)_$(2) --share $(ECO_SHARE) --report $(ECO_DIR)/$(1)/$(2)/reports/change.txt
	touch $$@

.PHONY: eco-layout-$(1)-$(2) eco-report-$(1)-$(2)
eco-layout-$(1)-$(2): $(ECO_DIR)/$(1)/$(2)/4_final.odb
eco-report-$(1)-$(2): $(ECO_DIR)/$(1)/$(2)/reports/change.passed
endef

ECO_LAYOUTS := eco_a:cluster eco_a:top eco_ab:top
$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_layout_rules,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))))))

# ------------------------------------------------------------------------------
# Views of the changed cluster for the top
# ------------------------------------------------------------------------------

# One session a corner, as for the base cluster
ECO_CLUSTER := $(ECO_DIR)/eco_a/cluster
eco_view_run = \
    $(call eco_environment,eco_a,cluster,view) CORNER=$(1) STAGE=4_final \
    $(PNR) flow/abstract.tcl > $(ECO_CLUSTER)/logs/abstract_$(1).log 2>&1 \
    || { tail -n 30 $(ECO_CLUSTER)/logs/abstract_$(1).log; exit 1; }

$(ECO_CLUSTER)/stamps/abstract.sha: FORCE $(ECO_CLUSTER)/stamps/final.sha
	$(call stamp,flow/common.tcl $(ECO_HOOKS) $(PNR_HOOKS) flow/abstract.tcl $(ECO_CLUSTER)/stamps/final.sha $(SDC_FUNC_cluster),$(PNR))

$(ECO_CLUSTER_VIEWS)/cdu_cluster.lef $(ECO_CLUSTER_VIEWS)/cdu_cluster_SS.lib &: \
        $(ECO_CLUSTER)/stamps/abstract.sha $(ECO_CLUSTER)/4_final.odb
	$(call eco_view_run,SS)

$(ECO_CLUSTER_VIEWS)/cdu_cluster_FF.lib: $(ECO_CLUSTER)/stamps/abstract.sha $(ECO_CLUSTER)/4_final.odb
	$(call eco_view_run,FF)

$(ECO_CLUSTER_VIEWS)/cdu_cluster_TT.lib: $(ECO_CLUSTER)/stamps/abstract.sha $(ECO_CLUSTER)/4_final.odb
	$(call eco_view_run,TT)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

ECO_GDS_BLOCKS_cluster :=
ECO_GDS_BLOCKS_top     := $(ECO_CLUSTER)/4_final.gds
ECO_GDS_LEFS_cluster   := $(CELL_LEFS)
ECO_GDS_LEFS_top       := $(CELL_LEFS) $(ECO_CLUSTER_VIEWS)/cdu_cluster.lef

define eco_gds_rules
$(ECO_DIR)/$(1)/$(2)/4_final.gds: $(ECO_DIR)/$(1)/$(2)/4_final.def flow/gds.py $(ECO_GDS_BLOCKS_$(2)) $(filter $(ECO_DIR)/%,$(ECO_GDS_LEFS_$(2)))
	$$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd source=$$< -rd out=$$@ \
	    -rd lefs="$(ECO_GDS_LEFS_$(2))" -rd layouts="$(CELL_LAYOUTS)" -rd blocks="$(ECO_GDS_BLOCKS_$(2))" \
	    > $(ECO_DIR)/$(1)/$(2)/logs/gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/$(1)/$(2)/logs/gds.log; rm -f $$@; exit 1; }
	tail -n 1 $(ECO_DIR)/$(1)/$(2)/logs/gds.log

.PHONY: eco-gds-$(1)-$(2)
eco-gds-$(1)-$(2): $(ECO_DIR)/$(1)/$(2)/4_final.gds
endef

$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_gds_rules,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))))))

# ------------------------------------------------------------------------------
# Equivalence of each final netlist with its revision's RTL
# ------------------------------------------------------------------------------

# The method of the base: the changed RTL, as its synthesis read it, against
# the netlist of the final stage, with scan_en held low
define eco_equivalence_rules
$(ECO_DIR)/$(1)/$(2)/equiv/proved: $(ECO_DIR)/$(1)/$(2)/4_final.v $(call eco_netlist,$(1),$(2)) $(EQUIV_SCRIPT)
	rm -f $$@
	mkdir -p $$(@D)
	$$(call prove,$(2),$(ECO_DIR)/$(1)/$(2)/4_final.v,$(ECO_DIR)/$(1)/synth/$(DESIGN_$(2)),$(ECO_DIR)/$(1)/$(2)/equiv/work)
	touch $$@

.PHONY: eco-equiv-$(1)-$(2)
eco-equiv-$(1)-$(2): $(ECO_DIR)/$(1)/$(2)/equiv/proved
endef

$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_equivalence_rules,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))))))

# The changed cluster's proof gave no answer with four threads, and one
# thread proves it
$(ECO_DIR)/eco_a/cluster/equiv/proved: override THREADS = 1

# ------------------------------------------------------------------------------
# Frozen-layout check of the sign-off drafts
# ------------------------------------------------------------------------------

# The sign-off reads RTL and bench from a design file. Each revision gets a
# copy whose paths lead into its patched sources, and whose bench finds its
# includes from the copy's root.
define eco_design_rules
$(ECO_DIR)/$(1)/design/$(2).json: designs/$(2).json $(ECO_DIR)/$(1)/src/patched
	mkdir -p $$(@D)
	python3 -c 'import json, os, sys; source, target, root = sys.argv[1:]; \
	    move = lambda item: [move(x) for x in item] if isinstance(item, list) else \
	        {key: move(value) for key, value in item.items()} if isinstance(item, dict) else \
	        os.path.join(root, item) if isinstance(item, str) and os.path.exists(os.path.join(root, item)) else item; \
	    design = move(json.load(open(source))); design["bench"]["inc"] = design["bench"].get("inc", []) + [root]; \
	    json.dump(design, open(target, "w"), indent=2)' \
	    $$< $$@ $(ECO_DIR)/$(1)/src
endef

$(foreach revision,$(ECO_REVISIONS),$(foreach design,cdu_cluster cdu,$(eval $(call eco_design_rules,$(revision),$(design)))))

ECO_CONFIG_eco_a_cluster := signoff/cdu_cluster_eco_a.toml
ECO_CONFIG_eco_a_top     := signoff/cdu_eco_a.toml
ECO_CONFIG_eco_ab_top    := signoff/cdu_eco_ab.toml

define eco_frozen_rules
.PHONY: eco-frozen-$(1)-$(2)
eco-frozen-$(1)-$(2): $(ECO_DIR)/$(1)/$(2)/4_final.def $(ECO_DIR)/$(1)/design/$(DESIGN_$(2)).json
	signoff run $(ECO_CONFIG_$(1)_$(2)) --only frozen -j $(SIGNOFF_JOBS) --out $(BUILD)/so-frozen-$(1)-$(2)
endef

$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_frozen_rules,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: eco-layout eco-report eco-equiv eco-gds
eco-layout: $(foreach layout,$(subst :,-,$(ECO_LAYOUTS)),eco-layout-$(layout))
eco-report: $(foreach layout,$(subst :,-,$(ECO_LAYOUTS)),eco-report-$(layout))
eco-equiv:  $(foreach layout,$(subst :,-,$(ECO_LAYOUTS)),eco-equiv-$(layout))
eco-gds:    $(foreach layout,$(subst :,-,$(ECO_LAYOUTS)),eco-gds-$(layout))

# ------------------------------------------------------------------------------
# The project's own checks on each revision
# ------------------------------------------------------------------------------

# The base's checks on the final databases of a revision, each in folders
# of its own. Both revisions take the cluster of ECO A.
eco_check_arguments = \
    CHECK_STAGE=4_final PARASITICS=extracted \
    LEVEL_DIR_cluster=$(ECO_CLUSTER) LEVEL_DIR_top=$(ECO_DIR)/$(1)/top \
    CLUSTER_VIEW_DIR=$(ECO_CLUSTER_VIEWS) NETLIST_CHECK_DIR=$(BUILD)/checks/$(1) \
    STA_DIR=$(BUILD)/sta/$(1) ACTIVITY_DIR=$(BUILD)/activity/$(1)

ECO_CHECKS := scan-shift xsim check-flat-timing check-clocks check-size check-ir

define eco_check_rules
.PHONY: eco-checks-$(1)
eco-checks-$(1):
	status=0; \
	for check in $(ECO_CHECKS); do \
	    $$(MAKE) --no-print-directory $(call eco_check_arguments,$(1)) $$$$check || status=1; \
	done; \
	test $$$$status -eq 0
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_check_rules,$(revision))))

# ------------------------------------------------------------------------------
# Sign-off of each revision's levels
# ------------------------------------------------------------------------------

# As for the base: one whole run at a time, its peak memory and verdict
# kept beside its log. The top's run reads the cluster's report.
ECO_SIGNOFF_INPUTS_cluster = $(ECO_CLUSTER)/4_final.gds $(ECO_DIR)/eco_a/design/cdu_cluster.json
ECO_SIGNOFF_INPUTS_top     = $(ECO_DIR)/$(1)/top/4_final.gds $(ECO_DIR)/$(1)/design/cdu.json

define eco_signoff_rules
.PHONY: signoff-$(1)-$(2)
signoff-$(1)-$(2): $(call ECO_SIGNOFF_INPUTS_$(2),$(1))
	flow/memory_peak.sh $(BUILD)/signoff-$(1)-$(2).memory \
	    signoff run $(ECO_CONFIG_$(1)_$(2)) -j $$(SIGNOFF_JOBS_$(2)) --record $$(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff-$(1)-$(2).log 2>&1; \
	status=$$$$?; \
	verdict=$$$$(grep '^SIGNOFF' $(BUILD)/signoff-$(1)-$(2).log | tail -n 1); \
	echo "$(1) $(2): $$$${verdict:-no verdict}; $$$$(cat $(BUILD)/signoff-$(1)-$(2).memory)" \
	    > $(BUILD)/signoff-$(1)-$(2).verdict; \
	exit $$$$status
endef

$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_signoff_rules,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))))))

# Everything that the revisions' sign-off runs and own checks read, built
# before any of them starts
.PHONY: eco-signoff-inputs
eco-signoff-inputs: $(ECO_SIGNOFF_INPUTS_cluster) \
    $(call ECO_SIGNOFF_INPUTS_top,eco_a) $(call ECO_SIGNOFF_INPUTS_top,eco_ab) \
    $(ECO_CLUSTER_VIEWS)/cdu_cluster_TT.lib

# ------------------------------------------------------------------------------
# Pictures of the changes
# ------------------------------------------------------------------------------

# The final layout with each added, resized or moved cell labelled. The
# picture takes its own copy of the change report, which is complete when it
# exists (the report is written at the end, whatever its verdict), so that a
# change over its budget still gets its picture.
define eco_picture_rules
$(ECO_DIR)/$(1)/$(2)/layout_$(1)_$(2).png: $(ECO_DIR)/$(1)/$(2)/4_final.def flow/eco_report.py \
        flow/eco_picture.tcl $(if $(filter top,$(2)),$(ECO_CLUSTER_VIEWS)/cdu_cluster.lef)
	rm -f $(ECO_DIR)/$(1)/$(2)/reports/picture_change.txt
	flow/eco_report.py --start $(ECO_START_$(1)_$(2)).def --final $$< --frozen build/$(2)/6_final.def \
	    --name $(1)_$(2) --share $(ECO_SHARE) \
	    --report $(ECO_DIR)/$(1)/$(2)/reports/picture_change.txt > /dev/null || true
	test -s $(ECO_DIR)/$(1)/$(2)/reports/picture_change.txt
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$$< PNG=$$@ \
	    CHANGE=$(ECO_DIR)/$(1)/$(2)/reports/picture_change.txt \
	    $(if $(filter top,$(2)),CLUSTER_LEF=$(ECO_CLUSTER_VIEWS)/cdu_cluster.lef) \
	    $(OPENROAD) flow/eco_picture.tcl > $(ECO_DIR)/$(1)/$(2)/logs/picture.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/$(1)/$(2)/logs/picture.log; exit 1; }

doc/layout_$(1)_$(2).png: $(ECO_DIR)/$(1)/$(2)/layout_$(1)_$(2).png
	convert $$< -resize 800x -colors 32 PNG8:$$@
endef

$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_picture_rules,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))))))

.PHONY: eco-pictures
eco-pictures: $(foreach layout,$(ECO_LAYOUTS),doc/layout_$(subst :,_,$(layout)).png)
