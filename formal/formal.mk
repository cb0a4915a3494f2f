# ============================================================================
# formal.mk  Lane divider proofs and top netlist equivalence
# ============================================================================

FORMAL     := build/formal
FORMAL_SBY := sby --sequential -j 2 -f --prefix $(FORMAL)/divider

.PHONY: formal-divider formal-divider-fault

# Every default task must end in PASS. A FAIL, an induction that does not
# close (UNKNOWN), a TIMEOUT or an ERROR fails the target.
formal-divider:
	@rm -rf $(FORMAL)/divider_*
	@mkdir -p $(FORMAL)
	@echo "formal divider"
	@status=0; \
	$(FORMAL_SBY) formal/divider.sby > $(FORMAL)/divider.log 2>&1 || status=$$?; \
	for task in $$(sby --dumpdefaults formal/divider.sby); do \
	  result=$$(cut -d' ' -f1 $(FORMAL)/divider_$$task/status 2>/dev/null || echo MISSING); \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(FORMAL)/divider_$$task/logfile.txt 2>/dev/null || true); \
	  printf '%-11s %-8s %s s\n' $$task "$$result" "$$seconds"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The same proof on a division step that keeps a remainder equal to D must
# end in FAIL with a counterexample.
formal-divider-fault:
	@rm -rf $(FORMAL)/divider_fault
	@mkdir -p $(FORMAL)
	@$(FORMAL_SBY) formal/divider.sby fault > $(FORMAL)/divider_fault.log 2>&1 || true
	@result=$$(cut -d' ' -f1 $(FORMAL)/divider_fault/status 2>/dev/null || echo MISSING); \
	echo "fault       $$result"; \
	case "$$result" in \
	  FAIL*) echo "the divider proof fails on the faulty step, as it must" ;; \
	  *)     echo "the divider proof did not fail on the faulty step"; exit 1 ;; \
	esac

# ----------------------------------------------------------------------------
# Equivalence of the routed top netlist to the RTL
# ----------------------------------------------------------------------------

EQUIV               := build/equiv
EQUIV_NETLIST       ?= build/top/final.v
EQUIV_GOLD          ?=
EQUIV_NAME          ?= top
EQUIV_TIMEOUT       ?= 3600
EQUIV_FAULT_NETLIST ?= $(ECO)/final.v
EQUIV_FAULT_GOLD    ?= --gold-root $(ECO_SRC) --design $(ECO_SRC)/designs/dpf_top.json

.PHONY: equiv-top equiv-top-fault

# EQUIV_GOLD is a git revision whose rtl/ is the gold, the work tree when
# empty. The target fails unless every compare point is proven, and also on
# a time-out or on any error in the set-up.
equiv-top:
	@$(PYTHON) formal/eco_equiv.py --netlist $(EQUIV_NETLIST) --gold-rev "$(EQUIV_GOLD)" \
	  --out $(EQUIV)/$(EQUIV_NAME) --timeout $(EQUIV_TIMEOUT)

# Against the patched RTL (eco/eco.mk), the patched netlist with its restart
# cells taken out must fail with the proof complete and the listed points
# unproven, a flop moved to hclk must stop the check at its clock domain
# test, and a restart cell on another counter's clear or on the event before
# its register must fail at that counter bit.
equiv-top-fault: build/eco/src/stamp
	@mkdir -p $(EQUIV)/fault $(EQUIV)/fault-clock
	@$(PYTHON) tests/cases/eco_equiv_unpatched.py $(EQUIV_FAULT_NETLIST) $(EQUIV)/fault/unpatched.v
	@status=0; \
	$(PYTHON) formal/eco_equiv.py --netlist $(EQUIV)/fault/unpatched.v $(EQUIV_FAULT_GOLD) --out $(EQUIV)/fault \
	  --timeout $(EQUIV_TIMEOUT) > $(EQUIV)/fault/summary.log || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "the check did not end in FAIL on the unpatched netlist (status $$status)"; exit 1; \
	fi; \
	if ! diff tests/cases/eco_equiv_unpatched.expected $(EQUIV)/fault/unproven.txt; then \
	  echo "the unproven points differ from tests/cases/eco_equiv_unpatched.expected"; exit 1; \
	fi; \
	echo "the check fails on the unpatched netlist at exactly the expected points"
	@$(PYTHON) tests/cases/eco_equiv_moved_clock.py $(EQUIV_FAULT_NETLIST) $(EQUIV)/fault-clock/moved_clock.v
	@status=0; \
	$(PYTHON) formal/eco_equiv.py --netlist $(EQUIV)/fault-clock/moved_clock.v $(EQUIV_FAULT_GOLD) --out $(EQUIV)/fault-clock \
	  --timeout $(EQUIV_TIMEOUT) > $(EQUIV)/fault-clock/summary.log || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "clock differs: u_config.event_q\[0\] gold clk_core gate hclk" $(EQUIV)/fault-clock/domains.txt; then \
	  echo "the clock domain test did not stop the check on the moved flop (status $$status)"; exit 1; \
	fi; \
	echo "the clock domain test stops the check on the flop moved to hclk"
	@for case in clear:49 event:0; do \
	  mode=$${case%%:*}; bit=$${case##*:}; mkdir -p $(EQUIV)/fault-$$mode; \
	  $(PYTHON) tests/cases/eco_equiv_wrong_patch.py $$mode $(EQUIV_FAULT_NETLIST) $(EQUIV)/fault-$$mode/wrong.v || exit 1; \
	  status=0; \
	  $(PYTHON) formal/eco_equiv.py --netlist $(EQUIV)/fault-$$mode/wrong.v $(EQUIV_FAULT_GOLD) --out $(EQUIV)/fault-$$mode \
	    --timeout $(EQUIV_TIMEOUT) > $(EQUIV)/fault-$$mode/summary.log || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qx "u_config.counter_q\[$$bit\]" $(EQUIV)/fault-$$mode/unproven.txt; then \
	    echo "the check did not fail at counter bit $$bit on the $$mode miswiring (status $$status)"; exit 1; \
	  fi; \
	  echo "the check fails at counter bit $$bit on the $$mode miswiring: $$(tr '\n' ' ' < $(EQUIV)/fault-$$mode/unproven.txt)"; \
	done
