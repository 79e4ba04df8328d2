# Own layout reports: utilization, clock skew, SLVT share, slice placement,
# cell count.
# They read the flow's databases as they stand and build none of them, so run
# them after the flow. Each stops with a non-zero exit and a FAIL line.

REPORTS_OUT ?= $(FLOW_OUT)/reports/own
REPORTS_SCRIPTS := flow/reports
REPORTS_START_DB ?= $(FLOW_OUT)/2_floorplan.odb
REPORTS_FINAL_DB ?= $(FLOW_OUT)/final.odb
REPORTS_TREE_DB ?= $(REPORTS_FINAL_DB)
# The routed database is timed with its extracted parasitics, an earlier one
# with placement estimates
REPORTS_SPEF ?= $(if $(filter $(FLOW_OUT)/final.odb,$(REPORTS_TREE_DB)),$(FLOW_OUT)/final.spef)
REPORTS_SLVT_DB ?= $(REPORTS_FINAL_DB)
# The cell count classifies cells by function, so it runs on any release's
# database: make report-cell-count REPORTS_COUNT_DB=... REPORTS_OUT=...
REPORTS_COUNT_DB ?= $(REPORTS_FINAL_DB)
REPORTS_SLICE_DB ?= $(REPORTS_FINAL_DB)
REPORTS_SLICE_PLAN ?= $(FLOW_OUT)/3_slices_plan.txt
REPORTS_MODES := func shift
REPORTS_CORNERS := slow fast
REPORTS_SELFTEST = $(REPORTS_OUT)/selftest

REPORTS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_LIB=$(FLOW_LIB) FLOW_SETUP=$(FLOW_SETUP) \
  FLOW_CONSTRAINTS=$(FLOW_CONSTRAINTS)
REPORTS_OPENROAD = env $(REPORTS_ENV) openroad -threads 4 -no_init -exit
REPORTS_PYTHON ?= python3

# Report runner: log to a file, show the report, or the log's tail on failure
# $(1): report name, $(2): command
define run_report
	@mkdir -p $(REPORTS_OUT)
	@rm -f $(REPORTS_OUT)/$(1).txt
	@echo "report: $(1)"
	@$(2) > $(REPORTS_OUT)/$(1).log 2>&1 || { tail -20 $(REPORTS_OUT)/$(1).log; exit 1; }
	@cat $(REPORTS_OUT)/$(1).txt
endef

.PHONY: reports report-utilization report-clock-skew report-slvt-share report-slice-placement report-cell-count reports-selftest

# One report at a time, each OpenROAD session on 4 threads
.NOTPARALLEL: reports reports-selftest
reports: report-utilization report-clock-skew report-slvt-share report-slice-placement report-cell-count

report-cell-count:
	$(call run_report,cell_count,env REPORT_DB=$(REPORTS_COUNT_DB) REPORT_FILE=$(REPORTS_OUT)/cell_count.txt \
	  $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/cell_count.tcl)

report-utilization:
	$(call run_report,utilization,env REPORT_START_DB=$(REPORTS_START_DB) REPORT_FINAL_DB=$(REPORTS_FINAL_DB) \
	  REPORT_FILE=$(REPORTS_OUT)/utilization.txt $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/utilization.tcl)

report-slvt-share:
	$(call run_report,slvt_share,env REPORT_DB=$(REPORTS_SLVT_DB) REPORT_FILE=$(REPORTS_OUT)/slvt_share.txt \
	  $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/slvt_share.tcl)

report-slice-placement:
	$(call run_report,slice_placement,env REPORT_DB=$(REPORTS_SLICE_DB) REPORT_PLAN=$(REPORTS_SLICE_PLAN) \
	  REPORT_FILE=$(REPORTS_OUT)/slice_placement.txt $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/slice_placement.tcl)

# Clock skew: one OpenROAD session for each mode and corner, then one table
CLOCK_SKEW_SESSIONS = $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS),$(mode):$(corner)))

report-clock-skew:
	@mkdir -p $(REPORTS_OUT)
	@rm -f $(REPORTS_OUT)/clock_skew*.txt
	@for session in $(CLOCK_SKEW_SESSIONS); do \
	  mode=$${session%:*}; \
	  corner=$${session#*:}; \
	  name=clock_skew_$${mode}_$${corner}; \
	  echo "report: clock_skew, $$mode at $$corner"; \
	  env REPORT_DB=$(REPORTS_TREE_DB) REPORT_SPEF=$(REPORTS_SPEF) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_FILE=$(REPORTS_OUT)/$$name.txt $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/clock_skew.tcl \
	    > $(REPORTS_OUT)/$$name.log 2>&1 || { tail -20 $(REPORTS_OUT)/$$name.log; exit 1; }; \
	done
	$(call run_report,clock_skew,$(REPORTS_PYTHON) $(REPORTS_SCRIPTS)/clock_skew_table.py $(REPORTS_OUT)/clock_skew.txt \
	  $(foreach session,$(CLOCK_SKEW_SESSIONS),$(session):$(REPORTS_OUT)/clock_skew_$(subst :,_,$(session)).txt))

# Self-test: each report gets a bad input and must fail for its reason
# $(1): case name, $(2): command, $(3): text that the failure must print
define expect_failure
	@mkdir -p $(REPORTS_SELFTEST)
	@if $(2) > $(REPORTS_SELFTEST)/$(1).log 2>&1; then \
	  echo "reports-selftest: $(1) passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(REPORTS_SELFTEST)/$(1).log || { \
	  echo "reports-selftest: $(1) failed, but not with '$(3)'"; tail -5 $(REPORTS_SELFTEST)/$(1).log; exit 1; }
	@echo "reports-selftest: $(1) fails as it must: $$(grep -m1 ': FAIL' $(REPORTS_SELFTEST)/$(1).log)"
endef

reports-selftest:
	$(call expect_failure,utilization_missing_database,env REPORT_START_DB=$(REPORTS_START_DB) \
	  REPORT_FINAL_DB=$(REPORTS_SELFTEST)/absent.odb REPORT_FILE=$(REPORTS_SELFTEST)/utilization.txt \
	  $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/utilization.tcl,absent.odb does not exist)
	$(call expect_failure,clock_skew_no_tree,env REPORT_DB=$(FLOW_OUT)/4_place.odb REPORT_MODE=func REPORT_CORNER=slow \
	  REPORT_FILE=$(REPORTS_SELFTEST)/clock_skew.txt $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/clock_skew.tcl,no clock tree)
	@printf 'clock_skew mode func corner slow\ndatabase x.odb\n' > $(REPORTS_SELFTEST)/clock_skew_truncated.txt
	$(call expect_failure,clock_skew_truncated_session,$(REPORTS_PYTHON) $(REPORTS_SCRIPTS)/clock_skew_table.py \
	  $(REPORTS_SELFTEST)/clock_skew_table.txt func:slow:$(REPORTS_SELFTEST)/clock_skew_truncated.txt,has no sdc line)
	@env REPORT_DB=$(FLOW_OUT)/4_place.odb REPORT_OUTPUT_DB=$(REPORTS_SELFTEST)/slvt_over.odb \
	  $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/selftest_slvt_database.tcl > $(REPORTS_SELFTEST)/slvt_over.log 2>&1 \
	  || { tail -5 $(REPORTS_SELFTEST)/slvt_over.log; exit 1; }
	$(call expect_failure,slvt_share_over_limit,env REPORT_DB=$(REPORTS_SELFTEST)/slvt_over.odb \
	  REPORT_FILE=$(REPORTS_SELFTEST)/slvt_share.txt $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/slvt_share.tcl,slvt_share: FAIL)
	@head -n 400 $(REPORTS_SLICE_PLAN) > $(REPORTS_SELFTEST)/slices_plan_truncated.txt
	$(call expect_failure,slice_placement_truncated_plan,env REPORT_DB=$(FLOW_OUT)/4_place.odb \
	  REPORT_PLAN=$(REPORTS_SELFTEST)/slices_plan_truncated.txt REPORT_FILE=$(REPORTS_SELFTEST)/slice_placement.txt \
	  $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/slice_placement.tcl,holds 399 registers)
	@awk 'NR == 2 { $$2 = sprintf("%.3f", $$2 + 1.0) } { print }' $(REPORTS_SLICE_PLAN) \
	  > $(REPORTS_SELFTEST)/slices_plan_moved.txt
	$(call expect_failure,slice_placement_moved_site,env REPORT_DB=$(FLOW_OUT)/4_place.odb \
	  REPORT_PLAN=$(REPORTS_SELFTEST)/slices_plan_moved.txt REPORT_FILE=$(REPORTS_SELFTEST)/slice_placement.txt \
	  $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/slice_placement.tcl,registers missing or beyond the limits: 1)
	@env REPORT_DB=$(FLOW_OUT)/4_place.odb REPORT_OUTPUT_DB=$(REPORTS_SELFTEST)/no_liberty_cell.odb \
	  $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/selftest_no_liberty_cell.tcl > $(REPORTS_SELFTEST)/no_liberty_cell.log 2>&1 \
	  || { tail -5 $(REPORTS_SELFTEST)/no_liberty_cell.log; exit 1; }
	$(call expect_failure,cell_count_no_liberty_cell,env REPORT_DB=$(REPORTS_SELFTEST)/no_liberty_cell.odb \
	  REPORT_FILE=$(REPORTS_SELFTEST)/cell_count.txt $(REPORTS_OPENROAD) $(REPORTS_SCRIPTS)/cell_count.tcl,master has no Liberty cell: 1)
	@rm -f $(REPORTS_SELFTEST)/slvt_over.odb $(REPORTS_SELFTEST)/no_liberty_cell.odb
	@echo "reports-selftest: PASS, every report failed on its bad input"
