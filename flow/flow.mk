# Physical flow of ocmulgee_sdfec: RTL to a placed database (see flow/README.rst)

FLOW_OUT ?= build/flow
# Procedures and stage scripts (no block data), and the block's files
FLOW_LIB_DIR := flow/lib
FLOW_BLOCK := flow/block
FLOW_SETUP := $(FLOW_BLOCK)/setup.tcl
# Run-time Liberty copies
FLOW_LIB := $(FLOW_OUT)/lib
FLOW_HOME ?= /opt/orfs/flow
NLRP ?= 3
# Empty: the block set-up's clock period (1,000 ps) and synthesis flavours (LVT RVT)
CLOCK_PERIOD_PS ?=
SYNTH_VT ?=
# The block set-up's default thread count
FLOW_THREADS ?= $(shell sed -n 's/^set flow_threads_default \([0-9]*\).*/\1/p' $(FLOW_SETUP))
RTL_FILE_LIST ?= rtl/sdfec_files.f
FLOW_CONSTRAINTS ?= flow/constraints
# The flow reads the functional constraints with scan_en free
FLOW_SDC ?= $(FLOW_CONSTRAINTS)/ocmulgee_sdfec_flow.sdc
FLOW_SDC_FILES = $(FLOW_SDC) $(FLOW_CONSTRAINTS)/ocmulgee_sdfec_func.sdc
# Shift mode is left out: with test_mode held at 1 the clock gates pass no edge
# in OpenSTA, and the 8,940 registers behind them read as unconstrained
FLOW_CHECK_MODES ?= func

# RTL files named in the list, and headers beside them
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^[-+]/d' $(RTL_FILE_LIST) 2>/dev/null) $(wildcard rtl/*.svh)

# Every stage loads both corners: FLOW_CORNERS is passed empty, so that a
# value in the caller's environment does not reach the stages
FLOW_ENV = FLOW_OUT=$(FLOW_OUT) FLOW_LIB=$(FLOW_LIB) FLOW_LIB_DIR=$(FLOW_LIB_DIR) \
  FLOW_BLOCK=$(FLOW_BLOCK) FLOW_SETUP=$(FLOW_SETUP) FLOW_CORNERS= FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(FLOW_SDC) RTL_FILE_LIST=$(RTL_FILE_LIST) \
  NLRP=$(NLRP) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT='$(SYNTH_VT)' TMPDIR=/tmp
OPENROAD = env $(FLOW_ENV) openroad -threads $(FLOW_THREADS) -no_init -exit
YOSYS = env $(FLOW_ENV) yosys

# Stage runner: log to a file, show its tail on failure
# $(1): stage name, $(2): command
define run_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "flow: $(1)"
	@$(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_OUT)/logs/$(1).log; exit 1; }
endef

# Content digest of a stage's inputs
# The digest file is rewritten only when the digest changes, so a stage reruns
# when the content of an input changes and not when only its date does.
# $(1): input files, $(2): names of variables that the stage reads
define write_digest
	@mkdir -p $(@D)
	@{ $(foreach variable,$(2),echo '$(variable)=$($(variable))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan slices place place-check slice-check heatmaps flow-clean FORCE
FORCE:

synth: $(FLOW_OUT)/1_synth.odb
floorplan: $(FLOW_OUT)/2_floorplan.odb
slices: $(FLOW_OUT)/3_slices.odb
place: $(FLOW_OUT)/4_place.odb

# Liberty copies, made again when the script or the kit's folder changes
$(FLOW_LIB)/unpacked.digest: FORCE
	$(call write_digest,$(FLOW_LIB_DIR)/unpack_liberty.sh,FLOW_HOME)

$(FLOW_LIB)/unpacked: $(FLOW_LIB)/unpacked.digest
	$(FLOW_LIB_DIR)/unpack_liberty.sh $(FLOW_HOME)/platforms/asap7 $(FLOW_LIB)
	touch $@

# Files that every OpenROAD stage reads: the common start, the report
# procedures and the block's set-up
OPENROAD_COMMON = $(FLOW_LIB_DIR)/flow.tcl $(FLOW_LIB_DIR)/reports.tcl $(FLOW_SETUP)
# Stage scripts of the tree and the tree repair, and the files that they
# read besides the flow's: release 1.2 (flow/lp.mk) names its own
FLOW_TREE_SCRIPT ?= $(FLOW_LIB_DIR)/cts.tcl
FLOW_TREE_EXTRA ?=
FLOW_CTS_REPAIR_SCRIPT ?= $(FLOW_LIB_DIR)/cts_repair.tcl
FLOW_CTS_REPAIR_EXTRA ?=
# The block's floorplan, clock and placement settings, read from placement on
BLOCK_FLOORPLAN = $(FLOW_BLOCK)/floorplan.tcl
BLOCK_CLOCK = $(FLOW_BLOCK)/clock.tcl
PLACE_COMMON = $(FLOW_SDC_FILES) $(FLOW_LIB_DIR)/place_settings.tcl $(OPENROAD_COMMON)

# 1. Synthesis
$(FLOW_OUT)/1_synth.digest: FORCE
	$(call write_digest,$(RTL_FILE_LIST) $(RTL_FILES) $(FLOW_LIB_DIR)/synth.tcl \
	  $(FLOW_LIB_DIR)/synth_dead_registers.tcl $(FLOW_LIB_DIR)/synth_database.tcl $(FLOW_LIB_DIR)/dead_cells.tcl \
	  $(OPENROAD_COMMON),NLRP CLOCK_PERIOD_PS SYNTH_VT FLOW_HOME)

$(FLOW_OUT)/1_synth.odb: $(FLOW_OUT)/1_synth.digest $(FLOW_LIB)/unpacked
	$(call run_stage,1_synth_yosys,$(YOSYS) -c $(FLOW_LIB_DIR)/synth.tcl)
	$(call run_stage,1_synth_database,$(OPENROAD) $(FLOW_LIB_DIR)/synth_database.tcl)

# 2. Floorplan
$(FLOW_OUT)/2_floorplan.digest: $(FLOW_OUT)/1_synth.odb FORCE
	$(call write_digest,$(FLOW_OUT)/1_synth.odb $(FLOW_LIB_DIR)/floorplan.tcl \
	  $(FLOW_LIB_DIR)/scan_swap.tcl $(FLOW_LIB_DIR)/macro_place.tcl $(FLOW_LIB_DIR)/pin_place.tcl \
	  $(FLOW_LIB_DIR)/power_grid.tcl $(BLOCK_FLOORPLAN) $(OPENROAD_COMMON),FLOW_HOME)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.digest
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW_LIB_DIR)/floorplan.tcl)

# 3. Slice columns
$(FLOW_OUT)/3_slices.digest: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call write_digest,$(FLOW_OUT)/2_floorplan.odb $(FLOW_LIB_DIR)/slices.tcl $(BLOCK_FLOORPLAN) \
	  $(OPENROAD_COMMON),)

$(FLOW_OUT)/3_slices.odb: $(FLOW_OUT)/3_slices.digest
	$(call run_stage,3_slices,$(OPENROAD) $(FLOW_LIB_DIR)/slices.tcl)

# 4. Placement: global placement, then repair, detailed placement and reports
$(FLOW_OUT)/4_1_global_place.digest: $(FLOW_OUT)/3_slices.odb FORCE
	$(call write_digest,$(FLOW_OUT)/3_slices.odb $(FLOW_LIB_DIR)/global_place.tcl $(PLACE_COMMON),FLOW_THREADS)

$(FLOW_OUT)/4_1_global_place.odb: $(FLOW_OUT)/4_1_global_place.digest
	$(call run_stage,4_1_global_place,$(OPENROAD) $(FLOW_LIB_DIR)/global_place.tcl)

$(FLOW_OUT)/4_place.digest: $(FLOW_OUT)/4_1_global_place.odb FORCE
	$(call write_digest,$(FLOW_OUT)/4_1_global_place.odb $(FLOW_LIB_DIR)/place.tcl \
	  $(FLOW_LIB_DIR)/layout_image.py $(FLOW_LIB_DIR)/slice_report.tcl $(BLOCK_FLOORPLAN) \
	  $(PLACE_COMMON),FLOW_THREADS FLOW_HOME)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_place.digest
	$(call run_stage,4_place,$(OPENROAD) $(FLOW_LIB_DIR)/place.tcl)
	@# Global route's congestion table, from its final report to its wire length
	@sed -n '/GRT-0096/,/GRT-0018/p' $(FLOW_OUT)/logs/4_place.log > $(FLOW_OUT)/reports/4_place_overflow.txt
	$(call run_stage,4_slice_report,$(OPENROAD) $(FLOW_LIB_DIR)/slice_report.tcl)

# 5. Clock tree on the placed database, then scan chains in the order of its
# leaves and the scanned netlist. The tree database keeps its stage number.
$(FLOW_OUT)/6_1_tree.digest: $(FLOW_OUT)/4_place.odb FORCE
	$(call write_digest,$(FLOW_OUT)/4_place.odb $(FLOW_TREE_SCRIPT) $(FLOW_LIB_DIR)/clock_gates.tcl \
	  $(FLOW_LIB_DIR)/macro_clock.tcl $(BLOCK_CLOCK) $(PLACE_COMMON) $(FLOW_TREE_EXTRA),FLOW_THREADS)

$(FLOW_OUT)/6_1_tree.odb: $(FLOW_OUT)/6_1_tree.digest
	$(call run_stage,6_1_tree,$(OPENROAD) $(FLOW_TREE_SCRIPT))

$(FLOW_OUT)/5_scan.digest: $(FLOW_OUT)/6_1_tree.odb FORCE
	$(call write_digest,$(FLOW_OUT)/6_1_tree.odb $(FLOW_LIB_DIR)/scan.tcl $(FLOW_LIB_DIR)/scan_stitch.tcl \
	  $(BLOCK_FLOORPLAN) $(OPENROAD_COMMON),)

$(FLOW_OUT)/5_scan.odb: $(FLOW_OUT)/5_scan.digest
	$(call run_stage,5_scan,$(OPENROAD) $(FLOW_LIB_DIR)/scan.tcl)

# 6. Leaf balancing, port registers, setup and hold repair
$(FLOW_OUT)/6_cts.digest: $(FLOW_OUT)/5_scan.odb FORCE
	$(call write_digest,$(FLOW_OUT)/5_scan.odb $(FLOW_CTS_REPAIR_SCRIPT) $(FLOW_LIB_DIR)/post_cts_timing.tcl \
	  $(FLOW_LIB_DIR)/clock_balance.tcl $(FLOW_LIB_DIR)/port_skew.tcl $(BLOCK_CLOCK) $(PLACE_COMMON) \
	  $(FLOW_CTS_REPAIR_EXTRA),FLOW_THREADS)

$(FLOW_OUT)/6_cts.odb: $(FLOW_OUT)/6_cts.digest
	$(call run_stage,6_2_cts_repair,$(OPENROAD) $(FLOW_CTS_REPAIR_SCRIPT))

# 7. Global route with repair and antennas, then detailed route
POST_CTS_COMMON = $(FLOW_LIB_DIR)/post_cts_timing.tcl $(BLOCK_CLOCK) $(PLACE_COMMON)

$(FLOW_OUT)/7_1_global_route.digest: $(FLOW_OUT)/6_cts.odb FORCE
	$(call write_digest,$(FLOW_OUT)/6_cts.odb $(FLOW_LIB_DIR)/global_route.tcl $(POST_CTS_COMMON),FLOW_THREADS)

$(FLOW_OUT)/7_1_global_route.odb: $(FLOW_OUT)/7_1_global_route.digest
	$(call run_stage,7_1_global_route,$(OPENROAD) $(FLOW_LIB_DIR)/global_route.tcl)

$(FLOW_OUT)/7_route.digest: $(FLOW_OUT)/7_1_global_route.odb FORCE
	$(call write_digest,$(FLOW_OUT)/7_1_global_route.odb $(FLOW_LIB_DIR)/detailed_route.tcl \
	  $(OPENROAD_COMMON),FLOW_THREADS)

$(FLOW_OUT)/7_route.odb: $(FLOW_OUT)/7_route.digest
	$(call run_stage,7_2_detailed_route,$(OPENROAD) $(FLOW_LIB_DIR)/detailed_route.tcl)

# 8. ECO on the routed database: extraction as sign-off extracts, repair of
# the misses left, routing of the touched nets, then the slice report. The
# database is written under eco/ and copied to its place only once the
# slice report has passed, so that a failed run leaves no 7_3_eco.odb.
ECO_FILES = $(FLOW_LIB_DIR)/eco.tcl $(FLOW_LIB_DIR)/eco_procedures.tcl $(FLOW_BLOCK)/eco.tcl

# Extraction, then repair and routing, of one database
# $(1): input database, $(2): ECO folder, $(3): output database, $(4): stage name
define eco_stage
	$(call run_stage,$(4)_extract,env ECO_STEP=extract ECO_IN=$(1) ECO_DIR=$(2) \
	  ECO_SPEF=$(2)/eco_before.spef $(OPENROAD) $(FLOW_LIB_DIR)/eco.tcl)
	$(call run_stage,$(4),env ECO_STEP=repair ECO_IN=$(1) ECO_DIR=$(2) \
	  ECO_SPEF=$(2)/eco_before.spef ECO_OUT=$(3) $(OPENROAD) $(FLOW_LIB_DIR)/eco.tcl)
	@cat $(2)/eco_report.txt
endef

$(FLOW_OUT)/7_3_eco.digest: $(FLOW_OUT)/7_route.odb FORCE
	$(call write_digest,$(FLOW_OUT)/7_route.odb $(ECO_FILES) $(FLOW_LIB_DIR)/slice_report.tcl \
	  $(BLOCK_FLOORPLAN) $(POST_CTS_COMMON),FLOW_THREADS)

$(FLOW_OUT)/7_3_eco.odb: $(FLOW_OUT)/7_3_eco.digest
	$(call eco_stage,$(FLOW_OUT)/7_route.odb,$(FLOW_OUT)/eco,$(FLOW_OUT)/eco/7_3_eco.odb,7_3_eco)
	$(call run_stage,7_3_slice_report,env SLICE_DB=$(FLOW_OUT)/eco/7_3_eco.odb \
	  SLICE_REPORT=$(FLOW_OUT)/reports/7_3_slice_report.txt $(OPENROAD) $(FLOW_LIB_DIR)/slice_report.tcl)
	@tail -1 $(FLOW_OUT)/reports/7_3_slice_report.txt
	cp $(FLOW_OUT)/eco/7_3_eco.odb $@

# 9. Fill, final database, netlist, parasitics, GDS and picture
$(FLOW_OUT)/final.digest: $(FLOW_OUT)/7_3_eco.odb FORCE
	$(call write_digest,$(FLOW_OUT)/7_3_eco.odb $(FLOW_LIB_DIR)/final.tcl $(FLOW_LIB_DIR)/gds.sh $(FLOW_LIB_DIR)/gds_no_timestamps.py $(FLOW_LIB_DIR)/block_value.tcl \
	  $(FLOW_LIB_DIR)/final_picture.sh $(FLOW_LIB_DIR)/routed_image.py $(POST_CTS_COMMON),FLOW_THREADS)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.digest
	$(call run_stage,8_final,$(OPENROAD) $(FLOW_LIB_DIR)/final.tcl)
	$(call run_stage,8_gds,env FLOW_HOME=$(FLOW_HOME) FLOW_LIB=$(FLOW_LIB) FLOW_SETUP=$(FLOW_SETUP) \
	  $(FLOW_LIB_DIR)/gds.sh $(FLOW_OUT))
	$(call run_stage,8_picture,env FLOW_HOME=$(FLOW_HOME) $(FLOW_LIB_DIR)/final_picture.sh $(FLOW_OUT))

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb

.PHONY: tree scan cts route eco final eco-planted
tree: $(FLOW_OUT)/6_1_tree.odb
scan: $(FLOW_OUT)/5_scan.odb
cts: $(FLOW_OUT)/6_cts.odb
global-route: $(FLOW_OUT)/7_1_global_route.odb
route: $(FLOW_OUT)/7_route.odb
eco: $(FLOW_OUT)/7_3_eco.odb
final: $(FLOW_OUT)/final.odb

slice-check: $(FLOW_OUT)/4_place.odb
	$(call run_stage,slice_report,$(OPENROAD) $(FLOW_LIB_DIR)/slice_report.tcl)

# Density and congestion pictures of the placed database, outside the place stage
heatmaps: $(FLOW_OUT)/4_place.odb
	$(call run_stage,4_place_heatmaps,$(OPENROAD) $(FLOW_LIB_DIR)/heatmaps.tcl)
	@tail -n +1 $(FLOW_OUT)/reports/4_place_heatmaps.txt

# CI: everything through global placement, then the checks in each mode
place-check: $(foreach mode,$(FLOW_CHECK_MODES),$(FLOW_OUT)/reports/place_check_$(mode).txt)

$(FLOW_OUT)/reports/place_check_%.txt: $(FLOW_OUT)/4_1_global_place.odb FORCE
	$(call run_stage,place_check_$*,env FLOW_CHECK_SDC=$(FLOW_CONSTRAINTS)/ocmulgee_sdfec_$*.sdc \
	  CHECK_NAME=$* $(OPENROAD) $(FLOW_LIB_DIR)/place_check.tcl)
	@tail -1 $@

flow-clean:
	rm -rf $(FLOW_OUT)

# Supply feed points for sign-off's drop analysis, from the floorplan's M9 straps.
# power-sources writes the committed table; power-sources-check fails when the
# committed table differs from the one that the floorplan gives.
POWER_SOURCES = signoff/ocmulgee_sdfec.power.toml

.PHONY: power-sources power-sources-check power-sources-selftest
power-sources: $(FLOW_OUT)/2_floorplan.odb
	env POWER_SOURCES_OUT=$(POWER_SOURCES) $(OPENROAD) $(FLOW_LIB_DIR)/power_sources.tcl

$(FLOW_OUT)/power_sources.digest: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call write_digest,$(FLOW_OUT)/2_floorplan.odb $(FLOW_LIB_DIR)/power_sources.tcl $(BLOCK_FLOORPLAN) \
	  $(OPENROAD_COMMON),)

$(FLOW_OUT)/power_sources.toml: $(FLOW_OUT)/power_sources.digest
	$(call run_stage,power_sources,env POWER_SOURCES_OUT=$@ $(OPENROAD) $(FLOW_LIB_DIR)/power_sources.tcl)

power-sources-check: $(FLOW_OUT)/power_sources.toml
	@cmp $(POWER_SOURCES) $< || { echo "power sources: $(POWER_SOURCES) is not the floorplan's; run make power-sources"; exit 1; }
	@echo "power sources: $(POWER_SOURCES) matches the floorplan"

# The check fails on a table with one feed point moved
power-sources-selftest: $(FLOW_OUT)/power_sources.toml
	@sed '0,/"M9", [0-9.]*, [0-9.]*/s//"M9", 0.000, 0.000/' $< > $(FLOW_OUT)/power_sources_bad.toml
	@if cmp -s $(FLOW_OUT)/power_sources_bad.toml $<; then echo "power sources selftest: the bad table equals the good one"; exit 1; fi
	@if $(MAKE) --no-print-directory power-sources-check POWER_SOURCES=$(FLOW_OUT)/power_sources_bad.toml >/dev/null 2>&1; then \
	  echo "power sources selftest: the check passed a moved feed point"; exit 1; fi
	@echo "power sources selftest: the check fails on a moved feed point"

# Picture of the routed layout from the final DEF: wires by layer, straps left
# out, macros grey. Outside the final stage, which it does not rerun. The LEF
# files are the block set-up's.
comma := ,
ROUTED_PICTURE_LEFS = $(subst $(eval) ,$(comma),$(shell env FLOW_HOME=$(FLOW_HOME) FLOW_LIB=$(FLOW_LIB) \
  tclsh $(FLOW_LIB_DIR)/block_value.tcl $(FLOW_SETUP) block_lef_files))

.PHONY: routed-picture
routed-picture: $(FLOW_OUT)/final.odb
	$(call run_stage,8_routed_picture,klayout -zz -r $(FLOW_LIB_DIR)/routed_layout_image.py \
	  -rd input=$(FLOW_OUT)/final.def -rd lefs=$(ROUTED_PICTURE_LEFS) -rd png=$(FLOW_OUT)/reports/8_final_routed.png)
	@test -s $(FLOW_OUT)/reports/8_final_routed.png

# ECO demonstration: a copy of the routed database with planted setup and
# hold misses (flow/lib/plant_miss.tcl), the ECO stage on it and the slice
# report on the result, all in ECO_PLANT_OUT; FLOW_OUT is only read.
ECO_PLANT_OUT ?= build/eco-planted
eco-planted: $(FLOW_OUT)/7_route.odb
	rm -rf $(ECO_PLANT_OUT)
	mkdir -p $(ECO_PLANT_OUT)/reports
	cp $(FLOW_OUT)/7_route.odb $(FLOW_OUT)/3_slices_plan.txt $(ECO_PLANT_OUT)/
	$(call run_stage,plant_extract,env ECO_STEP=extract ECO_IN=$(ECO_PLANT_OUT)/7_route.odb \
	  ECO_DIR=$(ECO_PLANT_OUT)/plant ECO_SPEF=$(ECO_PLANT_OUT)/plant/routed.spef $(OPENROAD) $(FLOW_LIB_DIR)/eco.tcl)
	$(call run_stage,plant,env PLANT_IN=$(ECO_PLANT_OUT)/7_route.odb PLANT_SPEF=$(ECO_PLANT_OUT)/plant/routed.spef \
	  PLANT_OUT=$(ECO_PLANT_OUT)/7_route_planted.odb PLANT_REPORT=$(ECO_PLANT_OUT)/reports/plant.txt \
	  $(OPENROAD) $(FLOW_LIB_DIR)/plant_miss.tcl)
	@cat $(ECO_PLANT_OUT)/reports/plant.txt
	$(call eco_stage,$(ECO_PLANT_OUT)/7_route_planted.odb,$(ECO_PLANT_OUT)/eco,$(ECO_PLANT_OUT)/7_3_eco.odb,planted_eco)
	$(call run_stage,planted_slice_report,env SLICE_DB=$(ECO_PLANT_OUT)/7_3_eco.odb \
	  SLICE_REPORT=$(ECO_PLANT_OUT)/reports/slice_report.txt $(OPENROAD) $(FLOW_LIB_DIR)/slice_report.tcl)
	@cat $(ECO_PLANT_OUT)/reports/slice_report.txt
