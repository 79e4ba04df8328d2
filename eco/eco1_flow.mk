# Release 1.1 layout: the ECO on the routed 1.0 database (build/flow, as
# make rebuilds it), then the 1.0 flow's repair, fill and final steps, the
# own checks and reports, the hand-off views and the 1.1 sign-off.

ECO1_SYNTH := $(ECO1_OUT)/synth
ECO1_FLOW := $(ECO1_OUT)/flow
ECO1_DIR := $(ECO1_FLOW)/eco1
ECO1_SETTINGS := eco/eco1_settings.tcl
ECO1_SCRIPTS := eco/eco1_cones.tcl eco/eco1_edit.tcl eco/eco1_procedures.tcl $(ECO1_SETTINGS)
ECO1_HANDOFF := $(ECO1_OUT)/handoff
ECO1_HANDOFF_COMMITTED := handoff-1.1
ECO1_REPORTS := $(ECO1_FLOW)/reports/own
ECO1_ENV = $(FLOW_ENV) FLOW_OUT=$(ECO1_FLOW) ECO1_SETTINGS=$(ECO1_SETTINGS)
ECO1_OPENROAD = env $(ECO1_ENV) openroad -threads $(FLOW_THREADS) -no_init -exit

# Stage runner with the 1.1 logs
# $(1): stage name, $(2): command
define eco1_stage
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	@echo "eco1: $(1)"
	@$(2) > $(ECO1_FLOW)/logs/$(1).log 2>&1 || { tail -40 $(ECO1_FLOW)/logs/$(1).log; exit 1; }
endef

.PHONY: eco1-pictures eco1-synth eco1 eco1-checks eco1-reports eco1-handoff eco1-handoff-commit eco1-signoff eco1-signoff-record

# 1. Synthesis of the patched RTL: the flow's synthesis stage on the copy
eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO1_SYNTH) RTL_FILE_LIST=$(ECO1_FILE_LIST)

# 2. The edit on the routed 1.0 database before fill
# (the synthesis is a target of its own: a rule for its database here would
# also be the rule of the sub-make's synthesis target)
$(ECO1_FLOW)/eco1_edit.digest: $(FLOW_OUT)/7_3_eco.odb eco1-synth FORCE
	$(call write_digest,$(FLOW_OUT)/7_3_eco.odb $(FLOW_OUT)/reports/5_scan_chains.txt $(ECO1_SYNTH)/1_synth.odb \
	  $(ECO1_SCRIPTS) $(FLOW_LIB_DIR)/eco_procedures.tcl $(BLOCK_FLOORPLAN) $(OPENROAD_COMMON),FLOW_THREADS)

$(ECO1_FLOW)/eco1_edit.odb: $(ECO1_FLOW)/eco1_edit.digest
	@mkdir -p $(ECO1_DIR)
	$(call eco1_stage,eco1_nets,env ECO1_STEP=nets ECO1_IN=$(FLOW_OUT)/7_3_eco.odb ECO1_NETS=$(ECO1_DIR)/nets_1_0.txt \
	  $(ECO1_OPENROAD) eco/eco1_edit.tcl)
	$(call eco1_stage,eco1_cones,env ECO1_SYNTH_ODB=$(ECO1_SYNTH)/1_synth.odb ECO1_NETS=$(ECO1_DIR)/nets_1_0.txt \
	  ECO1_CONES=$(ECO1_DIR)/cones.tcl $(ECO1_OPENROAD) eco/eco1_cones.tcl)
	$(call eco1_stage,eco1_edit,env ECO1_STEP=edit ECO1_IN=$(FLOW_OUT)/7_3_eco.odb ECO1_CONES=$(ECO1_DIR)/cones.tcl \
	  ECO1_DIR=$(ECO1_DIR) ECO1_OUT=$(ECO1_DIR)/eco1_edit.odb ECO1_CHAINS_IN=$(FLOW_OUT)/reports/5_scan_chains.txt \
	  ECO1_CHAINS=$(ECO1_DIR)/scan_chains.txt $(ECO1_OPENROAD) eco/eco1_edit.tcl)
	@cat $(ECO1_DIR)/eco1_edit_report.txt
	cp $(ECO1_DIR)/scan_chains.txt $(ECO1_FLOW)/reports/5_scan_chains.txt
	cp $(ECO1_DIR)/eco1_edit.odb $@

# 3. The flow's ECO stage (extraction, repair, routing of what it touched)
# and the slice report, as on 1.0's routed database
$(ECO1_FLOW)/7_3_eco.digest: $(ECO1_FLOW)/eco1_edit.odb FORCE
	$(call write_digest,$(ECO1_FLOW)/eco1_edit.odb $(ECO_FILES) $(FLOW_LIB_DIR)/slice_report.tcl \
	  $(FLOW_OUT)/3_slices_plan.txt $(BLOCK_FLOORPLAN) $(POST_CTS_COMMON),FLOW_THREADS)

$(ECO1_FLOW)/7_3_eco.odb: $(ECO1_FLOW)/7_3_eco.digest
	cp $(FLOW_OUT)/3_slices_plan.txt $(ECO1_FLOW)/3_slices_plan.txt
	$(call eco1_stage,7_3_eco_extract,env ECO_STEP=extract ECO_IN=$(ECO1_FLOW)/eco1_edit.odb ECO_DIR=$(ECO1_FLOW)/eco \
	  ECO_SPEF=$(ECO1_FLOW)/eco/eco_before.spef $(ECO1_OPENROAD) $(FLOW_LIB_DIR)/eco.tcl)
	$(call eco1_stage,7_3_eco,env ECO_STEP=repair ECO_IN=$(ECO1_FLOW)/eco1_edit.odb ECO_DIR=$(ECO1_FLOW)/eco \
	  ECO_SPEF=$(ECO1_FLOW)/eco/eco_before.spef ECO_OUT=$(ECO1_FLOW)/eco/7_3_eco.odb $(ECO1_OPENROAD) $(FLOW_LIB_DIR)/eco.tcl)
	@cat $(ECO1_FLOW)/eco/eco_report.txt
	$(call eco1_stage,7_3_slice_report,env SLICE_DB=$(ECO1_FLOW)/eco/7_3_eco.odb \
	  SLICE_REPORT=$(ECO1_FLOW)/reports/7_3_slice_report.txt $(ECO1_OPENROAD) $(FLOW_LIB_DIR)/slice_report.tcl)
	@tail -1 $(ECO1_FLOW)/reports/7_3_slice_report.txt
	cp $(ECO1_FLOW)/eco/7_3_eco.odb $@

# 4. Fill, final database, netlist, parasitics, GDS and picture
$(ECO1_FLOW)/final.digest: $(ECO1_FLOW)/7_3_eco.odb FORCE
	$(call write_digest,$(ECO1_FLOW)/7_3_eco.odb $(FLOW_LIB_DIR)/final.tcl $(FLOW_LIB_DIR)/gds.sh \
	  $(FLOW_LIB_DIR)/gds_no_timestamps.py $(FLOW_LIB_DIR)/block_value.tcl $(FLOW_LIB_DIR)/final_picture.sh \
	  $(FLOW_LIB_DIR)/routed_image.py $(POST_CTS_COMMON),FLOW_THREADS)

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/final.digest
	$(call eco1_stage,8_final,$(ECO1_OPENROAD) $(FLOW_LIB_DIR)/final.tcl)
	$(call eco1_stage,8_gds,env FLOW_HOME=$(FLOW_HOME) FLOW_LIB=$(FLOW_LIB) FLOW_SETUP=$(FLOW_SETUP) \
	  $(FLOW_LIB_DIR)/gds.sh $(ECO1_FLOW))
	$(call eco1_stage,8_picture,env FLOW_HOME=$(FLOW_HOME) $(FLOW_LIB_DIR)/final_picture.sh $(ECO1_FLOW))

eco1: $(ECO1_FLOW)/final.odb

# 5. Own checks on the 1.1 layout: the scan flush test on the 1.1 netlist
# with the traced 1.1 chain list, and its failure on a broken chain; the
# self-test of the ECO's chain tracer and clock-wire check
.PHONY: eco1-selftest
eco1-selftest: $(FLOW_OUT)/7_3_eco.odb
	$(call eco1_stage,eco1_selftest,env ECO1_IN=$(FLOW_OUT)/7_3_eco.odb ECO1_SELFTEST_DIR=$(ECO1_OUT)/selftest \
	  ECO1_CHAINS_IN=$(FLOW_OUT)/reports/5_scan_chains.txt $(ECO1_OPENROAD) eco/eco1_selftest.tcl)
	@grep "eco1 selftest" $(ECO1_FLOW)/logs/eco1_selftest.log

eco1-checks: eco1 eco1-selftest
	SCAN_BUILD_DIR=$(ECO1_OUT)/scan-final tb/scan/run_scan_flush.sh $(ECO1_FLOW)/final.v $(ECO1_FLOW)/reports/5_scan_chains.txt
	SCAN_BUILD_DIR=$(ECO1_OUT)/scan-broken tb/scan/run_scan_flush_broken.sh $(ECO1_FLOW)/final.v \
	  $(ECO1_FLOW)/reports/5_scan_chains.txt

# 6. Own reports, as for 1.0: utilization against 1.0's floorplan, clock
# skew, SLVT share, slice placement against 1.0's plan, cells by function,
# idle power
ECO1_REPORT_VARS = REPORTS_OUT=$(ECO1_REPORTS) REPORTS_FINAL_DB=$(ECO1_FLOW)/final.odb \
  REPORTS_START_DB=$(FLOW_OUT)/2_floorplan.odb REPORTS_SPEF=$(ECO1_FLOW)/final.spef \
  REPORTS_SLICE_PLAN=$(FLOW_OUT)/3_slices_plan.txt
ECO1_POWER_VARS = POWER_ODB=$(abspath $(ECO1_FLOW))/final.odb POWER_SPEF=$(abspath $(ECO1_FLOW))/final.spef \
  POWER_OUT=$(ECO1_OUT)/power POWER_REPORT=$(ECO1_REPORTS)/idle_power.txt

eco1-reports: eco1
	$(MAKE) --no-print-directory report-utilization report-clock-skew report-slvt-share report-slice-placement \
	  report-cell-count reports-selftest $(ECO1_REPORT_VARS)
	$(MAKE) --no-print-directory idle-power idle-power-selftest $(ECO1_POWER_VARS)
	$(MAKE) --no-print-directory eco1-leaf-arrivals

# Clock arrival at the sinks of the leaves that took a new flop, on the 1.0
# and on the 1.1 layout, func at SS
ECO1_LEAVES = $$(sed -n 's/.*clock leaves routed again: //p' $(ECO1_DIR)/eco1_edit_report.txt)
ECO1_LEAF_ENV = FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_SETUP=$(FLOW_SETUP) FLOW_LIB=$(FLOW_LIB) FLOW_HOME=$(FLOW_HOME) \
  FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS) REPORT_CORNER=slow

.PHONY: eco1-leaf-arrivals
eco1-leaf-arrivals: eco1 $(FLOW_OUT)/final.odb
	@mkdir -p $(ECO1_REPORTS)
	env $(ECO1_LEAF_ENV) REPORT_DB=$(FLOW_OUT)/final.odb REPORT_SPEF=$(FLOW_OUT)/final.spef REPORT_LEAVES="$(ECO1_LEAVES)" \
	  REPORT_FILE=$(ECO1_REPORTS)/leaf_arrivals_1_0.txt openroad -threads 4 -no_init -exit eco/eco1_leaf_arrivals.tcl \
	  > $(ECO1_REPORTS)/leaf_arrivals_1_0.log 2>&1 || { tail -5 $(ECO1_REPORTS)/leaf_arrivals_1_0.log; exit 1; }
	env $(ECO1_LEAF_ENV) REPORT_DB=$(ECO1_FLOW)/final.odb REPORT_SPEF=$(ECO1_FLOW)/final.spef REPORT_LEAVES="$(ECO1_LEAVES)" \
	  REPORT_FILE=$(ECO1_REPORTS)/leaf_arrivals_1_1.txt openroad -threads 4 -no_init -exit eco/eco1_leaf_arrivals.tcl \
	  > $(ECO1_REPORTS)/leaf_arrivals_1_1.log 2>&1 || { tail -5 $(ECO1_REPORTS)/leaf_arrivals_1_1.log; exit 1; }
	@cat $(ECO1_REPORTS)/leaf_arrivals_1_0.txt $(ECO1_REPORTS)/leaf_arrivals_1_1.txt

# 7. Hand-off views of 1.1, as the 1.0 views are made
ECO1_HANDOFF_VARS = FLOW_OUT=$(ECO1_FLOW) FLOW_LIB=$(FLOW_LIB) HANDOFF_OUT=$(ECO1_HANDOFF) \
  HANDOFF_WORK=$(ECO1_HANDOFF)-work HANDOFF_RUN=eco1 \
  HANDOFF_IDLE_POWER_SOURCE=$(abspath $(ECO1_REPORTS))/idle_power.txt \
  HANDOFF_SLICE_SOURCE=$(abspath $(ECO1_REPORTS))/slice_placement.txt \
  HANDOFF_GDS_TABLE=$(ECO1_HANDOFF_COMMITTED)/gds.sha256

# The 1.1 GDS must equal run release-1.1's (handoff-1.1/gds.sha256)
eco1-handoff: eco1-reports
	$(MAKE) --no-print-directory handoff handoff-check handoff-gds-check handoff-check-selftest $(ECO1_HANDOFF_VARS)

# The same views as make handoff-commit: LEF, models, constraints, reports
eco1-handoff-commit: eco1-handoff
	mkdir -p $(ECO1_HANDOFF_COMMITTED)
	cd $(ECO1_HANDOFF) && cp $(HANDOFF_COMMITTED_VIEWS) $(abspath $(ECO1_HANDOFF_COMMITTED))/

# 8. The 1.1 sign-off, after 1.0's database and every 1.1 step above
eco1-signoff: final eco1 eco1-checks eco1-reports eco1-handoff
	signoff run $(ECO1_SIGNOFF_CONFIG)

eco1-signoff-record: final eco1 eco1-checks eco1-reports eco1-handoff
	signoff run $(ECO1_SIGNOFF_CONFIG) --record

# Pictures of the 1.1 layout: the whole block from the final DEF, as the
# 1.0 routed picture, and the area of the ECO's cells from the GDS
eco1-pictures: eco1
	$(call eco1_stage,8_routed_picture,klayout -zz -r $(FLOW_LIB_DIR)/routed_layout_image.py \
	  -rd input=$(ECO1_FLOW)/final.def -rd lefs=$(ROUTED_PICTURE_LEFS) -rd png=$(ECO1_FLOW)/reports/8_final_routed.png)
	$(call eco1_stage,eco1_area_boxes,env ECO1_DB=$(ECO1_FLOW)/final.odb ECO1_AREA=$(ECO1_FLOW)/reports/eco1_area.txt \
	  $(ECO1_OPENROAD) eco/eco1_area_boxes.tcl)
	$(call eco1_stage,eco1_area_picture,klayout -zz -r runs/area_image.py -rd gds=$(ECO1_FLOW)/final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(ECO1_FLOW)/reports/eco1_area.png \
	  -rd window="$$(sed -n 's/^window //p' $(ECO1_FLOW)/reports/eco1_area.txt)" \
	  -rd boxes="$$(sed -n 's/^boxes //p' $(ECO1_FLOW)/reports/eco1_area.txt)")
	@test -s $(ECO1_FLOW)/reports/eco1_area.png
