# The project's own checks, beside signoff, on the built databases of both levels:
# routed (6_final) unless OWN_STAGE names another, such as 3_place.
OWN_STAGE ?= 6_final
BANK_STAGE ?= $(OWN_STAGE)
TOP_STAGE ?= $(OWN_STAGE)
OWN_LOGS = build/own_checks
SCAN_WORK = build/scan_shift
FLAT_RUNS = flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

OWN_CHECKS = scan-shift-bank scan-shift-top $(FLAT_RUNS) partition-budgets slvt-check-bank slvt-check-top sensor-ir \
  droop-latency sensor-timing-slow sensor-timing-fast routed-check-bank routed-check-top

.PHONY: own-checks own-checks-cases scan-shift scan-shift-bank scan-shift-top scan-netlist-bank
.PHONY: scan-netlist-top flat-timing $(FLAT_RUNS) slvt-check slvt-check-bank slvt-check-top sensor-ir
.PHONY: droop-latency sensor-timing sensor-timing-slow sensor-timing-fast routed-check-bank routed-check-top
.PHONY: partition-budgets

# every check in turn, each with its log; fails when one fails
own-checks:
	@mkdir -p $(OWN_LOGS)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    echo "PASS $$check"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$check (log: $(OWN_LOGS)/$$check.log)"; \
	  fi; \
	  grep -hE "^(scan_shift.sh|flat_timing|partition_budgets|slvt_check|sensor_ir|droop_latency|sensor_timing|floorplan_check):" $(OWN_LOGS)/$$check.log | tail -4; \
	done; \
	echo "$$failed of $(words $(OWN_CHECKS)) own checks failed"; \
	[ $$failed = 0 ]

# bad inputs: each must make its check fail
own-checks-cases:
	tests/cases/own_checks.sh

# scan shift simulation of every chain, on netlists written from the stitched databases
scan-netlist-bank:
	$(call orfs_run,l1c_bank,scripts/write_netlist.tcl,NETLIST_ODB=$(BANK_STAGE).odb NETLIST_FILE=$(CURDIR)/$(SCAN_WORK)/l1c_bank_$(BANK_STAGE).v)

scan-netlist-top:
	$(call orfs_run,hyvinkaa_l1c,scripts/write_netlist.tcl,NETLIST_ODB=$(TOP_STAGE).odb NETLIST_FILE=$(CURDIR)/$(SCAN_WORK)/hyvinkaa_l1c_$(TOP_STAGE).v)

scan-shift-bank: scan-netlist-bank
	scripts/scan_shift.sh bank $(SCAN_WORK)/l1c_bank_$(BANK_STAGE).v $(BANK_REPORTS)/scan_chains.txt

scan-shift-top: scan-netlist-bank scan-netlist-top
	scripts/scan_shift.sh top $(SCAN_WORK)/hyvinkaa_l1c_$(TOP_STAGE).v $(TOP_REPORTS)/scan_chains.txt \
	  $(SCAN_WORK)/l1c_bank_$(BANK_STAGE).v $(BANK_REPORTS)/scan_chains.txt

scan-shift: scan-shift-bank scan-shift-top

# Flat timing of both levels in OpenSTA, one run for each mode and corner. It runs in
# the bank's flow environment for the cell and SRAM libraries.
FLAT_TOP_NETLIST ?= $(CURDIR)/$(TOP_RESULTS)/$(TOP_STAGE).v
FLAT_BANK_NETLIST ?= $(CURDIR)/$(BANK_RESULTS)/$(BANK_STAGE).v
FLAT_TOP_SPEF ?= $(CURDIR)/$(TOP_RESULTS)/$(TOP_STAGE).spef
FLAT_BANK_SPEF ?= $(CURDIR)/$(BANK_RESULTS)/$(BANK_STAGE).spef
FLAT_CLOCKS ?= propagated

$(FLAT_RUNS): flat-timing-%:
	$(call orfs,l1c_bank,run RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_timing_$* \
	  OPENROAD_CMD='sta -no_init -exit -threads $(ORFS_CORES)' \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS))

flat-timing: $(FLAT_RUNS)

# Partition budgets at the slow corner: the bank side on the bank alone, then the top
# side on the top with the bank views, whose session prints the table of both. The bank's
# session may fail and the top's still runs, since it judges the bank's rows as well.
# BUDGET_BANK_SPEF or BUDGET_TOP_SPEF=placement estimates the parasitics of a level that
# has a clock tree but no extraction yet.
BUDGET_WORK = build/partition_budgets
BUDGET_BANK_SPEF ?= $(BANK_STAGE).spef
BUDGET_TOP_SPEF ?= $(TOP_STAGE).spef

partition-budgets:
	@mkdir -p $(BUDGET_WORK)
	rm -f $(BUDGET_WORK)/bank.rows $(BUDGET_WORK)/top.rows
	-$(call orfs_run,l1c_bank,scripts/partition_budgets.tcl,BUDGET_SIDE=bank BUDGET_ODB=$(BANK_STAGE).odb \
	  BUDGET_SPEF=$(BUDGET_BANK_SPEF) BUDGET_ROWS=$(abspath $(BUDGET_WORK))/bank.rows)
	$(call orfs_run,hyvinkaa_l1c,scripts/partition_budgets.tcl,BUDGET_SIDE=top BUDGET_ODB=$(TOP_STAGE).odb \
	  BUDGET_SPEF=$(BUDGET_TOP_SPEF) BUDGET_ROWS=$(abspath $(BUDGET_WORK))/top.rows \
	  BUDGET_BANK_ROWS=$(abspath $(BUDGET_WORK))/bank.rows)

# SLVT share of each level
slvt-check-bank:
	$(call orfs_run,l1c_bank,scripts/slvt_check.tcl,SLVT_ODB=$(BANK_STAGE).odb)

slvt-check-top:
	$(call orfs_run,hyvinkaa_l1c,scripts/slvt_check.tcl,SLVT_ODB=$(TOP_STAGE).odb)

slvt-check: slvt-check-bank slvt-check-top

# IR drop at the sensor's supply pins, from the top's voltage maps of signoff's ir check,
# whose supply is the nominal voltage of the typical corner
SENSOR_IR_MAPS ?= build/signoff/hyvinkaa_l1c/ir
SENSOR_IR_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

sensor-ir:
	tclsh scripts/sensor_ir.tcl $(SENSOR_IR_MAPS) $(SENSOR_IR_LIBERTY)

# Droop alert latency and sensor interface slack, on the top alone with the bank views.
# TIMING_SPEF=placement estimates the parasitics of a placed top.
TIMING_SPEF ?= $(TOP_STAGE).spef
top_timing = $(call orfs_run,hyvinkaa_l1c,scripts/$(1).tcl,TIMING_ODB=$(TOP_STAGE).odb TIMING_SPEF=$(TIMING_SPEF) \
  TIMING_CORNER=$(2) TIMING_SDC=$(CURDIR)/constraints/hyvinkaa_l1c.func.sdc)

droop-latency:
	$(call top_timing,droop_latency,slow)

sensor-timing-slow:
	$(call top_timing,sensor_timing,slow)

sensor-timing-fast:
	$(call top_timing,sensor_timing,fast)

sensor-timing: sensor-timing-slow sensor-timing-fast

# routed utilization of the bank and plain channels of the top, by the floorplan check
routed-check-bank:
	$(MAKE) --no-print-directory bank-check CHECK_ODB=$(BANK_STAGE).odb

routed-check-top:
	$(MAKE) --no-print-directory top-check CHECK_ODB=$(TOP_STAGE).odb

# a bad database for a case: tests/cases/CASE_SCRIPT on CASE_SOURCE, written as CASE_BAD
.PHONY: own-case-odb
own-case-odb:
	$(call orfs_run,$(CASE_LEVEL),tests/cases/$(CASE_SCRIPT),SOURCE_ODB=$(CASE_SOURCE) BAD_ODB=$(CASE_BAD) $(CASE_ARGS))

# synthesized cells by unit at both levels, from the hierarchical netlists of the flow's
# synthesis; the table is copied into the specification (Organization, Synthesized cells)
CELL_TABLE ?= build/cell_table.rst

.PHONY: cell-table
cell-table:
	$(PYTHON_EXE) scripts/cell_table.py --out $(CELL_TABLE) \
	  l1c_bank=$(BANK_RESULTS)/1_2_yosys.v hyvinkaa_l1c=$(TOP_RESULTS)/1_2_yosys.v
