# ============================================================================
# Makefile  Implementation stages of the pointing engine
# ============================================================================

SHELL             := /bin/bash
.SHELLFLAGS       := -eo pipefail -c
.DEFAULT_GOAL     := synth

# OpenROAD's placement, repair and routing results depend on the thread
# count, so every stage runs at a fixed count, whatever the caller sets
override NUM_CORES := 8
export NUM_CORES
export FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT   ?= /opt/pdk

OPENROAD          := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
PYTHON            := python3

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the
# checksums of FILES or the SETTINGS text change. A stage that depends on its
# stamp alone is then redone when its inputs change in content, not in date.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

# $(call timed,LOG,COMMAND) runs COMMAND and appends its wall time to LOG
define timed
start=$$SECONDS; $(2); echo "$$(date +%FT%T) $(@F) $$((SECONDS - start)) s" >> $(1)
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each level's fragment adds its own targets to these.
.PHONY: sram-views synth floorplan tapcell pdn place resize detail ci

sram-views: build/views/stamp

SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS  := $(foreach m,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(m).lef $(SRAM_KIT)/lib/$(m)_TT_1p8V_25C.lib)

$(eval $(call content_stamp,build/views/inputs.sum,scripts/sram_views.py $(SRAM_VIEWS),$(SRAM_MACROS)))
build/views/stamp: build/views/inputs.sum
	$(PYTHON) scripts/sram_views.py --out build/views $(SRAM_MACROS)
	touch $@

# CI places the lane but does not route it, so the top's views come from the
# lane's trial clock tree there
ifneq ($(filter ci ci-%,$(MAKECMDGOALS)),)
LANE_VIEW_DB := clock_trial
endif

include flow/lane/lane.mk
-include flow/top/top.mk
-include scripts/checks.mk
-include formal/formal.mk
-include scripts/simulation.mk
-include scripts/timing.mk
-include scripts/physical.mk
-include scripts/handoff.mk
-include scripts/power.mk

# ----------------------------------------------------------------------------
# Project sign-off scripts
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the project's own
# scripts for the targets that the command does not measure. Each part runs
# even when an earlier one fails, so one run lists every miss. The top's run
# needs the lane's whole run, which its levels check reads.
SIGNOFF_JOBS := 6

.PHONY: layouts signoff signoff-scripts signoff-lane signoff-top release
layouts: lane-gds lane-views lane-final-report top-final top-gds

signoff:
	@$(MAKE) --no-print-directory layouts
	@$(MAKE) --no-print-directory -k -j1 signoff-lane signoff-top signoff-scripts

# Each part runs even when one before it fails
signoff-scripts:
	@status=0; \
	$(MAKE) --no-print-directory signoff-four-state || status=1; \
	$(MAKE) --no-print-directory signoff-scan || status=1; \
	$(MAKE) --no-print-directory signoff-timing || status=1; \
	$(MAKE) --no-print-directory signoff-physical || status=1; \
	exit $$status

signoff-lane:
	signoff run signoff/dpf_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-lane
	signoff run signoff/dpf_top.toml -j $(SIGNOFF_JOBS)

# The release bars, on both levels, once make signoff and make handoff are
# done, and the record of every stage output
release:
	@$(MAKE) --no-print-directory -k -j1 release-lane release-top stage-record

.PHONY: release-lane release-top stage-record
release-lane:
	signoff run signoff/dpf_lane.toml --release -j $(SIGNOFF_JOBS)

release-top: release-lane
	signoff run signoff/dpf_top.toml --release -j $(SIGNOFF_JOBS)

# Checksum and run time of each level's stage outputs, so that a rebuild can
# be compared stage by stage
STAGE_RECORD ?= runs/release_stages.txt
stage-record:
	scripts/stage_record.sh $(LANE) $(TOP) $(HANDOFF) $(STAGE_RECORD)

# A rebuild's record against a reference record, output by output
STAGE_REFERENCE ?= runs/release_stages.txt
.PHONY: stage-compare stage-compare-fault
stage-compare:
	scripts/stage_compare.sh $(STAGE_REFERENCE) $(STAGE_RECORD)

# A record with one checksum changed must fail against its original
stage-compare-fault:
	@mkdir -p build/check
	@sed 's/^\(top  *eco\.odb  *[0-9.]*  *\)[0-9a-f]*$$/\1changed/' $(STAGE_REFERENCE) > build/check/stage_record_changed.txt
	@if scripts/stage_compare.sh $(STAGE_REFERENCE) build/check/stage_record_changed.txt > build/check/stage_compare.log; then \
	  echo "stage compare passed a changed checksum"; exit 1; \
	fi
	@grep -E "^top +eco.odb +differs$$" build/check/stage_compare.log
	@echo "stage compare fails on a changed checksum, as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks of both levels with coverage and mutants, the lane through
# global placement with its structural check, early sign-off of both levels
# and the project's floorplan and scan check, with the case that it must fail.
CI_OUT := build/ci

.PHONY: ci-function-top ci-function-lane ci-early-lane ci-early-top ci-floorplan
ci: ci-function-top ci-function-lane ci-early-lane ci-early-top ci-floorplan signoff-timing-budget-fault sram-trail-fault check-macro-antenna check-macro-antenna-fault

ci-function-top:
	signoff run signoff/dpf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-top

ci-function-lane:
	signoff run signoff/dpf_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-lane

ci-early-lane: build/lane/global_place.odb
	signoff run signoff/dpf_lane.toml --early build/lane/global_place.odb --out $(CI_OUT)/early-lane

ci-early-top: build/top/synth.v lane-views
	signoff run signoff/dpf_top.toml --early build/top/synth.v --out $(CI_OUT)/early-top

ci-floorplan: build/lane/global_place.odb
	@mkdir -p $(CI_OUT)
	CHECK_LEVEL=lane CHECK_DB=build/lane/global_place.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl | tee $(CI_OUT)/floorplan-lane.txt
	$(MAKE) --no-print-directory check-floorplan-fault CHECK_FAULT_DB=build/lane/global_place.odb
