# ==============================================================================
# layout.mk  Floorplan and placement of the cluster and the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The Makefile gives the netlists, the constraints, the content stamp and PNR,
# which runs one Tcl script in a fresh router session and exits with its
# status. OPENROAD does the same in OpenROAD, which draws the pictures.
LAYOUT_THREADS    ?= 8
OPENROAD          ?= openroad -no_init -no_splash -exit

NETLIST_cluster   ?= build/synth/cdu_cluster/cdu_cluster.v
NETLIST_top       ?= build/synth/cdu/cdu.v
SDC_FUNC_cluster  ?= constraints/cdu_cluster_func.sdc
SDC_SHIFT_cluster ?= constraints/cdu_cluster_shift.sdc
SDC_FUNC_top      ?= constraints/cdu_func.sdc
SDC_SHIFT_top     ?= constraints/cdu_shift.sdc

CLUSTER_VIEWS     := build/cluster/abstract/cdu_cluster.lef \
                     build/cluster/abstract/cdu_cluster_SS.lib \
                     build/cluster/abstract/cdu_cluster_TT.lib \
                     build/cluster/abstract/cdu_cluster_FF.lib

layout_environment = \
    FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(LAYOUT_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
    NETLIST=$(NETLIST_$(1)) SDC_FUNC=$(SDC_FUNC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) \
    CLUSTER_LEF=build/cluster/abstract/cdu_cluster.lef \
    CLUSTER_LIB_SS=build/cluster/abstract/cdu_cluster_SS.lib \
    CLUSTER_LIB_FF=build/cluster/abstract/cdu_cluster_FF.lib

# $(call layout_run,LEVEL,SCRIPT,LOG,EXTRA ENVIRONMENT)
layout_run = \
    $(if $(PNR),,$(error PNR is not set: tools/tools.mk gives the router's command)) \
    mkdir -p build/$(1)/logs && \
    $(call layout_environment,$(1)) $(4) $(PNR) flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
    || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage's stamp covers its scripts, its other inputs and the stamp of the
# stage before it, so that a change of content reruns it and what follows.
# $(call layout_stage,LEVEL,STAGE,SCRIPT,PREVIOUS STAGE,OTHER INPUTS)
define layout_stage
build/$(1)/stamps/$(2).sha: FORCE $(if $(4),build/$(1)/stamps/$(4).sha) | $(5)
	$$(call stamp,flow/common.tcl $(PNR_HOOKS) flow/$(3).tcl $(if $(4),build/$(1)/stamps/$(4).sha) $(5),$$(PNR))

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/stamps/$(2).sha $(if $(4),build/$(1)/$(4).odb)
	$$(call layout_run,$(1),$(3),$(2))
endef

$(eval $(call layout_stage,cluster,1_floorplan,cluster_floorplan,,$(NETLIST_cluster)))
$(eval $(call layout_stage,cluster,1_pdn,pdn_cluster,1_floorplan))
$(eval $(call layout_stage,top,1_floorplan,top_floorplan,,$(NETLIST_top) $(CLUSTER_VIEWS)))
$(eval $(call layout_stage,top,1_pdn,pdn_top,1_floorplan))

$(foreach level,cluster top, \
    $(eval $(call layout_stage,$(level),1_scan,scan_swap,1_pdn)) \
    $(eval $(call layout_stage,$(level),2_global_place,place,1_scan,$(SDC_FUNC_$(level)))) \
    $(eval $(call layout_stage,$(level),2_scan,scan_stitch,2_global_place)) \
    $(eval $(call layout_stage,$(level),3_place,detail_place,2_scan,$(SDC_FUNC_$(level)))) \
    $(eval $(call layout_stage,$(level),4_cts,cts,3_place,$(SDC_FUNC_$(level)))) \
    $(eval $(call layout_stage,$(level),4_hold,hold_shift,4_cts,$(SDC_SHIFT_$(level)))) \
    $(eval $(call layout_stage,$(level),5_global_route,global_route,4_hold)) \
    $(eval $(call layout_stage,$(level),5_route,detail_route,5_global_route)) \
    $(eval $(call layout_stage,$(level),5_eco,eco_route,5_route)) \
    $(eval $(call layout_stage,$(level),6_final,final,5_eco_shift)))

# The top evens out its port register clocks before the shift-mode repair
$(eval $(call layout_stage,top,5_eco_skew,eco_skew,5_eco,$(SDC_FUNC_top)))
$(eval $(call layout_stage,cluster,5_eco_shift,eco_shift,5_eco,$(SDC_SHIFT_cluster)))
$(eval $(call layout_stage,top,5_eco_shift,eco_shift,5_eco_skew,$(SDC_SHIFT_top)))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

KLAYOUT      ?= klayout
CELL_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach memory,fakeram7_256x34 fakeram7_128x64 fakeram7_2048x39,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)
CELL_LAYOUTS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

GDS_LEFS_cluster    := $(CELL_LEFS)
GDS_LAYOUTS_cluster := $(CELL_LAYOUTS)
GDS_LEFS_top        := $(CELL_LEFS) build/cluster/abstract/cdu_cluster.lef
GDS_LAYOUTS_top     := $(CELL_LAYOUTS)
GDS_BLOCKS_top      := build/cluster/6_final.gds

define layout_gds
build/$(1)/stamps/gds.sha: FORCE build/$(1)/stamps/6_final.sha
	$$(call stamp,flow/gds.py build/$(1)/stamps/6_final.sha $(GDS_BLOCKS_$(1)),$$(KLAYOUT))

build/$(1)/6_final.gds: build/$(1)/stamps/gds.sha build/$(1)/6_final.def $(GDS_BLOCKS_$(1)) $(filter build/%,$(GDS_LEFS_$(1)))
	$$(KLAYOUT) -zz -r flow/gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd source=build/$(1)/6_final.def -rd out=$$@ \
	    -rd lefs="$(GDS_LEFS_$(1))" -rd layouts="$(GDS_LAYOUTS_$(1))" -rd blocks="$(GDS_BLOCKS_$(1))" \
	    > build/$(1)/logs/gds.log 2>&1 || { tail -n 30 build/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	tail -n 1 build/$(1)/logs/gds.log
endef

$(foreach level,cluster top,$(eval $(call layout_gds,$(level))))

# ------------------------------------------------------------------------------
# Reports, pictures and checks
# ------------------------------------------------------------------------------

define layout_report
build/$(1)/stamps/report_$(2).sha: FORCE build/$(1)/stamps/3_place.sha
	$$(call stamp,flow/common.tcl flow/report_place.tcl build/$(1)/stamps/3_place.sha $(SDC_$(3)_$(1)),$$(PNR))

build/$(1)/reports/3_place_$(2).rpt: build/$(1)/stamps/report_$(2).sha build/$(1)/3_place.odb
	mkdir -p build/$(1)/reports
	$$(call layout_run,$(1),report_place,report_$(2),STAGE=3_place MODE=$(2))
	cp build/$(1)/logs/report_$(2).log $$@
endef

define layout_picture
build/$(1)/stamps/picture.sha: FORCE build/$(1)/stamps/6_final.sha
	$$(call stamp,flow/picture.tcl build/$(1)/stamps/6_final.sha,$$(OPENROAD))

build/$(1)/layout_$(1).png: build/$(1)/stamps/picture.sha build/$(1)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=build/$(1)/6_final.def PNG=$$@ \
	    $(if $(filter top,$(1)),CLUSTER_LEF=build/cluster/abstract/cdu_cluster.lef) \
	    $(OPENROAD) flow/picture.tcl > build/$(1)/logs/picture.log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/picture.log; exit 1; }
endef

$(foreach level,cluster top, \
    $(eval $(call layout_report,$(level),func,FUNC)) \
    $(eval $(call layout_report,$(level),shift,SHIFT)) \
    $(eval $(call layout_picture,$(level))))

# Small copies for the documents, reduced to a 32-colour palette
doc/layout_top.png: build/top/layout_top.png
	convert $< -resize 800x -colors 32 PNG8:$@

doc/layout_cluster.png: build/cluster/layout_cluster.png
	convert $< -resize 600x -colors 32 PNG8:$@

.PHONY: doc-pictures
doc-pictures: doc/layout_top.png doc/layout_cluster.png

# ------------------------------------------------------------------------------
# Cluster views for the top
# ------------------------------------------------------------------------------

# One session a corner, so that no view takes another corner's delays
# The views come from the last stage that CLUSTER_VIEW_STAGE names: the
# final routed cluster, or its placement for a top that starts early
CLUSTER_VIEW_STAGE ?= 6_final

build/cluster/stamps/abstract.sha: FORCE build/cluster/stamps/$(CLUSTER_VIEW_STAGE).sha
	$(call stamp,flow/common.tcl $(PNR_HOOKS) flow/abstract.tcl build/cluster/stamps/$(CLUSTER_VIEW_STAGE).sha $(SDC_FUNC_cluster),$(PNR) $(CLUSTER_VIEW_STAGE))

build/cluster/abstract/cdu_cluster.lef build/cluster/abstract/cdu_cluster_SS.lib &: \
        build/cluster/stamps/abstract.sha build/cluster/$(CLUSTER_VIEW_STAGE).odb
	$(call layout_run,cluster,abstract,abstract_SS,CORNER=SS STAGE=$(CLUSTER_VIEW_STAGE))

build/cluster/abstract/cdu_cluster_FF.lib: build/cluster/stamps/abstract.sha build/cluster/$(CLUSTER_VIEW_STAGE).odb
	$(call layout_run,cluster,abstract,abstract_FF,CORNER=FF STAGE=$(CLUSTER_VIEW_STAGE))

build/cluster/abstract/cdu_cluster_TT.lib: build/cluster/stamps/abstract.sha build/cluster/$(CLUSTER_VIEW_STAGE).odb
	$(call layout_run,cluster,abstract,abstract_TT,CORNER=TT STAGE=$(CLUSTER_VIEW_STAGE))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: floorplan-cluster floorplan-top place-cluster place-top abstract-cluster \
        cts-cluster cts-top route-cluster route-top final-cluster final-top \
        layout-reports layout-pictures check-layout

floorplan-cluster: build/cluster/1_scan.odb
floorplan-top:     build/top/1_scan.odb
place-cluster:     build/cluster/3_place.odb
place-top:         build/top/3_place.odb
abstract-cluster:  $(CLUSTER_VIEWS)
cts-cluster:       build/cluster/4_hold.odb
cts-top:           build/top/4_hold.odb
route-cluster:     build/cluster/5_route.odb
route-top:         build/top/5_route.odb
final-cluster:     build/cluster/6_final.odb build/cluster/6_final.gds
final-top:         build/top/6_final.odb build/top/6_final.gds

layout-reports: $(foreach level,cluster top,$(foreach mode,func shift,build/$(level)/reports/3_place_$(mode).rpt))
layout-pictures: build/cluster/layout_cluster.png build/top/layout_top.png

check-layout: build/cluster/3_place.odb build/top/3_place.odb
	$(call layout_run,cluster,check_floorplan,check_floorplan,STAGE=3_place)
	$(call layout_run,top,check_floorplan,check_floorplan,STAGE=3_place)

