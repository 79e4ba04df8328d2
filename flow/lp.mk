# Release 1.2: the 1.1 function implemented afresh for lower standard-cell
# power at full load (power plan, doc/power_plan.rst). The flow's stages run
# in a sub-make on the copy of the 1.1 sources that make eco1-sources writes,
# with the release's block files (flow/block_lp: release 1.0's set-up and
# floorplan, its own clock tree) and its own tree and tree-repair scripts.

# Release 1.3 runs the same rules on its own sources and folders (flow/r13.mk),
# which set the variables below that are given with ?=.
LP_OUT ?= build/lp
LP_FILE_LIST ?= $(ECO1_FILE_LIST)
LP_SOURCES ?= eco1-sources
LP_RELEASE ?= 1.2
# The release that the power breakdown compares with, the idle-power folder
# of its layout, and the build that sign-off's frozen check reads
LP_BASELINE ?= 1.1
LP_BASELINE_POWER ?= $(ECO1_OUT)/power
# the target that writes the baseline's idle-power outputs, which the breakdown reads
LP_BASELINE_REPORTS ?= eco1-reports
LP_FROZEN_BUILD ?= eco1
LP_FLOW := $(LP_OUT)/flow
LP_BLOCK := flow/block_lp
LP_SETUP := $(LP_BLOCK)/setup.tcl
# The release's block files source release 1.0's, so both are stage inputs
LP_STAGE_VARS = FLOW_OUT=$(LP_FLOW) FLOW_BLOCK=$(LP_BLOCK) FLOW_SETUP=$(LP_SETUP) FLOW_THREADS=$(FLOW_THREADS) \
  RTL_FILE_LIST=$(LP_FILE_LIST) \
  OPENROAD_COMMON="$(FLOW_LIB_DIR)/flow.tcl $(FLOW_LIB_DIR)/reports.tcl $(LP_SETUP) $(FLOW_BLOCK)/setup.tcl" \
  BLOCK_FLOORPLAN="$(LP_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/floorplan.tcl" \
  BLOCK_CLOCK="$(LP_BLOCK)/clock.tcl $(FLOW_BLOCK)/clock.tcl" \
  FLOW_TREE_SCRIPT=$(FLOW_LIB_DIR)/cts_low_power.tcl \
  FLOW_CTS_REPAIR_SCRIPT=$(FLOW_LIB_DIR)/cts_repair_low_power.tcl \
  FLOW_CTS_REPAIR_EXTRA=$(FLOW_LIB_DIR)/clock_balance_sinks.tcl

.PHONY: lp-synth lp-place lp-tree lp-cts lp-route

# The flow's stages, each as make rebuilds it
lp-synth lp-place lp-tree lp-cts lp-global-route lp-route: lp-%: $(LP_SOURCES)
	$(MAKE) --no-print-directory $* $(LP_STAGE_VARS)

LP_ENV = $(FLOW_ENV) FLOW_OUT=$(LP_FLOW) FLOW_LIB=$(LP_FLOW)/lib FLOW_BLOCK=$(LP_BLOCK) FLOW_SETUP=$(LP_SETUP) \
  RTL_FILE_LIST=$(LP_FILE_LIST)
LP_OPENROAD = env $(LP_ENV) openroad -threads $(FLOW_THREADS) -no_init -exit
# The flavour and ECO stages time the stream inputs' hold with 10 ps more
# margin (the file says why)
LP_ECO_SDC := $(FLOW_CONSTRAINTS)/ocmulgee_sdfec_eco_lp.sdc
LP_ECO_ENV = $(LP_ENV) FLOW_SDC=$(LP_ECO_SDC)
LP_ECO_OPENROAD = env $(LP_ECO_ENV) openroad -threads $(FLOW_THREADS) -no_init -exit
# The second ECO round adds the margin on the scan inputs of clk (the file
# says why)
LP_ECO2_SDC := $(FLOW_CONSTRAINTS)/ocmulgee_sdfec_eco2_lp.sdc
LP_ECO2_ENV = $(LP_ENV) FLOW_SDC=$(LP_ECO2_SDC)
# Tries of the ECO stage, each after the nets of the pins that the router
# found no access point for lost their wires
LP_ECO_TRIES := 4
# Pins known to have no access point in the ECO's routing of this layout
LP_ACCESS_PINS ?= $(LP_BLOCK)/access_pins.txt
LP_BLOCK_FILES = $(LP_BLOCK)/setup.tcl $(FLOW_BLOCK)/setup.tcl $(LP_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/floorplan.tcl \
  $(LP_BLOCK)/clock.tcl $(FLOW_BLOCK)/clock.tcl $(LP_BLOCK)/eco.tcl $(FLOW_BLOCK)/eco.tcl $(LP_BLOCK)/power.tcl
LP_FLAVOUR_FILES = $(FLOW_LIB_DIR)/flavour_stage.tcl $(FLOW_LIB_DIR)/flavour_swap.tcl $(FLOW_LIB_DIR)/access_nets.tcl \
  $(FLOW_LIB_DIR)/clock_trim.tcl $(FLOW_LIB_DIR)/clock_leaf_split.tcl $(FLOW_LIB_DIR)/clock_balance.tcl $(LP_ECO_SDC) \
  flow/reports/report_common.tcl flow/reports/cell_function.tcl
LP_COMMON = $(FLOW_LIB_DIR)/flow.tcl $(FLOW_LIB_DIR)/reports.tcl $(FLOW_LIB_DIR)/post_cts_timing.tcl \
  $(FLOW_LIB_DIR)/place_settings.tcl $(FLOW_SDC_FILES) $(LP_BLOCK_FILES)

# Stage runner with the 1.2 logs
# $(1): stage name, $(2): command
define lp_stage
	@mkdir -p $(LP_FLOW)/logs $(LP_FLOW)/reports
	@echo "lp: $(1)"
	@$(2) > $(LP_FLOW)/logs/$(1).log 2>&1 || { tail -40 $(LP_FLOW)/logs/$(1).log; exit 1; }
endef

.PHONY: lp lp-checks lp-reports lp-power-breakdown lp-handoff lp-handoff-commit lp-pictures lp-signoff lp-signoff-record lp-signoff-release

# The sub-make of the flow's stages has FLOW_OUT set to the release's folder;
# these rules of the release's own last stages stay out of it
ifneq ($(FLOW_OUT),$(LP_FLOW))

# The ECO stage's repair, retried: the ECO's router may find no access point
# for an untouched pin (DRT-1231); the pins so far lose their nets' wires on
# the input database (access_nets.tcl) and the ECO runs again, at most
# $(LP_ECO_TRIES) times. The pins listed in the block's file start the list.
# $(1): input database, $(2): ECO folder (with eco_before.spef), $(3): stage
# prefix, $(4): the ECO's environment; writes $(2)/$(3)_eco.odb
define lp_eco_tries
	@rm -f $(LP_FLOW)/reports/$(3)_access_nets.txt; pins="$$(sed -e 's/#.*//' $(LP_ACCESS_PINS))"; \
	if [ -n "$$(echo $$pins)" ]; then \
	  env $(LP_ENV) ACCESS_IN=$(1) ACCESS_OUT=$(2)/$(3)_eco_in.odb \
	    ACCESS_PINS="$$pins" ACCESS_REPORT=$(LP_FLOW)/reports/$(3)_access_nets.txt \
	    openroad -threads $(FLOW_THREADS) -no_init -exit $(FLOW_LIB_DIR)/access_nets.tcl \
	    > $(LP_FLOW)/logs/$(3)_access_nets_0.log 2>&1 || { tail -20 $(LP_FLOW)/logs/$(3)_access_nets_0.log; exit 1; }; \
	else cp $(1) $(2)/$(3)_eco_in.odb; fi; \
	for try in $$(seq 1 $(LP_ECO_TRIES)); do \
	  echo "lp: $(3)_eco, try $$try"; \
	  if env $(4) ECO_STEP=repair ECO_IN=$(2)/$(3)_eco_in.odb ECO_DIR=$(2) \
	      ECO_SPEF=$(2)/eco_before.spef ECO_OUT=$(2)/$(3)_eco.odb \
	      openroad -threads $(FLOW_THREADS) -no_init -exit $(FLOW_LIB_DIR)/eco.tcl > $(LP_FLOW)/logs/$(3)_eco_$$try.log 2>&1; then \
	    cp $(LP_FLOW)/logs/$(3)_eco_$$try.log $(LP_FLOW)/logs/$(3)_eco.log; exit 0; fi; \
	  new=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LP_FLOW)/logs/$(3)_eco_$$try.log); \
	  if [ -z "$$new" ]; then tail -40 $(LP_FLOW)/logs/$(3)_eco_$$try.log; exit 1; fi; \
	  pins="$$pins $$new"; echo "lp: no access point for $$new"; \
	  env $(LP_ENV) ACCESS_IN=$(1) ACCESS_OUT=$(2)/$(3)_eco_in.odb \
	    ACCESS_PINS="$$pins" ACCESS_REPORT=$(LP_FLOW)/reports/$(3)_access_nets.txt \
	    openroad -threads $(FLOW_THREADS) -no_init -exit $(FLOW_LIB_DIR)/access_nets.tcl \
	    > $(LP_FLOW)/logs/$(3)_access_nets_$$try.log 2>&1 || { tail -20 $(LP_FLOW)/logs/$(3)_access_nets_$$try.log; exit 1; }; \
	done; echo "lp: $(3)_eco failed $(LP_ECO_TRIES) times"; exit 1
endef

# Extraction of the routed database, then the flavour stage on it (setup
# to its target by faster flavours on the worst paths, then the swap to the
# slower flavour by slack), then the flow's ECO stage on the flavour stage's
# database with the same parasitics (no wire changed): hold, slew and
# capacitance repair and the routing of what it touched. Then the slice
# report. The database is copied to its place only once all passed.
$(LP_FLOW)/7_3_eco.digest: lp-route FORCE
	$(call write_digest,$(LP_FLOW)/7_route.odb $(FLOW_LIB_DIR)/eco.tcl $(FLOW_LIB_DIR)/eco_procedures.tcl \
	  $(LP_FLAVOUR_FILES) $(LP_ACCESS_PINS) $(FLOW_LIB_DIR)/slice_report.tcl $(LP_COMMON),FLOW_THREADS)

$(LP_FLOW)/7_3_eco.odb: $(LP_FLOW)/7_3_eco.digest
	$(call lp_stage,7_3_eco_extract,env ECO_STEP=extract ECO_IN=$(LP_FLOW)/7_route.odb ECO_DIR=$(LP_FLOW)/eco \
	  ECO_SPEF=$(LP_FLOW)/eco/eco_before.spef $(LP_OPENROAD) $(FLOW_LIB_DIR)/eco.tcl)
	$(call lp_stage,7_3_flavour,env FLAVOUR_IN=$(LP_FLOW)/7_route.odb FLAVOUR_SPEF=$(LP_FLOW)/eco/eco_before.spef \
	  FLAVOUR_OUT=$(LP_FLOW)/eco/7_3_flavour.odb FLAVOUR_REPORT=$(LP_FLOW)/reports/7_3_flavour.txt \
	  $(LP_ECO_OPENROAD) $(FLOW_LIB_DIR)/flavour_stage.tcl)
	@tail -1 $(LP_FLOW)/reports/7_3_flavour.txt
	$(call lp_eco_tries,$(LP_FLOW)/eco/7_3_flavour.odb,$(LP_FLOW)/eco,7_3,$(LP_ECO_ENV))
	@cat $(LP_FLOW)/eco/eco_report.txt
	$(call lp_stage,7_3_flavour_after_eco,env FLAVOUR_SWAP=0 FLAVOUR_IN=$(LP_FLOW)/eco/7_3_eco.odb \
	  FLAVOUR_SPEF=$(LP_FLOW)/eco/eco_after.spef FLAVOUR_OUT=$(LP_FLOW)/eco/7_3_eco_sped.odb \
	  FLAVOUR_REPORT=$(LP_FLOW)/reports/7_3_flavour_after_eco.txt $(LP_ECO_OPENROAD) $(FLOW_LIB_DIR)/flavour_stage.tcl)
	@tail -1 $(LP_FLOW)/reports/7_3_flavour_after_eco.txt
	$(call lp_stage,7_3_slice_report,env SLICE_DB=$(LP_FLOW)/eco/7_3_eco_sped.odb \
	  SLICE_REPORT=$(LP_FLOW)/reports/7_3_slice_report.txt $(LP_OPENROAD) $(FLOW_LIB_DIR)/slice_report.tcl)
	@tail -1 $(LP_FLOW)/reports/7_3_slice_report.txt
	cp $(LP_FLOW)/eco/7_3_eco_sped.odb $@

# Second round of the ECO stage, on the first round's database: hold
# repair and the setup step again. The first round's clock leaf split routes
# the feed net of the split leaf again after its hold repair, which moves
# the arrival of that net's other leaves: in run lp-dev-6 a shift path from
# u_bank3/wd_q[61]_reg (clknet_leaf_31_bank_clk, on the feed net) read
# +1.0 ps of hold at FF on extracted parasitics, against the specification's
# +5 ps. Its constraints add the margin on the scan inputs of clk.
$(LP_FLOW)/7_4_eco.digest: $(LP_FLOW)/7_3_eco.odb FORCE
	$(call write_digest,$(LP_FLOW)/7_3_eco.odb $(FLOW_LIB_DIR)/eco.tcl $(FLOW_LIB_DIR)/eco_procedures.tcl \
	  $(LP_FLAVOUR_FILES) $(LP_ECO2_SDC) $(LP_ACCESS_PINS) $(FLOW_LIB_DIR)/slice_report.tcl $(LP_COMMON),FLOW_THREADS)

$(LP_FLOW)/7_4_eco.odb: $(LP_FLOW)/7_4_eco.digest
	@mkdir -p $(LP_FLOW)/eco2
	$(call lp_stage,7_4_eco_extract,env ECO_STEP=extract ECO_IN=$(LP_FLOW)/7_3_eco.odb ECO_DIR=$(LP_FLOW)/eco2 \
	  ECO_SPEF=$(LP_FLOW)/eco2/eco_before.spef $(LP_OPENROAD) $(FLOW_LIB_DIR)/eco.tcl)
	$(call lp_eco_tries,$(LP_FLOW)/7_3_eco.odb,$(LP_FLOW)/eco2,7_4,$(LP_ECO2_ENV))
	@cat $(LP_FLOW)/eco2/eco_report.txt
	$(call lp_stage,7_4_flavour_after_eco,env FLAVOUR_SWAP=0 FLAVOUR_IN=$(LP_FLOW)/eco2/7_4_eco.odb \
	  FLAVOUR_SPEF=$(LP_FLOW)/eco2/eco_after.spef FLAVOUR_OUT=$(LP_FLOW)/eco2/7_4_eco_sped.odb \
	  FLAVOUR_REPORT=$(LP_FLOW)/reports/7_4_flavour_after_eco.txt \
	  env $(LP_ECO2_ENV) openroad -threads $(FLOW_THREADS) -no_init -exit $(FLOW_LIB_DIR)/flavour_stage.tcl)
	@tail -1 $(LP_FLOW)/reports/7_4_flavour_after_eco.txt
	$(call lp_stage,7_4_slice_report,env SLICE_DB=$(LP_FLOW)/eco2/7_4_eco_sped.odb \
	  SLICE_REPORT=$(LP_FLOW)/reports/7_4_slice_report.txt $(LP_OPENROAD) $(FLOW_LIB_DIR)/slice_report.tcl)
	@tail -1 $(LP_FLOW)/reports/7_4_slice_report.txt
	cp $(LP_FLOW)/eco2/7_4_eco_sped.odb $@

# Fill, final database, netlist, parasitics, GDS and picture
$(LP_FLOW)/final.digest: $(LP_FLOW)/7_4_eco.odb FORCE
	$(call write_digest,$(LP_FLOW)/7_4_eco.odb $(FLOW_LIB_DIR)/final.tcl $(FLOW_LIB_DIR)/gds.sh \
	  $(FLOW_LIB_DIR)/gds_no_timestamps.py $(FLOW_LIB_DIR)/block_value.tcl $(FLOW_LIB_DIR)/final_picture.sh \
	  $(FLOW_LIB_DIR)/routed_image.py $(LP_COMMON),FLOW_THREADS)

$(LP_FLOW)/final.odb: $(LP_FLOW)/final.digest
	$(call lp_stage,8_final,env FINAL_IN=$(LP_FLOW)/7_4_eco.odb $(LP_OPENROAD) $(FLOW_LIB_DIR)/final.tcl)
	$(call lp_stage,8_gds,env FLOW_HOME=$(FLOW_HOME) FLOW_LIB=$(LP_FLOW)/lib FLOW_SETUP=$(LP_SETUP) \
	  $(FLOW_LIB_DIR)/gds.sh $(LP_FLOW))
	$(call lp_stage,8_picture,env FLOW_HOME=$(FLOW_HOME) $(FLOW_LIB_DIR)/final_picture.sh $(LP_FLOW))

endif

lp: $(LP_FLOW)/final.odb

# Own checks: the scan flush test on the 1.2 netlist with its chain list,
# and its failure on a broken chain
lp-checks: lp
	SCAN_BUILD_DIR=$(LP_OUT)/scan-final tb/scan/run_scan_flush.sh $(LP_FLOW)/final.v $(LP_FLOW)/reports/5_scan_chains.txt
	SCAN_BUILD_DIR=$(LP_OUT)/scan-broken tb/scan/run_scan_flush_broken.sh $(LP_FLOW)/final.v \
	  $(LP_FLOW)/reports/5_scan_chains.txt

# Own reports: utilization against the 1.2 floorplan, clock skew, SLVT share,
# slice placement against the 1.2 plan, cells by function, and idle power
# with the power plan's bounds: full-load standard-cell power at most
# 30.56 mW (90% of release 1.1's 33.96 mW) and the idle clock column at most
# release 1.1's 1.553 mW. The report self-tests run with release 1.0's.
LP_REPORTS := $(LP_FLOW)/reports/own
LP_REPORT_VARS = REPORTS_OUT=$(LP_REPORTS) REPORTS_FINAL_DB=$(LP_FLOW)/final.odb \
  REPORTS_START_DB=$(LP_FLOW)/2_floorplan.odb REPORTS_SPEF=$(LP_FLOW)/final.spef \
  REPORTS_SLICE_PLAN=$(LP_FLOW)/3_slices_plan.txt
LP_POWER_VARS = POWER_ODB=$(abspath $(LP_FLOW))/final.odb POWER_SPEF=$(abspath $(LP_FLOW))/final.spef \
  POWER_OUT=$(LP_OUT)/power POWER_REPORT=$(LP_REPORTS)/idle_power.txt \
  POWER_FULL_MAX_MW=30.56 POWER_IDLE_CLOCK_MAX_MW=1.553

lp-reports: lp
	$(MAKE) --no-print-directory report-utilization report-clock-skew report-slvt-share report-slice-placement \
	  report-cell-count $(LP_REPORT_VARS)
	$(MAKE) --no-print-directory idle-power idle-power-selftest $(LP_POWER_VARS)
	$(MAKE) --no-print-directory lp-power-breakdown lp-power-breakdown-selftest

# Power breakdown of 1.2 and of 1.1 at full load and idle: each cell's power
# from the idle-power report's VCDs, by function, unit and clock-tree level
# (power plan, Breakdown)
LP_BREAKDOWN := $(LP_REPORTS)/power_breakdown
LP_BREAKDOWN_ENV = FLOW_LIB=$(LP_FLOW)/lib FLOW_HOME=$(FLOW_HOME) POWER_SDC=$(POWER_SDC) POWER_SCOPE=sdfec_power_tb/dut

# $(1): release, $(2): idle-power output folder, $(3): workload
define lp_breakdown
	@mkdir -p $(LP_BREAKDOWN)
	env $(LP_BREAKDOWN_ENV) POWER_ODB=$(2)/database.odb POWER_SPEF=$(2)/database.spef POWER_VCD=$(2)/$(3).vcd \
	  BREAKDOWN_OUT=$(LP_BREAKDOWN)/$(1)_$(3).tsv openroad -threads 1 -no_init -exit flow/power/power_breakdown.tcl \
	  > $(LP_BREAKDOWN)/$(1)_$(3).log 2>&1 || { tail -5 $(LP_BREAKDOWN)/$(1)_$(3).log; exit 1; }
endef

lp-power-breakdown: $(LP_BASELINE_REPORTS)
	$(call lp_breakdown,$(LP_BASELINE),$(LP_BASELINE_POWER),full)
	$(call lp_breakdown,$(LP_BASELINE),$(LP_BASELINE_POWER),idle)
	$(call lp_breakdown,$(LP_RELEASE),$(LP_OUT)/power,full)
	$(call lp_breakdown,$(LP_RELEASE),$(LP_OUT)/power,idle)
	$(PYTHON) flow/power/power_breakdown.py --report $(LP_BREAKDOWN).txt \
	  $(LP_BASELINE):$(LP_BREAKDOWN)/$(LP_BASELINE)_full.tsv:$(LP_BREAKDOWN)/$(LP_BASELINE)_idle.tsv \
	  $(LP_RELEASE):$(LP_BREAKDOWN)/$(LP_RELEASE)_full.tsv:$(LP_BREAKDOWN)/$(LP_RELEASE)_idle.tsv

# The breakdown must fail on a cell list with a line it cannot read
.PHONY: lp-power-breakdown-selftest
lp-power-breakdown-selftest:
	@head -100 $(LP_BREAKDOWN)/$(LP_RELEASE)_full.tsv > $(LP_BREAKDOWN)/selftest_bad.tsv
	@printf 'selftest_cell\tBUFx2_ASAP7_75t_L\tlogic\tnone\t0\ttop_level\t0.1\t0.1\t0\t0.2\n' >> $(LP_BREAKDOWN)/selftest_bad.tsv
	@if $(PYTHON) flow/power/power_breakdown.py --report $(LP_BREAKDOWN)/selftest.txt \
	    bad:$(LP_BREAKDOWN)/selftest_bad.tsv:$(LP_BREAKDOWN)/$(LP_RELEASE)_idle.tsv > $(LP_BREAKDOWN)/selftest.log 2>&1; then \
	  echo "power breakdown selftest: a list with an unreadable level passed"; exit 1; fi
	@grep -q "line 101 unparsed" $(LP_BREAKDOWN)/selftest.log || { cat $(LP_BREAKDOWN)/selftest.log; exit 1; }
	@echo "power breakdown selftest: $$(cat $(LP_BREAKDOWN)/selftest.log)"

# Hand-off views of 1.2, as the 1.0 and 1.1 views are made; the GDS must
# equal the one in handoff-1.2/gds.sha256, the development build's
LP_HANDOFF := $(LP_OUT)/handoff
LP_HANDOFF_COMMITTED ?= handoff-1.2
LP_HANDOFF_VARS = FLOW_OUT=$(LP_FLOW) FLOW_LIB=$(LP_FLOW)/lib FLOW_SETUP=$(LP_SETUP) FLOW_BLOCK=$(LP_BLOCK) \
  HANDOFF_OUT=$(LP_HANDOFF) HANDOFF_WORK=$(LP_HANDOFF)-work HANDOFF_RUN=lp \
  HANDOFF_IDLE_POWER_SOURCE=$(abspath $(LP_REPORTS))/idle_power.txt \
  HANDOFF_SLICE_SOURCE=$(abspath $(LP_REPORTS))/slice_placement.txt \
  HANDOFF_GDS_TABLE=$(LP_HANDOFF_COMMITTED)/gds.sha256

lp-handoff: lp-reports
	$(MAKE) --no-print-directory handoff handoff-check handoff-gds-check handoff-check-selftest $(LP_HANDOFF_VARS)

lp-handoff-commit: lp-reports
	$(MAKE) --no-print-directory handoff handoff-check $(LP_HANDOFF_VARS)
	mkdir -p $(LP_HANDOFF_COMMITTED)
	cd $(LP_HANDOFF) && cp $(HANDOFF_COMMITTED_VIEWS) $(abspath $(LP_HANDOFF_COMMITTED))/

# Picture of the routed 1.2 layout from the final DEF, as for 1.0 and 1.1
lp-pictures: lp
	$(call lp_stage,8_routed_picture,klayout -zz -r $(FLOW_LIB_DIR)/routed_layout_image.py \
	  -rd input=$(LP_FLOW)/final.def -rd lefs=$(ROUTED_PICTURE_LEFS) -rd png=$(LP_FLOW)/reports/8_final_routed.png)

# The 1.2 sign-off, after every 1.2 step above and 1.1's final database,
# which [frozen] compares the pins and outline with
LP_SIGNOFF_CONFIG ?= signoff/ocmulgee_sdfec_lp.toml
LP_SIGNOFF_RELEASE_OUT ?= build/signoff-lp-release

lp-signoff: $(LP_FROZEN_BUILD) lp lp-checks lp-reports lp-handoff lp-macro-views
	signoff run $(LP_SIGNOFF_CONFIG)

lp-signoff-record: $(LP_FROZEN_BUILD) lp lp-checks lp-reports lp-handoff lp-macro-views
	signoff run $(LP_SIGNOFF_CONFIG) --record

lp-signoff-release: $(LP_FROZEN_BUILD) lp lp-checks lp-reports lp-handoff lp-macro-views
	signoff run $(LP_SIGNOFF_CONFIG) --release --out $(LP_SIGNOFF_RELEASE_OUT)

# Macro views of the 1.2 configuration: the kit's Liberty without internal
# power, since it takes the macros' power from the requirements
# (power.macro_mw); flow/power/macro_power_views.py
LP_MACRO_VIEWS := $(LP_OUT)/macro_views
LP_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(LP_MACRO_VIEWS)/%.digest: FORCE
	$(call write_digest,$(LP_KIT_LIB)/$*.lib flow/power/macro_power_views.py,)

$(LP_MACRO_VIEWS)/%.lib: $(LP_MACRO_VIEWS)/%.digest
	@mkdir -p $(@D)
	$(PYTHON) flow/power/macro_power_views.py $(LP_KIT_LIB)/$*.lib $@

.PRECIOUS: $(LP_MACRO_VIEWS)/%.digest

.PHONY: lp-macro-views
lp-macro-views: $(LP_MACRO_VIEWS)/fakeram_256x128.lib $(LP_MACRO_VIEWS)/fakeregfile_64x64.lib

# CI: lock and design of the 1.2 configuration. Its design file, RTL copy,
# bench and vectors are the 1.1 configuration's, whose CI run
# (signoff-eco1-ci) runs the bench on them.
.PHONY: signoff-lp-ci
signoff-lp-ci: eco1-sources lp-macro-views
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design --out build/signoff-lp-ci
