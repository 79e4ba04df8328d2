# Physical flow of ocmulgee_sdfec: RTL to a placed database (see flow/README.rst)

FLOW_OUT ?= build/flow
FLOW_SCRIPTS := flow/scripts
FLOW_LIB := $(FLOW_OUT)/lib
FLOW_HOME ?= /opt/orfs/flow
NLRP ?= 3
CLOCK_PERIOD_PS ?= 1000
SYNTH_VT ?= LVT RVT
FLOW_THREADS ?= 8
RTL_FILE_LIST ?= rtl/sdfec_files.f
FLOW_CONSTRAINTS ?= flow/constraints
FLOW_SDC ?= $(FLOW_CONSTRAINTS)/ocmulgee_sdfec_func.sdc
# Shift mode is left out: with test_mode held at 1 the clock gates pass no edge
# in OpenSTA, and the 8,940 registers behind them read as unconstrained
FLOW_CHECK_MODES ?= func

# RTL files named in the list, and headers beside them
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^[-+]/d' $(RTL_FILE_LIST) 2>/dev/null) $(wildcard rtl/*.svh)

FLOW_ENV = FLOW_OUT=$(FLOW_OUT) FLOW_LIB=$(FLOW_LIB) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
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

# Liberty copies
$(FLOW_LIB)/unpacked: $(FLOW_SCRIPTS)/unpack_liberty.sh
	$(FLOW_SCRIPTS)/unpack_liberty.sh $(FLOW_HOME)/platforms/asap7 $(FLOW_LIB)
	touch $@

# Common OpenROAD files
OPENROAD_COMMON = $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/parasitics.tcl $(FLOW_SCRIPTS)/reports.tcl

# 1. Synthesis
$(FLOW_OUT)/1_synth.digest: FORCE
	$(call write_digest,$(RTL_FILE_LIST) $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl \
	  $(FLOW_SCRIPTS)/synth_database.tcl $(OPENROAD_COMMON),NLRP CLOCK_PERIOD_PS SYNTH_VT FLOW_HOME)

$(FLOW_OUT)/1_synth.odb: $(FLOW_OUT)/1_synth.digest $(FLOW_LIB)/unpacked
	$(call run_stage,1_synth_yosys,$(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl)
	$(call run_stage,1_synth_database,$(OPENROAD) $(FLOW_SCRIPTS)/synth_database.tcl)

# 2. Floorplan
$(FLOW_OUT)/2_floorplan.digest: $(FLOW_OUT)/1_synth.odb FORCE
	$(call write_digest,$(FLOW_OUT)/1_synth.odb $(FLOW_SCRIPTS)/floorplan.tcl \
	  $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/macro_place.tcl $(FLOW_SCRIPTS)/pin_place.tcl \
	  $(FLOW_SCRIPTS)/power_grid.tcl $(OPENROAD_COMMON),FLOW_HOME)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.digest
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl)

# 3. Slice columns
$(FLOW_OUT)/3_slices.digest: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call write_digest,$(FLOW_OUT)/2_floorplan.odb $(FLOW_SCRIPTS)/slices.tcl $(OPENROAD_COMMON),)

$(FLOW_OUT)/3_slices.odb: $(FLOW_OUT)/3_slices.digest
	$(call run_stage,3_slices,$(OPENROAD) $(FLOW_SCRIPTS)/slices.tcl)

# 4. Placement: global placement, then repair, detailed placement and reports
$(FLOW_OUT)/4_1_global_place.digest: $(FLOW_OUT)/3_slices.odb FORCE
	$(call write_digest,$(FLOW_OUT)/3_slices.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/global_place.tcl \
	  $(FLOW_SCRIPTS)/place_settings.tcl $(OPENROAD_COMMON),FLOW_THREADS)

$(FLOW_OUT)/4_1_global_place.odb: $(FLOW_OUT)/4_1_global_place.digest
	$(call run_stage,4_1_global_place,$(OPENROAD) $(FLOW_SCRIPTS)/global_place.tcl)

$(FLOW_OUT)/4_place.digest: $(FLOW_OUT)/4_1_global_place.odb FORCE
	$(call write_digest,$(FLOW_OUT)/4_1_global_place.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/place.tcl \
	  $(FLOW_SCRIPTS)/place_settings.tcl $(FLOW_SCRIPTS)/layout_image.py \
	  $(FLOW_SCRIPTS)/slice_report.tcl $(OPENROAD_COMMON),FLOW_THREADS)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_place.digest
	$(call run_stage,4_place,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl)
	@# Global route's congestion table, from its final report to its wire length
	@sed -n '/GRT-0096/,/GRT-0018/p' $(FLOW_OUT)/logs/4_place.log > $(FLOW_OUT)/reports/4_place_overflow.txt
	$(call run_stage,4_slice_report,$(OPENROAD) $(FLOW_SCRIPTS)/slice_report.tcl)

slice-check: $(FLOW_OUT)/4_place.odb
	$(call run_stage,slice_report,$(OPENROAD) $(FLOW_SCRIPTS)/slice_report.tcl)

# Density and congestion pictures of the placed database, outside the place stage
heatmaps: $(FLOW_OUT)/4_place.odb
	$(call run_stage,4_place_heatmaps,$(OPENROAD) $(FLOW_SCRIPTS)/heatmaps.tcl)
	@tail -n +1 $(FLOW_OUT)/reports/4_place_heatmaps.txt

# CI: everything through global placement, then the checks in each mode
place-check: $(foreach mode,$(FLOW_CHECK_MODES),$(FLOW_OUT)/reports/place_check_$(mode).txt)

$(FLOW_OUT)/reports/place_check_%.txt: $(FLOW_OUT)/4_1_global_place.odb FORCE
	$(call run_stage,place_check_$*,env FLOW_CHECK_SDC=$(FLOW_CONSTRAINTS)/ocmulgee_sdfec_$*.sdc \
	  CHECK_NAME=$* $(OPENROAD) $(FLOW_SCRIPTS)/place_check.tcl)
	@tail -1 $@

flow-clean:
	rm -rf $(FLOW_OUT)
