# ocmulgee-sdfec build and test entry points.
NLRP ?= 3
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ocmulgee_sdfec.toml

.PHONY: test model-test vectors-check unit-test signoff-ci signoff-early model signoff

# The CI test command
test: model-test vectors-check unit-test signoff-ci place-check signoff-early floorplan-check

model-test:
	$(PYTHON) -m pytest -q model/tests

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

unit-test:
	bash tb/unit/run_unit_front.sh
	bash tb/unit/run_unit_engine.sh

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_place.odb --out build/signoff-early

model:
	$(PYTHON) model/ber.py

include flow/flow.mk

.PHONY: floorplan-check
floorplan-check: place
	flow/checks/floorplan_check.sh $(FLOW_OUT)/4_place.odb
