# ============================================================================
# timing.mk  Flat timing and clock report of both levels
# ============================================================================

# The SDC limits slew only on the whole design (set_max_transition 0.75), not
# on clock paths, so no clock-path slew script is needed here. Sign-off checks
# that limit on every pin.

TIMING            := build/timing
TIMING_THREADS    := 3
TIMING_STA        := sta -no_init -no_splash -exit -threads $(TIMING_THREADS)
TIMING_OPENROAD   := openroad -no_init -no_splash -exit -threads $(TIMING_THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
TIMING_CELL_LIBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TIMING_LIB_SLOW   ?= $(TIMING_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
TIMING_LIB_FAST   ?= $(TIMING_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TIMING_SRAM_LIBS  ?= $(foreach m,$(SRAM_MACROS),build/views/$(m)_TT_1p8V_25C.lib)

LANE_NETLIST      ?= build/lane/final.v
LANE_DB           ?= build/lane/final.odb
LANE_SPEF_SLOW    ?= build/lane/final.slow.spef
LANE_SPEF_FAST    ?= build/lane/final.fast.spef

# The routed top by default. A TOP_DB given on the command line names an
# unrouted top instead (make signoff-timing TOP_DB=build/top/cts.odb), whose
# netlist and estimated parasitics are then written under build/timing.
# lane.mk gives TOP_DB a default of its own, so TOP_DB, TOP_NETLIST and the
# SPEFs count here only when they are given.
timing_given       = $(filter command line environment,$(origin $(1)))
TIMING_TOP_DB     := $(if $(call timing_given,TOP_DB),$(TOP_DB))
TIMING_ESTIMATE   := $(TIMING)/estimate/$(basename $(notdir $(TIMING_TOP_DB)))
TIMING_PARASITICS := $(if $(TIMING_TOP_DB),estimated,extracted)
TIMING_RUN        := $(if $(TIMING_TOP_DB),$(basename $(notdir $(TIMING_TOP_DB))),top)
TIMING_PORTS      := $(TIMING)/lane_ports$(if $(TIMING_TOP_DB),.$(TIMING_RUN)).txt
TIMING_NETLIST    := $(if $(call timing_given,TOP_NETLIST),$(TOP_NETLIST),$(if $(TIMING_TOP_DB),$(TIMING_ESTIMATE).v,build/top/final.v))
TIMING_SPEF_SLOW  := $(if $(call timing_given,TOP_SPEF_SLOW),$(TOP_SPEF_SLOW),$(if $(TIMING_TOP_DB),$(TIMING_ESTIMATE).spef,build/top/final.slow.spef))
TIMING_SPEF_FAST  := $(if $(call timing_given,TOP_SPEF_FAST),$(TOP_SPEF_FAST),$(if $(TIMING_TOP_DB),$(TIMING_ESTIMATE).spef,build/top/final.fast.spef))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(call timing_session,LEVEL,MODE,CORNER,OUT,TOP_NETLIST,TOP_SPEF,LANE_NETLIST,LANE_SPEF,PARASITICS)
# times one corner and mode in its own session, since with several corners
# loaded the generated clock latencies and lane views mix corners
define timing_session
TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(4) \
TIMING_CELL_LIB=$$(case $(3) in slow) echo $(TIMING_LIB_SLOW);; *) echo $(TIMING_LIB_FAST);; esac) \
TIMING_SRAM_LIBS="$(TIMING_SRAM_LIBS)" \
TIMING_TOP_NETLIST=$(5) TIMING_TOP_SPEF=$(6) TIMING_LANE_NETLIST=$(7) TIMING_LANE_SPEF=$(8) \
TIMING_PARASITICS=$(9) $(TIMING_STA) scripts/timing/flat.tcl > $(4).log 2>&1
endef

# $(call timing_runs,LEVEL,NAME) runs every corner and mode of a level into
# build/timing/NAME.MODE.CORNER, prints each run's summary and sets status
# when a run misses a target or dies
define timing_runs
status=0; \
for corner in slow fast; do \
  for mode in func shift; do \
    run=$(2).$$mode.$$corner; \
    start=$$SECONDS; \
    top_spef=$$(case $$corner in slow) echo $(TIMING_SPEF_SLOW);; *) echo $(TIMING_SPEF_FAST);; esac); \
    lane_spef=$$(case $$corner in slow) echo $(LANE_SPEF_SLOW);; *) echo $(LANE_SPEF_FAST);; esac); \
    $(call timing_session,$(1),$$mode,$$corner,$(TIMING)/$$run,$(TIMING_NETLIST),$$top_spef,$(LANE_NETLIST),$$lane_spef,$(if $(filter top,$(1)),$(TIMING_PARASITICS),extracted)) || status=1; \
    grep -h -E "^(TIMING|CLOCK) " $(TIMING)/$$run.log | tee -a $(TIMING)/summary.$(2).txt || true; \
    if ! grep -q "^TIMING " $(TIMING)/$$run.log; then \
      echo "$$run: session ended before its summary"; tail -3 $(TIMING)/$$run.log; status=1; \
    fi; \
    echo "RUN    $$run $$((SECONDS - start)) s" | tee -a $(TIMING)/summary.$(2).txt; \
  done; \
done
endef

# $(call timing_inputs,FILES) fails on the first file that is missing or empty
timing_inputs = for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

.PHONY: signoff-timing timing-lane signoff-timing-fault signoff-timing-budget-fault

# The lane's port budgets, which each group's flat outside share must keep
TIMING_BUDGETS    := constraints/dpf_lane.common.sdc

# ----------------------------------------------------------------------------
# Flat top
# ----------------------------------------------------------------------------
# Both corners and modes with every lane copy flat, the clock report of each,
# and the lane boundary table
signoff-timing:
	@mkdir -p $(TIMING)
ifneq ($(TIMING_TOP_DB),)
	@$(call timing_inputs,$(TIMING_TOP_DB))
	@mkdir -p $(dir $(TIMING_ESTIMATE))
	TIMING_LIBS="$(TIMING_LIB_SLOW) $(TIMING_SRAM_LIBS)" TIMING_DB=$(TIMING_TOP_DB) TIMING_ESTIMATE=$(TIMING_ESTIMATE) \
	  $(TIMING_OPENROAD) scripts/timing/estimate.tcl \
	  > $(TIMING_ESTIMATE).log 2>&1 || { tail -5 $(TIMING_ESTIMATE).log; exit 1; }
endif
	@$(call timing_inputs,$(TIMING_NETLIST) $(TIMING_SPEF_SLOW) $(TIMING_SPEF_FAST) $(LANE_NETLIST) $(LANE_SPEF_SLOW) $(LANE_SPEF_FAST) $(TIMING_LIB_SLOW) $(TIMING_LIB_FAST) $(TIMING_SRAM_LIBS))
	@echo "flat timing of $(TIMING_NETLIST) with $(TIMING_PARASITICS) top parasitics" | tee $(TIMING)/summary.$(TIMING_RUN).txt
	@$(call timing_runs,top,$(TIMING_RUN)); \
	{ printf "%-5s %-5s %-5s %-10s %8s %8s %8s %8s %8s  %s\n" mode corner check group slack arrival required "lane clk" outside "lane pin"; \
	  cat $(foreach corner,slow fast,$(foreach mode,func shift,$(TIMING)/$(TIMING_RUN).$(mode).$(corner)/lane_ports.rows)); \
	} > $(TIMING_PORTS) || status=1; \
	cat $(TIMING_PORTS); \
	$(PYTHON) scripts/timing/budgets.py --sdc $(TIMING_BUDGETS) $(TIMING_PORTS) | tee $(TIMING_PORTS:.txt=.budgets.txt) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Lane alone
# ----------------------------------------------------------------------------
# The lane's own tree and paths from its extracted parasitics
timing-lane:
	@mkdir -p $(TIMING)
	@$(call timing_inputs,$(LANE_NETLIST) $(LANE_SPEF_SLOW) $(LANE_SPEF_FAST) $(TIMING_LIB_SLOW) $(TIMING_LIB_FAST))
	@rm -f $(TIMING)/summary.lane.txt
	@$(call timing_runs,lane,lane); exit $$status

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------
# The lane database and a copy without one leaf clock buffer go through the
# same estimate and clock report. The first must pass, and the second must
# fail on its registers that no clock reaches.
TIMING_FAULT := $(TIMING)/fault
signoff-timing-fault:
	@mkdir -p $(TIMING_FAULT)
	@$(call timing_inputs,$(LANE_DB) $(TIMING_LIB_SLOW))
	@TIMING_DB=$(LANE_DB) TIMING_GOOD_DB=$(TIMING_FAULT)/lane.odb TIMING_BAD_DB=$(TIMING_FAULT)/removed_buffer.odb \
	  $(TIMING_OPENROAD) tests/cases/timing_removed_clock_buffer.tcl > $(TIMING_FAULT)/removed_buffer.log 2>&1 \
	  || { tail -5 $(TIMING_FAULT)/removed_buffer.log; exit 1; }
	@grep "^REMOVED" $(TIMING_FAULT)/removed_buffer.log
	@for case in lane removed_buffer; do \
	  TIMING_LIBS=$(TIMING_LIB_SLOW) TIMING_DB=$(TIMING_FAULT)/$$case.odb TIMING_ESTIMATE=$(TIMING_FAULT)/$$case \
	    $(TIMING_OPENROAD) scripts/timing/estimate.tcl > $(TIMING_FAULT)/$$case.estimate.log 2>&1 \
	    || { tail -5 $(TIMING_FAULT)/$$case.estimate.log; exit 1; }; \
	  $(call timing_session,lane,func,slow,$(TIMING_FAULT)/$$case,,,$(TIMING_FAULT)/$$case.v,$(TIMING_FAULT)/$$case.spef,estimated) \
	    && echo "$$case: passes" || echo "$$case: fails"; \
	  grep -h "^CLOCK " $(TIMING_FAULT)/$$case.log || true; \
	done
	@grep -q "^CLOCK .* PASS$$" $(TIMING_FAULT)/lane.log && ! grep -q "^CLOCK .* FAIL$$" $(TIMING_FAULT)/lane.log \
	  || { echo "the clock report fails the lane's own database"; exit 1; }
	@if grep -q "^CLOCK .* reached by no clock  FAIL$$" $(TIMING_FAULT)/removed_buffer.log; then \
	  echo "the clock report fails on the removed clock buffer, as it must"; \
	else \
	  echo "the clock report passed a lane with a clock buffer removed"; exit 1; \
	fi

# Route 18's lane boundary table must pass against the budgets of main and
# fail against release 1.2's, whose out_ budget (9.5 ns) it exceeds by 0.253 ns
TIMING_BUDGET_TABLE := runs/top_route18_lane_ports.txt
signoff-timing-budget-fault:
	@mkdir -p $(TIMING)/fault
	@$(PYTHON) scripts/timing/budgets.py --sdc $(TIMING_BUDGETS) $(TIMING_BUDGET_TABLE) > $(TIMING)/fault/budgets_main.log \
	  || { cat $(TIMING)/fault/budgets_main.log; echo "route 18 fails the budgets of main"; exit 1; }
	@if $(PYTHON) scripts/timing/budgets.py --sdc tests/cases/lane_budgets_release_1_2.sdc $(TIMING_BUDGET_TABLE) \
	  > $(TIMING)/fault/budgets_release_1_2.log; then \
	  echo "the budget check passed out_ at 9.753 ns against 9.5"; exit 1; \
	fi
	@grep "^FAIL" $(TIMING)/fault/budgets_release_1_2.log
	@grep -q "^FAIL    func slow setup out_: outside share 9.753 ns against a budget of 9.50 ns" $(TIMING)/fault/budgets_release_1_2.log \
	  || { echo "the budget check failed, but not on out_"; exit 1; }
	@echo "the budget check fails on route 18 against release 1.2's out_ budget, as it must"
