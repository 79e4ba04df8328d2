# Idle power report: activity of three workloads from a simulation of the database's
# netlist, power of each at the typical corner, and the idle ratio against its limit.

FLOW_OUT ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_LIB ?= $(FLOW_OUT)/lib
FLOW_SETUP ?= flow/block/setup.tcl
NLRP ?= 3
PYTHON ?= python3

POWER_ODB ?= $(FLOW_OUT)/final.odb
# Empty: parasitics estimated from placement, for a database before routing
POWER_SPEF ?= $(FLOW_OUT)/final.spef
POWER_SDC ?= flow/constraints/ocmulgee_sdfec_func.sdc
POWER_PERIOD_NS ?= 1.0
POWER_OUT ?= $(FLOW_OUT)/power
POWER_REPORT ?= $(FLOW_OUT)/reports/own/idle_power.txt
POWER_SELFTEST_OUT ?= $(POWER_OUT)/selftest

# Bounds in mW on full-load standard-cell power and on idle power's clock
# column. Empty: no bound
POWER_FULL_MAX_MW ?=
POWER_IDLE_CLOCK_MAX_MW ?=
POWER_BOUNDS = $(if $(POWER_FULL_MAX_MW),--full-max-mw $(POWER_FULL_MAX_MW)) \
  $(if $(POWER_IDLE_CLOCK_MAX_MW),--idle-clock-max-mw $(POWER_IDLE_CLOCK_MAX_MW))

POWER_WORKLOADS := full idle parked
POWER_BENCH := $(POWER_OUT)/obj/sdfec_power_tb
POWER_BENCH_FILES := tb/sdfec_bench_pkg.sv tb/sdfec_ring_host.sv tb/sdfec_output_checker.sv \
  tb/sdfec_stim_driver.sv tb/power/sdfec_power_tb.sv
POWER_MACRO_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv
POWER_MODEL_FILES := $(wildcard model/sdfec/*.py) model/gen_vectors.py
POWER_RESULTS := $(foreach workload,$(POWER_WORKLOADS),$(POWER_OUT)/$(workload).power)

# Every step reads one copy of the database and its parasitics, so that a flow
# run that rewrites them meanwhile cannot mix two layouts in one report
POWER_DATABASE := $(POWER_OUT)/database.odb
POWER_PARASITICS := $(if $(POWER_SPEF),$(POWER_OUT)/database.spef)

POWER_ENV = FLOW_LIB=$(FLOW_LIB) FLOW_HOME=$(FLOW_HOME) FLOW_SETUP=$(FLOW_SETUP) \
  POWER_ODB=$(POWER_DATABASE) POWER_SPEF=$(POWER_PARASITICS) POWER_SDC=$(POWER_SDC) \
  POWER_SCOPE=sdfec_power_tb/dut
POWER_OPENROAD = openroad -threads 1 -no_init -exit

# Step runner: log to a file, show its tail on failure
# $(1): log file, $(2): command
define power_step
	@mkdir -p $(POWER_OUT)
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "idle-power: failed, see $(1)"; exit 1; }
endef

.PHONY: idle-power idle-power-selftest power-force
power-force:

# A step reruns when the content of one of its inputs changes, not its date:
# each has a digest of its inputs (write_digest of flow/flow.mk); .PRECIOUS names
# the patterns of the rules that write them, which make would otherwise delete
POWER_DIGESTS := $(POWER_OUT)/digests
.PRECIOUS: $(POWER_DIGESTS)/%.vcd.digest $(POWER_DIGESTS)/%.power.digest

idle-power: $(POWER_RESULTS) $(POWER_OUT)/database.txt
	@mkdir -p $(dir $(POWER_REPORT))
	$(PYTHON) flow/power/power_summary.py --period-ns $(POWER_PERIOD_NS) $(strip $(POWER_BOUNDS)) \
	  --report $(POWER_REPORT) $(POWER_OUT)

# Copies of the database and the parasitics, with their sources
$(POWER_DATABASE): $(POWER_ODB)
	@mkdir -p $(@D)
	cp $< $@.new
	@mv $@.new $@

$(POWER_OUT)/database.spef: $(POWER_SPEF)
	@mkdir -p $(@D)
	cp $< $@.new
	@mv $@.new $@

# A source under the project root (the folder make runs in) is named from the
# root in any form that its variable has, so that a report names no folder of
# the machine that built it. A source outside the root keeps its absolute path.
power_source_name = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))

# Written on every run, since the name given can change while the copy stays
$(POWER_OUT)/database.txt: $(POWER_DATABASE) $(POWER_PARASITICS) power-force
	@echo "odb $(call power_source_name,$(POWER_ODB)) sha256 $$(sha256sum < $(POWER_DATABASE) | cut -c 1-16)" > $@.new
	@echo "spef $(if $(POWER_SPEF),$(call power_source_name,$(POWER_SPEF)) sha256 $$(sha256sum < $(POWER_PARASITICS) | cut -c 1-16),none)" >> $@.new
	@mv $@.new $@

# Netlist and cell models for the simulation
$(POWER_DIGESTS)/netlist.digest: $(POWER_DATABASE) FORCE
	$(call write_digest,$(POWER_DATABASE) flow/power/write_netlist.tcl,)

$(POWER_OUT)/netlist.v: $(POWER_DIGESTS)/netlist.digest
	$(call power_step,$(POWER_OUT)/netlist.log,env POWER_ODB=$(POWER_DATABASE) POWER_NETLIST=$@ \
	  $(POWER_OPENROAD) flow/power/write_netlist.tcl)

$(POWER_DIGESTS)/cells.digest: FORCE
	$(call write_digest,flow/power/cell_models.sh,FLOW_LIB FLOW_HOME)

$(POWER_OUT)/cells.v: $(POWER_DIGESTS)/cells.digest
	$(call power_step,$(POWER_OUT)/cells.log,flow/power/cell_models.sh $(FLOW_LIB) $@)

# Stimulus and the model's output words; NLRP must be the netlist's
$(POWER_OUT)/stim/nlrp.txt: power-force
	@mkdir -p $(@D)
	@echo $(NLRP) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIGESTS)/stim.digest: $(POWER_OUT)/stim/nlrp.txt FORCE
	$(call write_digest,$(POWER_OUT)/stim/nlrp.txt flow/power/power_stimulus.py $(POWER_MODEL_FILES),)

$(POWER_OUT)/stim/windows.txt: $(POWER_DIGESTS)/stim.digest
	$(call power_step,$(POWER_OUT)/stim.log,$(PYTHON) flow/power/power_stimulus.py --nlrp $(NLRP) $(@D))

# Activity bench on the netlist
$(POWER_DIGESTS)/bench.digest: $(POWER_OUT)/netlist.v $(POWER_OUT)/cells.v FORCE
	$(call write_digest,$(POWER_OUT)/netlist.v $(POWER_OUT)/cells.v $(POWER_BENCH_FILES) $(POWER_MACRO_MODELS),)

$(POWER_BENCH): $(POWER_DIGESTS)/bench.digest
	$(call power_step,$(POWER_OUT)/bench_build.log,verilator --binary --timing --trace -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module sdfec_power_tb \
	  --Mdir $(POWER_OUT)/obj -o sdfec_power_tb $(POWER_OUT)/netlist.v $(POWER_MACRO_MODELS) \
	  -v $(POWER_OUT)/cells.v $(POWER_BENCH_FILES))

# The bench is named by its inputs' digest, since a build's bytes need not repeat
$(POWER_DIGESTS)/%.vcd.digest: $(POWER_BENCH) $(POWER_OUT)/stim/windows.txt FORCE
	$(call write_digest,$(POWER_DIGESTS)/bench.digest $(POWER_OUT)/stim/windows.txt $(POWER_OUT)/stim/$*.stim \
	  $(POWER_OUT)/stim/$*.expect flow/power/simulate.sh,POWER_PERIOD_NS)

$(POWER_OUT)/%.vcd: $(POWER_DIGESTS)/%.vcd.digest
	flow/power/simulate.sh $(POWER_BENCH) $(POWER_OUT)/stim $* $(POWER_PERIOD_NS) $(POWER_OUT)

# Power of each workload
$(POWER_DIGESTS)/%.power.digest: $(POWER_OUT)/%.vcd $(POWER_DATABASE) $(POWER_PARASITICS) FORCE
	$(call write_digest,$(POWER_OUT)/$*.vcd flow/power/power.tcl $(POWER_DATABASE) $(POWER_PARASITICS) $(POWER_SDC) \
	  /opt/signoff/sdc.tcl $(FLOW_SETUP),FLOW_LIB FLOW_HOME)

$(POWER_OUT)/%.power: $(POWER_DIGESTS)/%.power.digest
	$(call power_step,$(POWER_OUT)/$*.power.log,env $(POWER_ENV) POWER_VCD=$(POWER_OUT)/$*.vcd POWER_WORKLOAD=$* \
	  POWER_RESULT=$@.new $(POWER_OPENROAD) flow/power/power.tcl)
	@mv $@.new $@
	@echo "idle-power: $* in $@"

.PRECIOUS: $(POWER_OUT)/%.vcd

# The report must fail on an empty activity file and on a result line it cannot read
idle-power-selftest: $(POWER_RESULTS)
	env $(POWER_ENV) POWER_OUT=$(POWER_OUT) POWER_SELFTEST_OUT=$(POWER_SELFTEST_OUT) \
	  POWER_PERIOD_NS=$(POWER_PERIOD_NS) PYTHON=$(PYTHON) flow/power/selftest.sh
