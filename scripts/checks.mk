# ============================================================================
# checks.mk  Project checks of floorplan and scan targets
# ============================================================================

CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-fault

# Placed lane against its floorplan, pin, layer and chain targets
check-floorplan-lane: build/lane/detail_place.odb
	CHECK_LEVEL=lane CHECK_DB=$< $(CHECK_OPENROAD) scripts/check_floorplan.tcl | tee build/lane/check_floorplan.txt

# Placed top against its outline, keep-out, orientation and pin targets
check-floorplan-top: build/top/place.odb
	CHECK_LEVEL=top CHECK_DB=$< $(CHECK_OPENROAD) scripts/check_floorplan.tcl | tee build/top/check_floorplan.txt

# The same check on a lane with one pin moved must fail
CHECK_FAULT_DB ?= build/lane/detail_place.odb
check-floorplan-fault: $(CHECK_FAULT_DB)
	@mkdir -p build/check
	CHECK_DB=$< BAD_DB=build/check/bad_pin.odb $(CHECK_OPENROAD) tests/cases/floorplan_bad_pin.tcl > build/check/bad_pin.log
	@if CHECK_LEVEL=lane CHECK_DB=build/check/bad_pin.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > build/check/bad_pin_check.txt; then \
	  echo "check_floorplan passed a lane with a pin on the wrong edge"; exit 1; \
	fi
	@grep -q "CHECK pin_sides *FAIL" build/check/bad_pin_check.txt
	@echo "check_floorplan fails on the moved pin, as it must"

# ----------------------------------------------------------------------------
# Gated SRAM ports
# ----------------------------------------------------------------------------

# Every gated SRAM port takes the edge after its last access. The wrappers'
# assertions must pass on the RTL and fail on copies whose gates pass only
# the access edges.
TRAIL          := build/check/sram_trail
TRAIL_SOURCES   = tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
TRAIL_VERILATOR = verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
                  --top-module sram_port_trail_tb tests/cases/sram_port_trail_tb.sv

.PHONY: sram-trail sram-trail-fault
sram-trail:
	@mkdir -p $(TRAIL)/rtl
	@$(TRAIL_VERILATOR) $(TRAIL_SOURCES) rtl/dpf_clock_gate.sv rtl/top/dpf_ring_sram.sv rtl/top/dpf_cal_sram.sv \
	  -Mdir $(TRAIL)/rtl > $(TRAIL)/rtl.build.log 2>&1 || { tail -5 $(TRAIL)/rtl.build.log; exit 1; }
	@$(TRAIL)/rtl/Vsram_port_trail_tb > $(TRAIL)/rtl.log 2>&1 || { tail -5 $(TRAIL)/rtl.log; exit 1; }
	@grep -q "^SRAM PORT TRAIL PASS" $(TRAIL)/rtl.log || { tail -5 $(TRAIL)/rtl.log; exit 1; }
	@echo "gated SRAM ports take the edge after each access"

# $(call trail_fault,NAME,RING,CAL) builds the bench on one pair of wrappers
# and fails unless an assertion of the named wrapper stops it
define trail_fault
	@$(TRAIL_VERILATOR) $(TRAIL_SOURCES) rtl/dpf_clock_gate.sv $(2) $(3) -Mdir $(TRAIL)/$(1) \
	  > $(TRAIL)/$(1).build.log 2>&1 || { tail -5 $(TRAIL)/$(1).build.log; exit 1; }
	@if $(TRAIL)/$(1)/Vsram_port_trail_tb > $(TRAIL)/$(1).log 2>&1; then \
	  echo "the trail check passed $(1), whose gates stop on a selected port"; exit 1; \
	fi
	@grep -m1 "Assertion failed in sram_port_trail_tb.u_$(1)" $(TRAIL)/$(1).log \
	  || { tail -5 $(TRAIL)/$(1).log; exit 1; }
endef

sram-trail-fault: sram-trail
	@mkdir -p $(TRAIL)/fault
	@sed -e 's/~write_n | write_trail_q/~write_n/' -e 's/~read_n | read_trail_q/~read_n/' rtl/top/dpf_ring_sram.sv > $(TRAIL)/fault/dpf_ring_sram.sv
	@sed -e 's/~port0_n | port0_trail_q/~port0_n/' rtl/top/dpf_cal_sram.sv > $(TRAIL)/fault/dpf_cal_sram.sv
	@! cmp -s $(TRAIL)/fault/dpf_ring_sram.sv rtl/top/dpf_ring_sram.sv && ! cmp -s $(TRAIL)/fault/dpf_cal_sram.sv rtl/top/dpf_cal_sram.sv \
	  || { echo "the fault copies equal the RTL"; exit 1; }
	$(call trail_fault,ring,$(TRAIL)/fault/dpf_ring_sram.sv,rtl/top/dpf_cal_sram.sv)
	$(call trail_fault,cal,rtl/top/dpf_ring_sram.sv,$(TRAIL)/fault/dpf_cal_sram.sv)
	@echo "the trail check fails on gates that pass only the access edges, as it must"

# ----------------------------------------------------------------------------
# Antenna values of the macro LEFs that the top reads
# ----------------------------------------------------------------------------

# Every input pin of the lane's abstract and of the SRAMs' run-time LEFs
# carries a gate area of 0.06 um2 and no pin a diffusion area, so that the
# top's antenna check judges its wires into them
MACRO_ANTENNA_LEFS = $(TOP_LANE_LEF) $(TOP_SRAM_LEFS)

.PHONY: check-macro-antenna check-macro-antenna-fault
check-macro-antenna: $(MACRO_ANTENNA_LEFS)
	$(PYTHON) scripts/macro_antenna.py $(MACRO_ANTENNA_LEFS)

# The same check on an abstract of the lane's former kind must fail
check-macro-antenna-fault:
	@mkdir -p build/check
	@if $(PYTHON) scripts/macro_antenna.py tests/cases/macro_antenna_summed.lef > build/check/macro_antenna_fault.txt; then \
	  echo "the macro antenna check passed summed gate areas and diffusion areas"; exit 1; \
	fi
	@grep -q "fault_block/in_summed: ANTENNADIFFAREA" build/check/macro_antenna_fault.txt
	@grep -q "fault_block/in_summed: ANTENNAGATEAREA 0.3735, not 0.06" build/check/macro_antenna_fault.txt
	@grep -q "fault_block/in_bare: input without ANTENNAGATEAREA" build/check/macro_antenna_fault.txt
	@grep -q "fault_block/out_driven: ANTENNADIFFAREA" build/check/macro_antenna_fault.txt
	@echo "the macro antenna check fails on summed and diffusion areas and a bare input, as it must"
