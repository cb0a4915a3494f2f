# ============================================================================
# lane.mk  Lane partition stages from synthesis to GDS and views
# ============================================================================

LANE          := build/lane
LANE_RTL      ?= $(sort $(wildcard rtl/*.sv rtl/lane/*.sv))
LANE_SDC      := constraints/dpf_lane.func.sdc
LANE_MODES    := func shift
LANE_SDC_ALL  := $(sort $(wildcard constraints/dpf_lane.*.sdc))
LANE_TCL      := flow/lane/load.tcl
LANE_TIMES    := $(LANE)/runtime.txt

LANE_ORFS     := $(LANE)/orfs
LANE_RESULTS  := $(LANE_ORFS)/results/sky130hd/dpf_lane/base
# Two synthesis targets of the flow share one work folder and race under a
# parallel make, so the flow always runs serially
ORFS_LANE      = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
                 WORK_HOME=$(abspath $(LANE_ORFS)) \
                 LANE_RTL="$(abspath $(LANE_RTL))" \
                 LANE_SDC=$(LANE_SDC)

# $(call lane_stage,STAGE,SCRIPT) runs one OpenROAD stage with its own log
define lane_stage
	@mkdir -p $(LANE)/reports
	@echo "lane $(1)"
	@$(call timed,$(LANE_TIMES),LANE_DIR=$(LANE) LANE_SDC=$(LANE_SDC) $(OPENROAD) $(2) > $(LANE)/$(1).log 2>&1 || { tail -5 $(LANE)/$(1).log; exit 1; })
endef

.PHONY: lane-synth lane-floorplan lane-tapcell lane-pdn lane-place lane-resize lane-detail \
        lane-cts lane-groute lane-route lane-repair lane-final lane-gds lane-final-report lane-views

synth:     lane-synth
floorplan: lane-floorplan
tapcell:   lane-tapcell
pdn:       lane-pdn
place:     lane-place
resize:    lane-resize
detail:    lane-detail
cts:       lane-cts
groute:    lane-groute
route:     lane-route
final:     lane-final
gds:       lane-gds
views:     lane-views

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

lane-synth: $(LANE)/synth.v

$(eval $(call content_stamp,$(LANE)/synth.sum,$(LANE_RTL) $(LANE_SDC_ALL) flow/lane/config.mk flow/lane/synth.tcl $(wildcard flow/lane/*.abc),$(FLOW_HOME)))
$(LANE)/synth.v: $(LANE)/synth.sum
	@$(ORFS_LANE) clean_synth > /dev/null
	@echo "lane synth"
	@$(call timed,$(LANE_TIMES),$(ORFS_LANE) synth > $(LANE)/synth.log 2>&1)
	cp $(LANE_RESULTS)/1_2_yosys.v $@
	cp $(LANE_ORFS)/reports/sky130hd/dpf_lane/base/synth_stat.txt $(LANE)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, tapcells and power grid
# ----------------------------------------------------------------------------

lane-floorplan: $(LANE)/floorplan.odb
lane-tapcell:   $(LANE)/tapcell.odb
lane-pdn:       $(LANE)/pdn.odb

$(eval $(call content_stamp,$(LANE)/floorplan.sum,$(LANE)/synth.v flow/lane/floorplan.tcl flow/common/scan_swap.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/floorplan.odb: $(LANE)/floorplan.sum
	$(call lane_stage,floorplan,flow/lane/floorplan.tcl)

$(eval $(call content_stamp,$(LANE)/tapcell.sum,$(LANE)/floorplan.odb flow/lane/tapcell.tcl $(LANE_TCL)))
$(LANE)/tapcell.odb: $(LANE)/tapcell.sum
	$(call lane_stage,tapcell,flow/lane/tapcell.tcl)

$(eval $(call content_stamp,$(LANE)/pdn.sum,$(LANE)/tapcell.odb flow/lane/pdn.tcl $(LANE_TCL)))
$(LANE)/pdn.odb: $(LANE)/pdn.sum
	$(call lane_stage,pdn,flow/lane/pdn.tcl)

# The power grid stage writes an early abstract for the top floorplan. The
# views below replace it from the final database.

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

lane-place:  $(LANE)/global_place.odb
lane-resize: $(LANE)/resize.odb
lane-detail: $(LANE)/detail_place.odb

$(eval $(call content_stamp,$(LANE)/global_place.sum,$(LANE)/pdn.odb flow/lane/global_place.tcl flow/common/scan_stitch.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/global_place.odb: $(LANE)/global_place.sum
	$(call lane_stage,global_place,flow/lane/global_place.tcl)

$(eval $(call content_stamp,$(LANE)/resize.sum,$(LANE)/global_place.odb flow/lane/resize.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/resize.odb: $(LANE)/resize.sum
	$(call lane_stage,resize,flow/lane/resize.tcl)

$(eval $(call content_stamp,$(LANE)/detail_place.sum,$(LANE)/resize.odb flow/lane/detail_place.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/detail_place.odb: $(LANE)/detail_place.sum
	$(call lane_stage,detail_place,flow/lane/detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

lane-cts:    $(LANE)/cts.odb
lane-groute: $(LANE)/global_route.odb
lane-route:  $(LANE)/route.odb
lane-repair: $(LANE)/repaired.odb
lane-final:  $(LANE)/final.odb
lane-gds:    $(LANE)/final.gds

$(eval $(call content_stamp,$(LANE)/cts.sum,$(LANE)/detail_place.odb flow/lane/cts.tcl flow/lane/clock.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/cts.odb: $(LANE)/cts.sum
	$(call lane_stage,cts,flow/lane/cts.tcl)

$(eval $(call content_stamp,$(LANE)/global_route.sum,$(LANE)/cts.odb flow/lane/global_route.tcl flow/common/picture.py $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/global_route.odb: $(LANE)/global_route.sum
	$(call lane_stage,global_route,flow/lane/global_route.tcl)
	$(PYTHON) flow/common/picture.py --level lane --outline $(LANE)/reports/global_route.outline \
	  --congestion $(LANE)/reports/global_route.congestion.rpt --out $(LANE)/reports/global_route.png

# The detailed router takes the thread count of the OpenROAD command line
$(eval $(call content_stamp,$(LANE)/route.sum,$(LANE)/global_route.odb flow/lane/detail_route.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/route.odb: $(LANE)/route.sum
	$(call lane_stage,detail_route,flow/lane/detail_route.tcl)

# The routed repair reads the slow corner's parasitics, extracted apart
$(LANE)/route.slow.spef: $(LANE)/route.odb flow/lane/extract.tcl
	@echo "lane extract route slow"
	@LANE_DIR=$(LANE) LANE_STAGE=route LANE_CORNER=slow $(OPENROAD) flow/lane/extract.tcl > $(LANE)/extract_route.log 2>&1 || { tail -5 $(LANE)/extract_route.log; exit 1; }

# The routed repair writes final.odb, which is kept as repaired.odb, and the
# antenna ECO on it writes the lane's final database
$(eval $(call content_stamp,$(LANE)/final.sum,$(LANE)/route.odb $(LANE)/route.slow.spef flow/lane/final.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/repaired.odb: $(LANE)/final.sum
	$(call lane_stage,final,flow/lane/final.tcl)
	@for kind in odb def v; do mv $(LANE)/final.$$kind $(LANE)/repaired.$$kind; done

$(eval $(call content_stamp,$(LANE)/antenna_eco.sum,$(LANE)/repaired.odb flow/lane/antenna_eco.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/final.odb: $(LANE)/antenna_eco.sum
	$(call lane_stage,antenna_eco,flow/lane/antenna_eco.tcl)

# KLayout finds the LEFs of its technology file relative to the DEF, so the
# copy is written beside the DEF
LANE_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
$(LANE)/final.gds: $(LANE)/final.odb flow/common/gds_dates.py
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_PLATFORM)/sky130hd.lyt \
	  --output $(LANE)/klayout.lyt --reference-dir $(LANE) \
	  --lef-files $(LANE_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(LANE_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
	@echo "lane gds"
	@$(call timed,$(LANE_TIMES),klayout -zz -rd design_name=dpf_lane -rd in_def=$(LANE)/final.def \
	  -rd in_files=$(LANE_PLATFORM)/gds/sky130_fd_sc_hd.gds -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(LANE)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/gds.log 2>&1 || { tail -5 $(LANE)/gds.log; exit 1; })
	@if grep -E "ERROR|WARN" $(LANE)/gds.log; then echo "lane gds: see $(LANE)/gds.log"; exit 1; fi
	@$(PYTHON) flow/common/gds_dates.py $@ || { rm -f $@; exit 1; }

# Routed timing in each sign-off mode, one corner a session on extracted
# parasitics. The summary carries the lane's clock latency into the top's
# tree stages, so it is a target of its own.
LANE_CORNERS := slow fast
lane-final-report: $(LANE)/reports/final_summary.txt
$(LANE)/reports/final_summary.txt: $(LANE)/final.odb flow/lane/report_final.tcl $(LANE_TCL) $(LANE_SDC_ALL)
	@mkdir -p $(@D)
	@for mode in $(LANE_MODES); do for corner in $(LANE_CORNERS); do \
	  LANE_DIR=$(LANE) LANE_CORNER=$$corner LANE_SDC=constraints/dpf_lane.$$mode.sdc $(OPENROAD) flow/lane/report_final.tcl \
	    > $(LANE)/report_final.$$mode.$$corner.log 2>&1 || { tail -5 $(LANE)/report_final.$$mode.$$corner.log; exit 1; }; \
	done; done
	@grep -h -E "^(TIMING|CLOCK)" $(foreach mode,$(LANE_MODES),$(foreach corner,$(LANE_CORNERS),$(LANE)/report_final.$(mode).$(corner).log)) \
	  | tee $(LANE)/reports/final_summary.txt

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------

# Abstract and one Liberty view a corner, each in an OpenROAD session of its
# own, from the final database with extracted parasitics. CI does not route,
# so there the views come from a trial tree on the placed lane.
LANE_VIEW_DB ?= $(if $(CI),clock_trial,final)
lane-views: $(LANE)/views/dpf_lane.lef $(foreach corner,slow typical fast,$(LANE)/views/dpf_lane_$(corner).lib)

$(eval $(call content_stamp,$(LANE)/clock_trial.sum,$(LANE)/detail_place.odb flow/lane/clock_trial.tcl $(LANE_TCL) $(LANE_SDC_ALL)))
$(LANE)/clock_trial.odb: $(LANE)/clock_trial.sum
	$(call lane_stage,clock_trial,flow/lane/clock_trial.tcl)

$(eval $(call content_stamp,$(LANE)/views.sum,$(LANE)/$(LANE_VIEW_DB).odb flow/lane/views.tcl flow/lane/abstract.tcl))
$(LANE)/views/dpf_lane.lef: $(LANE)/views.sum
	@mkdir -p $(@D)
	@echo "lane abstract from $(LANE_VIEW_DB)"
	@$(call timed,$(LANE_TIMES),LANE_DIR=$(LANE) LANE_VIEW_DB=$(LANE_VIEW_DB) $(OPENROAD) flow/lane/abstract.tcl > $(LANE)/abstract.log 2>&1 || { tail -5 $(LANE)/abstract.log; exit 1; })

$(LANE)/views/dpf_lane_%.lib: $(LANE)/views.sum
	@mkdir -p $(@D)
	@echo "lane view $* from $(LANE_VIEW_DB)"
	@$(call timed,$(LANE_TIMES),LANE_DIR=$(LANE) LANE_VIEW_DB=$(LANE_VIEW_DB) LANE_CORNER=$* $(OPENROAD) flow/lane/views.tcl > $(LANE)/views_$*.log 2>&1 || { tail -5 $(LANE)/views_$*.log; exit 1; })

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Placed timing in each sign-off mode, with the summary of every stage
.PHONY: lane-report
lane-report: $(LANE)/detail_place.odb
	@for mode in $(LANE_MODES); do \
	  LANE_DIR=$(LANE) LANE_SDC=constraints/dpf_lane.$$mode.sdc $(OPENROAD) flow/lane/report.tcl > $(LANE)/report.$$mode.log 2>&1 || { tail -5 $(LANE)/report.$$mode.log; exit 1; }; \
	done
	@grep -h -E "^(FLOORPLAN|SCAN|TIMING|AREA)" $(LANE)/floorplan.log $(LANE)/global_place.log $(LANE)/resize.log $(LANE)/detail_place.log $(foreach mode,$(LANE_MODES),$(LANE)/report.$(mode).log) | tee $(LANE)/reports/summary.txt

# Outside shares of the lane's port budgets, measured in a placed top
TOP_DB ?= build/top/place.odb
.PHONY: lane-budgets
lane-budgets: $(LANE)/views/dpf_lane_slow.lib build/views/stamp
	@TOP_DB=$(TOP_DB) TOP_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard build/views/*.lib) $(LANE)/views/dpf_lane_slow.lib" \
	  $(OPENROAD) flow/lane/budgets.tcl > $(LANE)/budgets.log 2>&1 || { tail -5 $(LANE)/budgets.log; exit 1; }
	@grep "^BUDGET" $(LANE)/budgets.log | tee $(LANE)/reports/budgets.txt

.PHONY: ci-lane lane-early
ci: ci-lane

# Through global placement, then fail on any structural or constraint fault
ci-lane: $(LANE)/global_place.odb
	@status=0; for mode in $(LANE_MODES); do \
	  LANE_DIR=$(LANE) LANE_STAGE=global_place LANE_SDC=constraints/dpf_lane.$$mode.sdc $(OPENROAD) flow/lane/check.tcl > $(LANE)/check.$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|PASS)" $(LANE)/check.$$mode.log || { tail -5 $(LANE)/check.$$mode.log; status=1; }; \
	done; exit $$status

lane-early: $(LANE)/global_place.odb
	signoff run signoff/dpf_lane.toml --early $(LANE)/global_place.odb
