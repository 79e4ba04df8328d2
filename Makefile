# ocmulgee-sdfec build and test entry points.
NLRP ?= 3
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ocmulgee_sdfec.toml

.PHONY: test model-test vectors-check unit-test signoff-ci signoff-early model signoff signoff-record

# The CI test command
test: model-test vectors-check unit-test reset4-test reset4-test-broken signoff-ci tie-check tie-check-selftest place-check signoff-early floorplan-check scan-test power-sources-check reports-selftest liberty-order-test eco1-sources signoff-eco1-ci signoff-lp-ci signoff-r13-ci ring-reset-test ring-reset-test-broken row-trace-test row-trace-test-broken phase-rule-test phase-rule-test-broken

model-test:
	$(PYTHON) -m pytest -q model/tests

vectors-check:
	$(PYTHON) model/gen_vectors.py --check
	$(PYTHON) model/gen_vectors.py --version 1.1 --check
	$(PYTHON) model/gen_vectors.py --version 1.3 --check

unit-test:
	bash tb/unit/run_unit_front.sh
	bash tb/unit/run_unit_engine.sh

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_place.odb --out build/signoff-early

model:
	$(PYTHON) model/ber.py

# The whole sign-off from a clean checkout: the flow to GDS, the project's
# own checks on the routed design, then every check of the sign-off command.
# signoff-record renews runs/signoff.csv from a whole run.
SIGNOFF_OWN_CHECKS = tie-check tie-check-selftest scan-test-final scan-test-broken reports reports-selftest \
  power-sources-check idle-power idle-power-selftest handoff handoff-check handoff-gds-check handoff-check-selftest

signoff: final $(SIGNOFF_OWN_CHECKS)
	signoff run $(SIGNOFF_CONFIG)

signoff-record: final $(SIGNOFF_OWN_CHECKS)
	signoff run $(SIGNOFF_CONFIG) --record

include flow/flow.mk
include flow/reports.mk
include flow/power.mk
include flow/handoff.mk
include eco/eco1.mk
include eco/eco1_flow.mk
include flow/lp.mk
include flow/r13.mk

# The report self-test reads the floorplan and placed databases
reports-selftest: place

# Scan chain flush test on the scanned netlist, its failure on broken inputs,
# and the flush test on the final netlist
.PHONY: scan-test scan-test-broken scan-test-final
scan-test: scan
	SCAN_BUILD_DIR=build/scan tb/scan/run_scan_flush.sh $(FLOW_OUT)/5_scan.v $(FLOW_OUT)/reports/5_scan_chains.txt

scan-test-broken: scan
	SCAN_BUILD_DIR=build/scan-broken tb/scan/run_scan_flush_broken.sh $(FLOW_OUT)/5_scan.v $(FLOW_OUT)/reports/5_scan_chains.txt

scan-test-final: final
	SCAN_BUILD_DIR=build/scan-final tb/scan/run_scan_flush.sh $(FLOW_OUT)/final.v $(FLOW_OUT)/reports/5_scan_chains.txt

# Resets during a ring update against the model's rule, on the sources of
# releases 1.2 and 1.3 (the 1.1 function's ring), and the test's failure on
# broken inputs
.PHONY: ring-reset-test ring-reset-test-broken
ring-reset-test: eco1-sources r13-sources
	bash tb/ring_reset/run_ring_reset.sh $(ECO1_FILE_LIST)
	bash tb/ring_reset/run_ring_reset.sh $(R13_FILE_LIST)

ring-reset-test-broken: eco1-sources
	bash tb/ring_reset/run_ring_reset_broken.sh $(ECO1_FILE_LIST)

# Row writes of the release 1.3 bench runs against the bank schedule of the model's
# blocks (no write of a dropped block from t + 2), and the test's failure on broken inputs
.PHONY: row-trace-test row-trace-test-broken
row-trace-test: r13-sources
	bash tb/row_trace/run_row_trace.sh $(R13_FILE_LIST)

row-trace-test-broken: r13-sources
	bash tb/row_trace/run_row_trace_broken.sh $(R13_FILE_LIST)

# The phase rule with blocks pending for it at two phases (an in_sob inside a block
# at another phase, then a drop) on the sources of releases 1.0, 1.1 (and 1.2) and
# 1.3 against the model, and the test's failure on the rule's other reading
.PHONY: phase-rule-test phase-rule-test-broken
phase-rule-test: eco1-sources r13-sources
	bash tb/phase_rule/run_phase_rule.sh 1.0 rtl/sdfec_files.f
	bash tb/phase_rule/run_phase_rule.sh 1.1 $(ECO1_FILE_LIST)
	bash tb/phase_rule/run_phase_rule.sh 1.3 $(R13_FILE_LIST)

phase-rule-test-broken: r13-sources
	bash tb/phase_rule/run_phase_rule_broken.sh 1.3 $(R13_FILE_LIST)

# Four-state reset simulation of the RTL (Icarus), and its failure on broken copies
.PHONY: reset4-test reset4-test-broken
reset4-test:
	RESET4_BUILD_DIR=build/reset4 bash tb/reset4/run_reset4.sh

reset4-test-broken:
	RESET4_BUILD_DIR=build/reset4-broken bash tb/reset4/run_reset4_broken.sh

.PHONY: floorplan-check
floorplan-check: place
	env FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_SETUP=$(FLOW_SETUP) FLOW_HOME=$(FLOW_HOME) FLOW_LIB=$(FLOW_LIB) \
	  flow/checks/floorplan_check.sh $(FLOW_OUT)/4_place.odb

# Tie cells of the synthesized netlist: at most 4 loads a tie net. The
# self-test runs the same check with a limit of 0, which every tie net breaks.
TIE_FANOUT_MAX := 4
.PHONY: tie-check tie-check-selftest
tie-check: synth
	TIE_CHECK_ODB=$(FLOW_OUT)/1_synth.odb TIE_FANOUT_MAX=$(TIE_FANOUT_MAX) \
	  TIE_CHECK_REPORT=$(FLOW_OUT)/reports/1_synth_tie_fanout.txt \
	  openroad -no_init -no_splash -exit flow/checks/tie_fanout.tcl

tie-check-selftest: synth
	@if TIE_CHECK_ODB=$(FLOW_OUT)/1_synth.odb TIE_FANOUT_MAX=0 \
	  TIE_CHECK_REPORT=$(FLOW_OUT)/reports/1_synth_tie_fanout_selftest.txt \
	  openroad -no_init -no_splash -exit flow/checks/tie_fanout.tcl > /dev/null 2>&1; then \
	  echo "tie check selftest: the check passed with a limit of 0 loads"; exit 1; fi
	@grep -q '^wide' $(FLOW_OUT)/reports/1_synth_tie_fanout_selftest.txt || \
	  { echo "tie check selftest: no wide tie net listed"; exit 1; }
	@echo "tie check selftest: the check fails with a limit of 0 loads"

# The committed hand-off folder: the views that sign-off's rebuilt check
# compares with the ones just built (signoff/ocmulgee_sdfec.toml), and the
# run's two reports. GDS, netlist and SPEF are built, never committed; the
# GDS's SHA-256 stands in handoff/gds.sha256 (make handoff-gds-check).
HANDOFF_COMMITTED := handoff
HANDOFF_COMMITTED_VIEWS := ocmulgee_sdfec.lef ocmulgee_sdfec_ss.lib ocmulgee_sdfec_ff.lib \
  ocmulgee_sdfec_func.sdc ocmulgee_sdfec_shift.sdc idle_power.txt slice_placement.txt

.PHONY: handoff-commit
handoff-commit: handoff handoff-check
	mkdir -p $(HANDOFF_COMMITTED)
	cd $(HANDOFF_OUT) && cp $(HANDOFF_COMMITTED_VIEWS) $(abspath $(HANDOFF_COMMITTED))/
