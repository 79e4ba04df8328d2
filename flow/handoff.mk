# Hand-off views for chip integration: GDS, abstract LEF, netlist, SPEF,
# constraints by mode, timing models at SS and FF, and the run's idle-power
# and slice-placement reports, all in one folder. The project commits only
# the LEF, the models, the constraints and the reports (Makefile,
# handoff-commit); GDS, netlist and SPEF stay in the build folder, and the
# GDS's SHA-256 is committed in a table that handoff-gds-check reads.
#
# The views read the flow's final results as they stand and build none of
# them: run 'make final' (and 'make reports idle-power') first. The inputs are
# named by absolute path, so that make never takes them for the flow's own
# targets and reruns a stage. FLOW_SETUP names the block setup file that loads
# the libraries of the corners in FLOW_CORNERS and the wire parasitics.

FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_LIB ?= $(FLOW_OUT)/lib
FLOW_CONSTRAINTS ?= flow/constraints
PYTHON ?= python3

HANDOFF_OUT ?= build/handoff
# Logs, raw tool output and the self-test's copies, kept out of the hand-off
HANDOFF_WORK ?= $(HANDOFF_OUT)-work
# The run that the layout comes from, written into the constraints' header
HANDOFF_RUN ?= $(notdir $(abspath $(FLOW_OUT)))
HANDOFF_DESIGN := ocmulgee_sdfec
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_MODES := func shift
# The mode that the timing models are written in
HANDOFF_MODEL_MODE := func
# Inputs held by case analysis, and inputs without a hold check, in the
# model's mode (ocmulgee_sdfec_func.sdc)
HANDOFF_MODEL_CONSTANTS := test_mode scan_en
HANDOFF_MODEL_NO_HOLD := rst_n

HANDOFF_FROM := $(abspath $(FLOW_OUT))
HANDOFF_ODB := $(HANDOFF_FROM)/final.odb
HANDOFF_DEF := $(HANDOFF_FROM)/final.def
HANDOFF_SPEF := $(HANDOFF_FROM)/final.spef
HANDOFF_NETLIST_SOURCE := $(HANDOFF_FROM)/final.v
HANDOFF_GDS_SOURCE := $(HANDOFF_FROM)/final.gds
HANDOFF_IDLE_POWER_SOURCE ?= $(HANDOFF_FROM)/reports/own/idle_power.txt
HANDOFF_SLICE_SOURCE ?= $(HANDOFF_FROM)/reports/own/slice_placement.txt

HANDOFF_GDS := $(HANDOFF_OUT)/$(HANDOFF_DESIGN).gds.gz
HANDOFF_LEF := $(HANDOFF_OUT)/$(HANDOFF_DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF_OUT)/$(HANDOFF_DESIGN).v
HANDOFF_PARASITICS := $(HANDOFF_OUT)/$(HANDOFF_DESIGN).spef.gz
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_$(mode).sdc)
HANDOFF_LIBS := $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_ss.lib $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_ff.lib
HANDOFF_REPORTS := $(HANDOFF_OUT)/idle_power.txt $(HANDOFF_OUT)/slice_placement.txt
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_GDS).sha256 $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST).gz \
  $(HANDOFF_PARASITICS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_REPORTS)
# SHA-256 of the release's GDS with the run that gave it
HANDOFF_GDS_TABLE ?= handoff/gds.sha256

# Kit corner of each model: ss is the flow's slow corner, ff its fast one
handoff_corner_ss := slow
handoff_corner_ff := fast

HANDOFF_OPENROAD = env FLOW_SETUP=$(abspath $(FLOW_SETUP)) FLOW_LIB=$(abspath $(FLOW_LIB)) FLOW_BLOCK=$(abspath $(FLOW_BLOCK)) \
  FLOW_HOME=$(FLOW_HOME) openroad -threads 4 -no_init -exit

# Step runner: log to a file, show its tail on failure
# $(1): log file, $(2): command
define handoff_step
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_OUT)
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "handoff: FAIL, see $(1)"; exit 1; }
	@tail -n 1 $(1)
endef

# The OpenROAD steps need the block setup file
define handoff_need_setup
	@test -n "$(FLOW_SETUP)" || { echo "handoff: FAIL, FLOW_SETUP names no block setup file"; exit 1; }
	@test -f "$(FLOW_SETUP)" || { echo "handoff: FAIL, FLOW_SETUP $(FLOW_SETUP) does not exist"; exit 1; }
endef

.PHONY: handoff handoff-check handoff-gds-check handoff-check-selftest liberty-order-test

# A step that reads committed scripts or constraints reruns when the content of
# one of its inputs changes, not its date: each has a digest of its inputs
# (write_digest of flow/flow.mk) in HANDOFF_DIGESTS. .PRECIOUS names the patterns
# of the rules that write them, which make would otherwise delete
HANDOFF_DIGESTS := $(HANDOFF_WORK)/digests
# The mode files source the sign-off command's SDC procedures
HANDOFF_SDC_COMMON := /opt/signoff/sdc.tcl
.PRECIOUS: $(HANDOFF_DIGESTS)/constraints_%.digest $(HANDOFF_DIGESTS)/integrator_sdc_%.digest \
  $(HANDOFF_DIGESTS)/timing_model_%.digest $(HANDOFF_DIGESTS)/liberty_supply_pins_%.digest \
  $(HANDOFF_DIGESTS)/liberty_order_%.digest

# One OpenROAD session at a time, each on 4 threads
.NOTPARALLEL: handoff handoff-check handoff-check-selftest

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT) from $(FLOW_OUT)"

# GDS: gzip -n leaves out the name and date, so equal layouts give equal bytes
$(HANDOFF_GDS): $(HANDOFF_GDS_SOURCE)
	@mkdir -p $(@D)
	gzip -n -9 -c $< > $@.new
	@mv $@.new $@

$(HANDOFF_GDS).sha256: $(HANDOFF_GDS)
	cd $(@D) && sha256sum $(notdir $<) > $(notdir $@).new && mv $(notdir $@).new $(notdir $@)

# Abstract: OpenROAD's, then the supply straps as pins and the obstructions
$(HANDOFF_DIGESTS)/abstract_lef.digest: FORCE
	$(call write_digest,$(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/abstract_lef.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl,)

$(HANDOFF_WORK)/lef/facts.txt: $(HANDOFF_DIGESTS)/abstract_lef.digest
	$(call handoff_step,$(HANDOFF_WORK)/logs/abstract_lef.log,env HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_RAW_LEF=$(HANDOFF_WORK)/lef/raw.lef HANDOFF_LEF_FACTS=$@ \
	  openroad -threads 4 -no_init -exit $(HANDOFF_SCRIPTS)/abstract_lef.tcl)

$(HANDOFF_DIGESTS)/abstract_lef_post.digest: $(HANDOFF_WORK)/lef/facts.txt FORCE
	$(call write_digest,$(HANDOFF_WORK)/lef/raw.lef $(HANDOFF_WORK)/lef/facts.txt $(HANDOFF_SCRIPTS)/abstract_lef_post.py,)

$(HANDOFF_LEF): $(HANDOFF_DIGESTS)/abstract_lef_post.digest
	$(call handoff_step,$(HANDOFF_WORK)/logs/abstract_lef_post.log,$(PYTHON) $(HANDOFF_SCRIPTS)/abstract_lef_post.py \
	  $(HANDOFF_WORK)/lef/raw.lef $(HANDOFF_WORK)/lef/facts.txt $@.new)
	@mv $@.new $@

$(HANDOFF_NETLIST): $(HANDOFF_NETLIST_SOURCE)
	@mkdir -p $(@D)
	cp $< $@.new
	@mv $@.new $@

# The netlist compressed without a name or date, so that its bytes repeat
$(HANDOFF_NETLIST).gz: $(HANDOFF_NETLIST)
	gzip -n -9 -c $< > $@.new
	@mv $@.new $@

# Parasitics: the final stage's one extraction, compressed as the GDS is.
# write_spef puts the time of writing in the *DATE line, so two runs on one
# layout still give different bytes.
$(HANDOFF_PARASITICS): $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	gzip -n -9 -c $< > $@.new
	@mv $@.new $@

# Constraints: the mode's SDC resolved on the routed block, then cut to the ports
$(HANDOFF_DIGESTS)/constraints_%.digest: FORCE
	$(handoff_need_setup)
	$(call write_digest,$(FLOW_CONSTRAINTS)/$(HANDOFF_DESIGN)_$*.sdc $(HANDOFF_SDC_COMMON) $(HANDOFF_ODB) $(HANDOFF_SPEF) \
	  $(HANDOFF_SCRIPTS)/mode_constraints.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl $(FLOW_SETUP),FLOW_HOME)

$(HANDOFF_WORK)/sdc/%_written.sdc: $(HANDOFF_DIGESTS)/constraints_%.digest
	$(call handoff_step,$(HANDOFF_WORK)/logs/constraints_$*.log,env FLOW_CORNERS="slow fast" HANDOFF_MODE=$* \
	  HANDOFF_SDC=$(FLOW_CONSTRAINTS)/$(HANDOFF_DESIGN)_$*.sdc HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_WRITTEN_SDC=$@ \
	  HANDOFF_ARRIVAL=$(HANDOFF_WORK)/sdc/$*_arrival.txt $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/mode_constraints.tcl)

$(HANDOFF_DIGESTS)/integrator_sdc_%.digest: $(HANDOFF_WORK)/sdc/%_written.sdc FORCE
	$(call write_digest,$(HANDOFF_WORK)/sdc/$*_written.sdc $(HANDOFF_WORK)/sdc/$*_arrival.txt \
	  $(FLOW_CONSTRAINTS)/$(HANDOFF_DESIGN)_$*.sdc $(HANDOFF_NETLIST_SOURCE) $(HANDOFF_SCRIPTS)/integrator_sdc.py \
	  $(HANDOFF_SCRIPTS)/handoff_check.py,HANDOFF_RUN)

$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_%.sdc: $(HANDOFF_DIGESTS)/integrator_sdc_%.digest
	$(call handoff_step,$(HANDOFF_WORK)/logs/integrator_sdc_$*.log,$(PYTHON) $(HANDOFF_SCRIPTS)/integrator_sdc.py \
	  --written $(HANDOFF_WORK)/sdc/$*_written.sdc --arrival $(HANDOFF_WORK)/sdc/$*_arrival.txt --mode $* \
	  --source $(FLOW_CONSTRAINTS)/$(HANDOFF_DESIGN)_$*.sdc --run $(HANDOFF_RUN) \
	  --netlist $(HANDOFF_NETLIST_SOURCE) --module $(HANDOFF_DESIGN) --output $@.new)
	@mv $@.new $@

# Timing models: the model mode's SDC without its driving cell, one OpenROAD
# session a corner with only that corner's libraries, then VDD and VSS as pg_pins
$(HANDOFF_DIGESTS)/model_sdc.digest: FORCE
	$(call write_digest,$(FLOW_CONSTRAINTS)/$(HANDOFF_DESIGN)_$(HANDOFF_MODEL_MODE).sdc $(HANDOFF_SCRIPTS)/model_sdc.py,)

$(HANDOFF_WORK)/model/model.sdc: $(HANDOFF_DIGESTS)/model_sdc.digest
	$(call handoff_step,$(HANDOFF_WORK)/logs/model_sdc.log,$(PYTHON) $(HANDOFF_SCRIPTS)/model_sdc.py \
	  $(FLOW_CONSTRAINTS)/$(HANDOFF_DESIGN)_$(HANDOFF_MODEL_MODE).sdc $@)

$(HANDOFF_DIGESTS)/timing_model_%.digest: $(HANDOFF_WORK)/model/model.sdc FORCE
	$(handoff_need_setup)
	$(call write_digest,$(HANDOFF_WORK)/model/model.sdc $(HANDOFF_SDC_COMMON) $(HANDOFF_ODB) $(HANDOFF_SPEF) \
	  $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl $(FLOW_SETUP),FLOW_HOME handoff_corner_$*)

$(HANDOFF_WORK)/model/%.lib: $(HANDOFF_DIGESTS)/timing_model_%.digest
	$(call handoff_step,$(HANDOFF_WORK)/logs/timing_model_$*.log,env FLOW_CORNERS=$(handoff_corner_$*) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/model/model.sdc HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_LIBRARY=$(HANDOFF_DESIGN)_$* HANDOFF_LIB=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing_model.tcl)

$(HANDOFF_DIGESTS)/liberty_supply_pins_%.digest: $(HANDOFF_WORK)/model/%.lib FORCE
	$(call write_digest,$(HANDOFF_WORK)/model/$*.lib $(HANDOFF_SCRIPTS)/liberty_supply_pins.py,)

$(HANDOFF_WORK)/supply/%.lib: $(HANDOFF_DIGESTS)/liberty_supply_pins_%.digest
	@mkdir -p $(@D)
	$(call handoff_step,$(HANDOFF_WORK)/logs/liberty_supply_pins_$*.log,$(PYTHON) \
	  $(HANDOFF_SCRIPTS)/liberty_supply_pins.py $(HANDOFF_WORK)/model/$*.lib $@.new)
	@mv $@.new $@

# The writer's order of timing groups changes between sessions: the view is
# written in the canonical order of liberty_order.py
$(HANDOFF_DIGESTS)/liberty_order_%.digest: $(HANDOFF_WORK)/supply/%.lib FORCE
	$(call write_digest,$(HANDOFF_WORK)/supply/$*.lib $(HANDOFF_SCRIPTS)/liberty_order.py,)

$(HANDOFF_OUT)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_DIGESTS)/liberty_order_%.digest
	$(call handoff_step,$(HANDOFF_WORK)/logs/liberty_order_$*.log,$(PYTHON) \
	  $(HANDOFF_SCRIPTS)/liberty_order.py $(HANDOFF_WORK)/supply/$*.lib $@.new)
	@mv $@.new $@

.PRECIOUS: $(HANDOFF_WORK)/sdc/%_written.sdc $(HANDOFF_WORK)/model/%.lib $(HANDOFF_WORK)/supply/%.lib

# The run's reports, as the flow's own report targets wrote them
$(HANDOFF_OUT)/idle_power.txt: $(HANDOFF_IDLE_POWER_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/slice_placement.txt: $(HANDOFF_SLICE_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# Check: every view is there and not empty, the GDS matches its digest, the
# LEF's pins equal the netlist's ports and the DEF's pin shapes, and the
# timing models are complete and ordered slow over fast
handoff-check: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff-check: FAIL, $$view is missing or empty"; exit 1; }; \
	done
	@cd $(HANDOFF_OUT) && sha256sum --quiet -c $(notdir $(HANDOFF_GDS)).sha256 \
	  || { echo "handoff-check: FAIL, the GDS does not match its SHA-256"; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/handoff_check.py --lef $(HANDOFF_LEF) --netlist $(HANDOFF_NETLIST) \
	  --def $(HANDOFF_DEF) --macro $(HANDOFF_DESIGN)
	$(PYTHON) $(HANDOFF_SCRIPTS)/liberty_check.py --slow $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_ss.lib \
	  --fast $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_ff.lib --netlist $(HANDOFF_NETLIST) --module $(HANDOFF_DESIGN) \
	  --constant $(HANDOFF_MODEL_CONSTANTS) --no-hold $(HANDOFF_MODEL_NO_HOLD)

# The built GDS against the release's table: the compressed view and the GDS
# inside it. Only a rebuild of that release passes; a new layout needs its
# own table.
HANDOFF_GDS_CHECK = $(PYTHON) $(HANDOFF_SCRIPTS)/gds_digest_check.py --gds $(HANDOFF_GDS) --table

handoff-gds-check: $(HANDOFF_GDS)
	$(HANDOFF_GDS_CHECK) $(HANDOFF_GDS_TABLE)

# Self-test: the pin check on bad copies of the LEF, on a missing LEF, the
# model check with the fast model in the slow one's place, and the GDS check
# on a table whose digest of the built GDS has one digit changed. Each must
# fail for its reason.
# $(1): case name, $(2): command, $(3): text that the failure must print
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_CHECK_LEF = $(PYTHON) $(HANDOFF_SCRIPTS)/handoff_check.py --netlist $(HANDOFF_NETLIST) \
  --def $(HANDOFF_DEF) --macro $(HANDOFF_DESIGN) --lef

define handoff_expect_failure
	@if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  echo "handoff-check-selftest: $(1) passed a bad input"; exit 1; fi
	@grep -qF '$(3)' $(HANDOFF_SELFTEST)/$(1).log || { \
	  echo "handoff-check-selftest: $(1) failed, but not with '$(3)'"; tail -5 $(HANDOFF_SELFTEST)/$(1).log; exit 1; }
	@echo "handoff-check-selftest: $(1) fails as it must: $$(grep -m1 -F '$(3)' $(HANDOFF_SELFTEST)/$(1).log)"
endef

handoff-check-selftest: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBS) $(HANDOFF_GDS)
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(PYTHON) $(HANDOFF_SCRIPTS)/selftest_gds_table.py $(HANDOFF_GDS) $(HANDOFF_SELFTEST)/wrong_digest.sha256
	@$(PYTHON) $(HANDOFF_SCRIPTS)/selftest_lef.py $(HANDOFF_LEF) $(HANDOFF_SELFTEST)
	@$(HANDOFF_CHECK_LEF) $(HANDOFF_LEF) > $(HANDOFF_SELFTEST)/good.log 2>&1 \
	  || { echo "handoff-check-selftest: the check fails on the good LEF"; tail -5 $(HANDOFF_SELFTEST)/good.log; exit 1; }
	$(call handoff_expect_failure,dropped_pin,$(HANDOFF_CHECK_LEF) $(HANDOFF_SELFTEST)/dropped_pin.lef,netlist port in_data[5] has no LEF pin)
	$(call handoff_expect_failure,moved_pin,$(HANDOFF_CHECK_LEF) $(HANDOFF_SELFTEST)/moved_pin.lef,in_valid: DEF shape)
	$(call handoff_expect_failure,flipped_direction,$(HANDOFF_CHECK_LEF) $(HANDOFF_SELFTEST)/flipped_direction.lef,out_valid: netlist OUTPUT)
	$(call handoff_expect_failure,missing_strap,$(HANDOFF_CHECK_LEF) $(HANDOFF_SELFTEST)/missing_strap.lef,VDD: DEF shape M9)
	$(call handoff_expect_failure,truncated,$(HANDOFF_CHECK_LEF) $(HANDOFF_SELFTEST)/truncated.lef,has no complete MACRO)
	$(call handoff_expect_failure,missing_lef,$(HANDOFF_CHECK_LEF) $(HANDOFF_SELFTEST)/absent.lef,be read: No such file)
	$(call handoff_expect_failure,fast_model_as_slow,$(PYTHON) $(HANDOFF_SCRIPTS)/liberty_check.py \
	  --slow $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_ff.lib --fast $(HANDOFF_OUT)/$(HANDOFF_DESIGN)_ff.lib \
	  --netlist $(HANDOFF_NETLIST) --module $(HANDOFF_DESIGN) --constant $(HANDOFF_MODEL_CONSTANTS) \
	  --no-hold $(HANDOFF_MODEL_NO_HOLD),liberty-check: FAIL)
	$(call handoff_expect_failure,wrong_gds_digest,$(HANDOFF_GDS_CHECK) $(HANDOFF_SELFTEST)/wrong_digest.sha256,has SHA-256)
	@echo "handoff-check-selftest: PASS, the check failed on every bad input"

# The canonical order on typed-in cases: two orders of the same timing groups
# give equal bytes, and a changed value still differs. LIBERTY_ORDER_STEP=cp
# runs the test without the step, which must then fail.
LIBERTY_ORDER_STEP ?= $(PYTHON) $(HANDOFF_SCRIPTS)/liberty_order.py
LIBERTY_ORDER_CASES := tests/cases/liberty_order
LIBERTY_ORDER_OUT := build/liberty-order-test

liberty-order-test:
	@rm -rf $(LIBERTY_ORDER_OUT)
	@mkdir -p $(LIBERTY_ORDER_OUT)
	@for case in rst_n_ring_clk_first rst_n_clk_first rst_n_changed_value; do \
	  $(LIBERTY_ORDER_STEP) $(LIBERTY_ORDER_CASES)/$$case.lib $(LIBERTY_ORDER_OUT)/$$case.lib > /dev/null \
	    || { echo "liberty-order-test: FAIL, the step failed on $$case"; exit 1; }; \
	done
	@cmp -s $(LIBERTY_ORDER_OUT)/rst_n_ring_clk_first.lib $(LIBERTY_ORDER_OUT)/rst_n_clk_first.lib \
	  || { echo "liberty-order-test: FAIL, the two orders of the rst_n groups give different files"; exit 1; }
	@if cmp -s $(LIBERTY_ORDER_OUT)/rst_n_ring_clk_first.lib $(LIBERTY_ORDER_OUT)/rst_n_changed_value.lib; then \
	  echo "liberty-order-test: FAIL, a changed value gives the same file"; exit 1; fi
	@echo "liberty-order-test: PASS, both orders give equal bytes and a changed value differs"
