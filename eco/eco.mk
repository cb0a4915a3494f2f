# ============================================================================
# eco.mk  Counter restart patch on release 1.1's top
# ============================================================================

# Release 1.1's RTL, scripts and layout stages stay as they are. The change
# is a patch that is applied to a copy of the sources, and a script that
# applies it to release 1.1's final top database, which gives release 1.2.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCH    := eco/counter_restart.patch
ECO_THREADS  := 8
ECO_OPENROAD := openroad -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.svh tb/models/*.sv)) designs/dpf_top.json
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(eval $(call content_stamp,$(ECO)/src.sum,$(ECO_SOURCES) $(ECO_PATCH) eco/design.py,))
$(ECO)/src/stamp: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	patch --quiet --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	$(PYTHON) eco/design.py --source $(ECO_SRC) --out $(ECO)/dpf_top.json
	touch $@

# The patched RTL synthesized as the top's synthesis stage does it, which
# sign-off compares with the patched layout's netlist
$(eval $(call content_stamp,$(ECO)/synth.sum,$(ECO)/src/stamp $(TOP_SDC_ALL) $(TOP_SRAM_LEFS) $(TOP_SRAM_LIBS) $(TOP_LANE_LEF) $(TOP_LANE_LIBS_SLOW) $(TOP_FLOW)/config.mk,$(FLOW_HOME)))
$(ECO)/synth.v: TOP := $(ECO)
$(ECO)/synth.v: TOP_RTL := $(ECO_RTL)
$(ECO)/synth.v: $(ECO)/synth.sum
	@mkdir -p $(ECO)/logs
	@$(TOP_ORFS) clean_synth > /dev/null
	$(TOP_ORFS) synth > $(ECO)/logs/synth.log 2>&1 || { tail -20 $(ECO)/logs/synth.log; exit 1; }
	cp $(ECO)/orfs/results/sky130hd/dpf_top/base/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
ECO_ENV = $(TOP_ENV) ECO_FLOW=$(abspath $(TOP_FLOW)) ECO_BASE=$(abspath $(TOP)) ECO_BUILD=$(abspath $(ECO))

$(eval $(call content_stamp,$(ECO)/final.sum,$(TOP)/final.odb $(TOP)/final.slow.spef $(TOP)/final.fast.spef $(TOP_SDC_ALL) eco/counter_restart.tcl eco/wires.tcl $(TOP_FLOW)/views.tcl $(TOP_FLOW)/constrain.tcl,))
$(ECO)/final.odb: $(ECO)/final.sum
	@mkdir -p $(ECO)/logs
	@echo "eco counter restart"
	@$(ECO_ENV) /usr/bin/time -f "patch: %e s, %M kB" -o $(ECO)/logs/patch.time \
	  $(ECO_OPENROAD) -threads $(ECO_THREADS) -log $(ECO)/logs/patch.log eco/counter_restart.tcl \
	  > $(ECO)/logs/patch.out 2>&1 || { tail -20 $(ECO)/logs/patch.out; exit 1; }
	@grep -E "^PATCH [0-9]+ (cells|fillers)|^PATCH no slew" $(ECO)/logs/patch.out

# Parasitics of the patched layout, one corner a session, by the top's script
$(ECO)/final.%.spef: $(ECO)/final.odb $(TOP_FLOW)/extract.tcl
	@echo "eco extract $*"
	@TOP_BUILD=$(abspath $(ECO)) TOP_STAGE=final TOP_CORNER=$* \
	  $(ECO_OPENROAD) -threads $(ECO_THREADS) -log $(ECO)/logs/extract_$*.log \
	  $(TOP_FLOW)/extract.tcl > /dev/null || { tail -20 $(ECO)/logs/extract_$*.log; exit 1; }

# The GDS is streamed as the top's is, with the lane's and the SRAMs' merged
$(ECO)/final.gds: $(ECO)/final.odb build/lane/final.gds flow/common/gds_dates.py
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sky130hd.lyt \
	  --output $(ECO)/klayout.lyt --reference-dir $(abspath $(ECO)) \
	  --lef-files $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  $(abspath $(TOP_SRAM_LEFS) $(TOP_LANE_LEF))
	@echo "eco gds"
	@/usr/bin/time -f "gds: %e s, %M kB" -o $(ECO)/logs/gds.time klayout -zz -rd design_name=dpf_top -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(abspath $(TOP_GDS_IN))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO)/logs/gds.log; exit 1; }
	@if grep -E "ERROR|WARN" $(ECO)/logs/gds.log; then echo "eco gds: see $(ECO)/logs/gds.log"; exit 1; fi
	@$(PYTHON) flow/common/gds_dates.py $@ || { rm -f $@; exit 1; }

.PHONY: eco
eco: $(ECO)/src/stamp $(ECO)/synth.v $(ECO)/final.gds $(foreach corner,slow typical fast,$(ECO)/final.$(corner).spef)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: signoff-eco eco-record eco-gds eco-equiv eco-record-fault

# Release 1.1's final layout against the patched one: cells, nets and GDS
# shapes, and the patched netlist proven against the patched RTL
signoff-eco: eco-record eco-gds eco-equiv

# Every cell added or removed and every net rerouted, with the boxes that the
# GDS changes must lie in. The record fails on a moved or removed cell other
# than a filler, a rerouted clock net or a lost net.
eco-record:
	@mkdir -p $(ECO)/record
	PATCH_BASE_DB=$(TOP)/final.odb PATCH_NEW_DB=$(ECO)/final.odb PATCH_RECORD=$(ECO)/record/record.txt \
	  PATCH_REGIONS=$(ECO)/record/regions.txt $(ECO_OPENROAD) -threads 2 scripts/physical/patch_record.tcl

eco-gds: eco-record
	@$(MAKE) --no-print-directory physical-gds-compare GDS_BASE=$(TOP)/final.gds GDS_NEW=$(ECO)/final.gds \
	  GDS_REGIONS=$(ECO)/record/regions.txt GDS_COMPARE_OUT=$(ECO)/gds

eco-equiv:
	@$(PYTHON) formal/eco_equiv.py --netlist $(ECO)/final.v --design $(ECO_SRC)/designs/dpf_top.json \
	  --gold-root $(ECO_SRC) --out $(ECO)/equiv --timeout $(EQUIV_TIMEOUT)

# The record must fail on the top's first routed repair, which moves cells
# and reroutes clock nets
eco-record-fault:
	@mkdir -p $(ECO)/fault
	@if PATCH_BASE_DB=$(TOP)/route.odb PATCH_NEW_DB=$(TOP)/eco.odb PATCH_RECORD=$(ECO)/fault/record.txt \
	  PATCH_REGIONS=$(ECO)/fault/regions.txt $(ECO_OPENROAD) -threads 2 scripts/physical/patch_record.tcl > $(ECO)/fault/record.log 2>&1; then \
	  echo "the patch record passed the routed repair"; exit 1; \
	fi
	@grep "^patch record:" $(ECO)/fault/record.log
	@echo "the patch record fails on the routed repair, as it must"
