# ============================================================================
# top.mk  Top-level stages from synthesis to GDS
# ============================================================================

TOP                ?= build/top
TOP_FLOW           := flow/top
TOP_THREADS        := 8

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The lane's RTL stays out: the lane is read as its Liberty view, which has
# no parameters to link the instances against.
TOP_RTL            ?= $(sort $(wildcard rtl/*.sv rtl/top/*.sv))
TOP_SDC            ?= constraints/dpf_top.func.sdc
TOP_SDC_ALL        := $(TOP_SDC) constraints/dpf_top.common.sdc

TOP_LANE_LEF       ?= build/lane/views/dpf_lane.lef
TOP_LANE_LIBS_SLOW ?= build/lane/views/dpf_lane_slow.lib
TOP_LANE_LIBS_FAST ?= build/lane/views/dpf_lane_fast.lib
TOP_LANE_CLOCK     ?= build/lane/reports/final_summary.txt

# Run-time copies of the SRAM views, from make sram-views
TOP_SRAMS          := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_VIEWS     ?= build/views/stamp
TOP_SRAM_LEFS      ?= $(foreach m,$(TOP_SRAMS),build/views/$(m).lef)
TOP_SRAM_LIBS      ?= $(foreach m,$(TOP_SRAMS),build/views/$(m)_TT_1p8V_25C.lib)

# Views from the SRAM stamp's rule, named so that their content can be summed
$(TOP_SRAM_LEFS) $(TOP_SRAM_LIBS): $(TOP_SRAM_VIEWS) ;

TOP_CELL_LIBS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TOP_LIBS_SLOW      ?= $(TOP_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
TOP_LIBS_FAST      ?= $(TOP_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# ----------------------------------------------------------------------------
# Synthesis through ORFS
# ----------------------------------------------------------------------------
# LIB_FILES is given on the command line because the platform settings would
# otherwise map to the typical corner.
# The flow always runs serially, since its synthesis targets race in parallel
TOP_ORFS     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
               WORK_HOME=$(abspath $(TOP)/orfs) \
               NUM_CORES=$(TOP_THREADS) \
               LIB_FILES="$(abspath $(TOP_LIBS_SLOW) $(TOP_SRAM_LIBS) $(TOP_LANE_LIBS_SLOW))" \
               TOP_RTL="$(abspath $(TOP_RTL))" \
               TOP_SDC=$(abspath $(TOP_SDC)) \
               TOP_SRAM_LEFS="$(abspath $(TOP_SRAM_LEFS))" \
               TOP_SRAM_LIBS="$(abspath $(TOP_SRAM_LIBS))" \
               TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
               TOP_LANE_LIBS_SLOW=$(abspath $(TOP_LANE_LIBS_SLOW))
TOP_RESULTS  = $(TOP)/orfs/results/sky130hd/dpf_top/base

# Every stage hangs on a stamp of its inputs' content, so a rebuilt input that
# comes out the same redoes nothing downstream
$(eval $(call content_stamp,$(TOP)/synth.sum,$(TOP_RTL) $(TOP_SDC_ALL) $(TOP_SRAM_LEFS) $(TOP_SRAM_LIBS) $(TOP_LANE_LEF) $(TOP_LANE_LIBS_SLOW) $(TOP_FLOW)/config.mk,$(FLOW_HOME)))
$(TOP)/synth.v: $(TOP)/synth.sum
	@mkdir -p $(TOP)/logs
	@$(TOP_ORFS) clean_synth > /dev/null
	/usr/bin/time -f "synth: %e s, %M kB" -o $(TOP)/logs/synth.time \
	  $(TOP_ORFS) synth > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/sky130hd/dpf_top/base/synth_stat.txt $(TOP)/synth_stat.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
TOP_ENV = TOP_BUILD=$(abspath $(TOP)) \
          TOP_NETLIST=$(abspath $(TOP)/synth.v) \
          TOP_SDC=$(abspath $(TOP_SDC)) \
          TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) \
          TOP_SRAM_LEFS="$(abspath $(TOP_SRAM_LEFS))" \
          TOP_LIBS_SLOW="$(abspath $(TOP_LIBS_SLOW))" \
          TOP_LIBS_FAST="$(abspath $(TOP_LIBS_FAST))" \
          TOP_SRAM_LIBS="$(abspath $(TOP_SRAM_LIBS))" \
          TOP_LANE_LIBS_SLOW="$(abspath $(TOP_LANE_LIBS_SLOW))" \
          TOP_LANE_LIBS_FAST="$(abspath $(TOP_LANE_LIBS_FAST))" \
          TOP_LANE_CLOCK=$(abspath $(TOP_LANE_CLOCK))

# $(call top_stage,STAGE,INPUTS) runs flow/top/STAGE.tcl into build/top/STAGE.odb
# once the content of its inputs, script or views script has changed
define top_stage
$(call content_stamp,$(TOP)/$(1).sum,$(2) $(TOP_FLOW)/$(1).tcl $(TOP_FLOW)/views.tcl)
$(TOP)/$(1).odb: $(TOP)/$(1).sum
	@mkdir -p $(TOP)/logs
	@echo "top $(1)"
	@$(TOP_ENV) /usr/bin/time -f "$(1): %e s, %M kB" -o $(TOP)/logs/$(1).time \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) -log $(TOP)/logs/$(1).log \
	  $(TOP_FLOW)/$(1).tcl > $(TOP)/logs/$(1).out 2>&1 || { tail -20 $(TOP)/logs/$(1).out; exit 1; }
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth.v $(TOP_LANE_LEF) $(TOP_SRAM_LEFS) $(TOP_FLOW)/pins.tcl flow/common/scan_swap.tcl))
$(eval $(call top_stage,pdn,$(TOP)/floorplan.odb))
$(eval $(call top_stage,place,$(TOP)/pdn.odb $(TOP_SDC_ALL) $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/legalize.tcl flow/common/scan_stitch.tcl))
$(eval $(call top_stage,groute,$(TOP)/place.odb $(TOP_SDC_ALL) flow/common/picture.py))
$(eval $(call top_stage,cts,$(TOP)/place.odb $(TOP_SDC_ALL) $(TOP_LANE_LIBS_FAST) $(TOP_LANE_CLOCK) $(TOP_FLOW)/constrain.tcl $(TOP_FLOW)/clock.tcl))
$(eval $(call top_stage,global_route,$(TOP)/cts.odb $(TOP_SDC_ALL) $(TOP_LANE_CLOCK) $(TOP_FLOW)/constrain.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/legalize.tcl))
$(eval $(call top_stage,route,$(TOP)/global_route.odb))

# The routed repair reads each corner's parasitics of the route, extracted
# apart, one corner a session, and its second round those of the first
define top_extract
$$(TOP)/$(1).%.spef: $$(TOP)/$(1).odb $$(TOP_FLOW)/extract.tcl
	@echo "top extract $(1) $$*"
	@TOP_BUILD=$$(abspath $$(TOP)) TOP_STAGE=$(1) TOP_CORNER=$$* \
	  openroad -no_init -no_splash -exit -threads $$(TOP_THREADS) -log $$(TOP)/logs/extract_$(1)_$$*.log \
	  $$(TOP_FLOW)/extract.tcl > /dev/null || { tail -20 $$(TOP)/logs/extract_$(1)_$$*.log; exit 1; }
endef
$(eval $(call top_extract,route))
$(eval $(call top_extract,eco))

$(eval $(call top_stage,eco,$(TOP)/route.odb $(TOP)/route.slow.spef $(TOP)/route.fast.spef $(TOP_SDC_ALL) $(TOP_LANE_CLOCK) $(TOP_FLOW)/constrain.tcl $(TOP_FLOW)/clock.tcl))
$(eval $(call top_stage,eco2,$(TOP)/eco.odb $(TOP)/eco.slow.spef $(TOP)/eco.fast.spef $(TOP_SDC_ALL) $(TOP_LANE_CLOCK) $(TOP_FLOW)/constrain.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/eco.tcl))
$(eval $(call top_stage,final,$(TOP)/eco2.odb))

# Parasitics of the final layout, one corner a session
TOP_CORNERS := slow typical fast
$(eval $(call top_extract,final))

# KLayout finds the LEFs of its technology file relative to the DEF, so the
# copy is written beside the DEF. The lane's and the SRAMs' own GDS are merged.
TOP_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TOP_GDS_IN   := $(TOP_PLATFORM)/gds/sky130_fd_sc_hd.gds \
                $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds) \
                build/lane/final.gds
$(TOP)/final.gds: $(TOP)/final.odb build/lane/final.gds flow/common/gds_dates.py
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sky130hd.lyt \
	  --output $(TOP)/klayout.lyt --reference-dir $(abspath $(TOP)) \
	  --lef-files $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  $(abspath $(TOP_SRAM_LEFS) $(TOP_LANE_LEF))
	@echo "top gds"
	@/usr/bin/time -f "gds: %e s, %M kB" -o $(TOP)/logs/gds.time klayout -zz -rd design_name=dpf_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(abspath $(TOP_GDS_IN))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -5 $(TOP)/logs/gds.log; exit 1; }
	@if grep -E "ERROR|WARN" $(TOP)/logs/gds.log; then echo "top gds: see $(TOP)/logs/gds.log"; exit 1; fi
	@$(PYTHON) flow/common/gds_dates.py $@ || { rm -f $@; exit 1; }

# Routed timing in each sign-off mode, one corner a session
TOP_MODES := func shift
top-final-report: $(foreach corner,slow fast,$(TOP)/final.$(corner).spef)
	@for mode in $(TOP_MODES); do for corner in slow fast; do \
	  $(TOP_ENV) TOP_CORNER=$$corner TOP_SDC=$(abspath constraints/dpf_top.$$mode.sdc) \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) -log $(TOP)/logs/report_final.$$mode.$$corner.log \
	    $(TOP_FLOW)/report_final.tcl > /dev/null || { tail -20 $(TOP)/logs/report_final.$$mode.$$corner.log; exit 1; }; \
	done; done
	@grep -h -E "^(TIMING|CLOCK)" $(foreach mode,$(TOP_MODES),$(foreach corner,slow fast,$(TOP)/logs/report_final.$(mode).$(corner).log)) \
	  | tee $(TOP)/reports/final_summary.txt

.PHONY: top-synth top-floorplan top-pdn top-place top-groute top-cts top-global-route top-route top-eco top-final top-gds top-final-report
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn:       $(TOP)/pdn.odb
top-place:     $(TOP)/place.odb
top-groute:    $(TOP)/groute.odb
top-cts:       $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route:     $(TOP)/route.odb
top-eco:       $(TOP)/eco2.odb
top-final:     $(TOP)/final.odb $(foreach corner,$(TOP_CORNERS),$(TOP)/final.$(corner).spef)
top-gds:       $(TOP)/final.gds

synth:     top-synth
floorplan: top-floorplan
pdn:       top-pdn
place:     top-place
