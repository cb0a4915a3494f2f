# ============================================================================
# physical.mk  Hold-buffer, utilization, IR-drop and GDS comparison targets
# ============================================================================

PHYSICAL           := build/physical
PHYSICAL_OPENROAD  := openroad -no_init -no_splash -exit -threads 2
PHYSICAL_ACTIVITY  ?= 0.2
PHYSICAL_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PHYSICAL_TECH_LEF  := $(PHYSICAL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# lane.mk gives TOP_DB a default of its own for the port budgets, so here it
# counts only when it is given on the command line or in the environment
PHYSICAL_DB_lane   ?= build/lane/final.odb
PHYSICAL_DB_top    := $(if $(filter command line environment,$(origin TOP_DB)),$(TOP_DB),build/top/final.odb)

# Utilization is read as the specification reads it, at the floorplan: the
# synthesized cells with their scan flops over the core, before the clock
# tree, repair, hold buffers and decap add their share
PHYSICAL_FLOORPLAN_lane ?= build/lane/floorplan.odb
PHYSICAL_FLOORPLAN_top  ?= build/top/floorplan.odb

# The top is extracted only once it is routed. Before that its power rests on
# the placement estimate.
PHYSICAL_SPEF_lane ?= build/lane/final.slow.spef
PHYSICAL_SPEF_top  ?= $(if $(filter build/top/final.odb,$(PHYSICAL_DB_top)),$(wildcard build/top/final.slow.spef))

PHYSICAL_SDC_lane  := constraints/dpf_lane.func.sdc
PHYSICAL_SDC_top   := constraints/dpf_top.func.sdc
PHYSICAL_LIBS_lane := $(PHYSICAL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PHYSICAL_LIBS_top  := $(PHYSICAL_LIBS_lane) $(TOP_SRAM_LIBS) $(TOP_LANE_LIBS_SLOW)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: signoff-physical signoff-physical-lane signoff-physical-top signoff-physical-fault

# Every check runs even when an earlier one fails, one OpenROAD session at a
# time to keep to two threads
signoff-physical:
	@$(MAKE) --no-print-directory -k -j1 signoff-physical-lane signoff-physical-top signoff-physical-fault

signoff-physical-lane: physical-hold-lane physical-utilization-lane physical-ir-lane
signoff-physical-top:  physical-hold-top physical-utilization-top physical-ir-top

# $(call physical_run,LEVEL,SCRIPT[,DATABASE]) runs one check and fails unless
# it prints its result line with no miss in it
define physical_run
	@mkdir -p $(PHYSICAL)/$(1)
	@start=$$SECONDS; status=0; \
	PHYSICAL_LEVEL=$(1) PHYSICAL_DB=$(or $(3),$(PHYSICAL_DB_$(1))) PHYSICAL_OUT=$(PHYSICAL)/$(1) \
	  PHYSICAL_TECH_LEF=$(PHYSICAL_TECH_LEF) PHYSICAL_LANE_POWER=$(PHYSICAL)/lane/power.txt \
	  $(PHYSICAL_OPENROAD) scripts/physical/$(2).tcl > $(PHYSICAL)/$(1)/$(2).log 2>&1 || status=1; \
	echo "$$(date +%FT%T) $(1) $(2) $$((SECONDS - start)) s" >> $(PHYSICAL)/runtime.txt; \
	if ! grep "^PHYSICAL" $(PHYSICAL)/$(1)/$(2).log; then \
	  tail -3 $(PHYSICAL)/$(1)/$(2).log; \
	  printf "PHYSICAL %-4s %-15s FAIL  no result, see %s\n" $(1) $(2) $(PHYSICAL)/$(1)/$(2).log; exit 1; \
	fi; \
	if grep -q "^PHYSICAL.* FAIL " $(PHYSICAL)/$(1)/$(2).log; then status=1; fi; \
	exit $$status
endef

physical-hold-%: FORCE
	$(call physical_run,$*,hold_buffers)

physical-utilization-%: FORCE
	$(call physical_run,$*,utilization,$(PHYSICAL_FLOORPLAN_$*))

physical-ir-%: physical-power-% physical-power-lane FORCE
	$(call physical_run,$*,ir_drop)

# ----------------------------------------------------------------------------
# Power estimates
# ----------------------------------------------------------------------------

# Standard-cell power at ss 1.60 V 100 C from a default input activity, and
# the top's IR drop takes each lane's power from the lane's estimate. The
# estimate runs every time, and the databases are never prerequisites, so
# that a check never starts a flow stage.
physical-power-%: FORCE
	@mkdir -p $(PHYSICAL)/$*
	@PHYSICAL_LEVEL=$* PHYSICAL_DB=$(PHYSICAL_DB_$*) PHYSICAL_OUT=$(PHYSICAL)/$* \
	  PHYSICAL_SDC=$(PHYSICAL_SDC_$*) PHYSICAL_SPEF=$(PHYSICAL_SPEF_$*) \
	  PHYSICAL_LIBS="$(PHYSICAL_LIBS_$*)" PHYSICAL_ACTIVITY=$(PHYSICAL_ACTIVITY) \
	  $(PHYSICAL_OPENROAD) scripts/physical/power.tcl > $(PHYSICAL)/$*/power.log 2>&1 \
	  || { rm -f $(PHYSICAL)/$*/power.txt; tail -5 $(PHYSICAL)/$*/power.log; \
	       printf "PHYSICAL %-4s %-15s FAIL  no power estimate, see %s\n" $* ir_drop $(PHYSICAL)/$*/power.log; exit 1; }
	@grep "^power" $(PHYSICAL)/$*/power.log

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------

# The hold-buffer check on a lane with a tenth of its cell area added as hold
# buffers must fail on its share
PHYSICAL_FAULT_DB ?= $(PHYSICAL_DB_lane)
signoff-physical-fault:
	@mkdir -p $(PHYSICAL)/fault
	@PHYSICAL_DB=$(PHYSICAL_FAULT_DB) FAULT_DB=$(PHYSICAL)/fault/extra_hold.odb $(PHYSICAL_OPENROAD) tests/cases/physical_extra_hold.tcl \
	  > $(PHYSICAL)/fault/extra_hold.log 2>&1 || { tail -5 $(PHYSICAL)/fault/extra_hold.log; exit 1; }
	@if PHYSICAL_LEVEL=lane PHYSICAL_DB=$(PHYSICAL)/fault/extra_hold.odb $(PHYSICAL_OPENROAD) scripts/physical/hold_buffers.tcl \
	  > $(PHYSICAL)/fault/hold_buffers.log 2>&1; then \
	  echo "hold_buffers passed a lane with added hold buffers"; exit 1; \
	fi
	@grep -E "^PHYSICAL lane hold_buffers +FAIL +[0-9.]+% of logic cells" $(PHYSICAL)/fault/hold_buffers.log
	@echo "hold_buffers fails on the lane with added hold buffers, as it must"

# ----------------------------------------------------------------------------
# GDS comparison
# ----------------------------------------------------------------------------

# Per-layer XOR of two top GDS files, with the changed areas clustered and
# checked against the regions that the ECO expects, the lane and SRAM cells
# held identical, and a picture of the changed area:
#   make physical-gds-compare GDS_BASE=old/final.gds GDS_NEW=build/top/final.gds GDS_REGIONS=eco.regions
# A regions file holds one box a line, x0 y0 x1 y1 in um and a label. The
# boxes of a rerouted net must cover its old routes as well as its new ones.
# An empty regions file expects no change at all.
GDS_BASE          ?=
GDS_NEW           ?=
GDS_REGIONS       ?=
GDS_MARGIN        ?= 0.5
GDS_AREA          ?=
GDS_MARKS         ?=
GDS_LANE_BASE     ?=
GDS_LANE_NEW      ?=
GDS_COMPARE_OUT   ?= $(PHYSICAL)/gds_compare
GDS_PYTHON        := $(or $(PYTHON_EXE),$(PYTHON))
GDS_LYP           := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
GDS_THREADS       := 3

.PHONY: physical-gds-compare physical-gds-compare-fault

# $(call gds_compare,BASE,NEW,OUT,OPTIONS) compares two files into OUT and
# fails unless the summary line passes
define gds_compare
	@mkdir -p $(3) $(GDS_COMPARE_OUT)
	@start=$$SECONDS; status=0; \
	$(GDS_PYTHON) scripts/physical/gds_compare.py --base $(1) --new $(2) --out $(3) --lyp $(GDS_LYP) \
	  --threads $(GDS_THREADS) $(4) > $(3)/compare.log 2>&1 || status=1; \
	echo "$$(date +%FT%T) gds_compare $(3) $$((SECONDS - start)) s" >> $(GDS_COMPARE_OUT)/runtime.txt; \
	cat $(3)/compare.log; \
	grep -q "^COMPARE dpf_top PASS" $(3)/compare.log && [ $$status = 0 ]
endef

physical-gds-compare: FORCE
	@if [ -z "$(GDS_BASE)" ] || [ -z "$(GDS_NEW)" ]; then echo "physical-gds-compare needs GDS_BASE and GDS_NEW"; exit 1; fi
	$(call gds_compare,$(GDS_BASE),$(GDS_NEW),$(GDS_COMPARE_OUT),--margin $(GDS_MARGIN) \
	  $(if $(GDS_REGIONS),--regions $(GDS_REGIONS)) $(if $(GDS_AREA),--area $(GDS_AREA)) \
	  $(if $(GDS_MARKS),--marks $(GDS_MARKS)) $(if $(GDS_LANE_BASE),--lane-gds $(GDS_LANE_BASE) $(GDS_LANE_NEW)))

# A copy of the top with one cell moved 4.6 um and a met2 strip added must
# show exactly those two changes, and must fail against regions that hold
# the moved cell alone
GDS_FAULT_GDS     ?= build/top/final.gds
GDS_FAULT         := $(GDS_COMPARE_OUT)/fault
physical-gds-compare-fault: FORCE
	@mkdir -p $(GDS_FAULT)
	$(GDS_PYTHON) tests/cases/gds_compare_moved_cell.py --gds $(GDS_FAULT_GDS) --out $(GDS_FAULT) \
	  --instance _12023_ --move 4.6 0 --rectangle 800 1000 800.28 1010
	$(call gds_compare,$(GDS_FAULT_GDS),$(GDS_FAULT)/edited.gds,$(GDS_FAULT)/all,--regions $(GDS_FAULT)/all.regions)
	@grep -q "^Clusters of changes within 2 um: 3$$" $(GDS_FAULT)/all/compare.log \
	  || { echo "the edited copy does not give exactly three clusters"; exit 1; }
	@if $(GDS_PYTHON) scripts/physical/gds_compare.py --base $(GDS_FAULT_GDS) --new $(GDS_FAULT)/edited.gds \
	  --out $(GDS_FAULT)/cell --lyp $(GDS_LYP) --regions $(GDS_FAULT)/cell.regions > $(GDS_FAULT)/cell.log 2>&1; then \
	  echo "gds_compare passed a met2 strip outside the expected regions"; exit 1; \
	fi
	@grep -E "^COMPARE regions +FAIL +1 of 3 clusters|^  outside .* met2$$" $(GDS_FAULT)/cell.log
	@echo "gds_compare fails on the met2 strip outside the expected regions, as it must"
