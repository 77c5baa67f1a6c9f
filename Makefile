SHELL = /bin/bash
.DEFAULT_GOAL = help

# A build folder kept from an earlier checkout: tracked files take their commit times,
# so that a stage runs again only where its inputs have changed since.
ifeq ($(MAKELEVEL),0)
ifneq ($(wildcard build/l1c_bank/results build/hyvinkaa_l1c/results),)
RESTORE_TIMES := $(shell scripts/restore_times.sh)
endif
endif

include mk/flow.mk
include mk/eco.mk
-include flow/hyvinkaa_l1c/top.mk
include mk/handoff.mk

SIGNOFF = signoff run
BANK_RESULTS = build/l1c_bank/results/asap7/l1c_bank/base
TOP_RESULTS = build/hyvinkaa_l1c/results/asap7/hyvinkaa_l1c/base
LEVELS = l1c_bank hyvinkaa_l1c

.PHONY: help ci bench mutants early model signoff clean
.PHONY: ci-top-function ci-bank-function ci-bank-flow ci-top-early ci-four-state
.PHONY: four-state four-state-netlist four-state-cases top-netlist

# the top's synthesized netlist alone, which needs no bank views
top-netlist:
	$(call orfs,hyvinkaa_l1c,$(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v)

help:
	@echo "make ci        checks that run on every landing (README, Testing)"
	@echo "make bench     testbench runs of the top through signoff"
	@echo "make model     protocol models (rumur)"
	@echo "make signoff   every level from RTL to GDS, then signoff and the own scripts"

# function checks at both levels, with mutants
bench:
	$(SIGNOFF) signoff/hyvinkaa_l1c.toml --only lock,design,bench --out build/signoff/hyvinkaa_l1c.bench

mutants:
	$(SIGNOFF) signoff/hyvinkaa_l1c.toml --only lock,design,bench,mutants --out build/signoff/hyvinkaa_l1c.function
	$(SIGNOFF) signoff/l1c_bank.toml --only lock,design,bench,mutants --out build/signoff/l1c_bank.function

model:
	$(MAKE) -C model

# four-state reset check (Icarus); the cases must each make it fail
four-state:
	scripts/four_state.sh rtl

four-state-netlist:
	scripts/four_state.sh netlist

four-state-cases:
	scripts/four_state.sh rtl --case tests/cases/four_state_shadow_reset.sed
	scripts/four_state.sh rtl --case tests/cases/four_state_fill_entry_reset.sed

# every landing: lock, design, bench, coverage and mutants at both levels; the bank
# through global placement with its gate, floorplan check and early
# sign-off; the top's early sign-off on its synthesized netlist
CI_LOGS = build/ci
# a comma inside $(call) arguments would split them, hence the variable
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_JOBS = ci-top-function ci-bank-function ci-bank-flow ci-top-early ci-four-state

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.status
	-@$(MAKE) --no-print-directory -j4 $(CI_JOBS)
	@passed=0; failed=0; \
	for job in $(CI_JOBS); do \
	  if [ "$$(cat $(CI_LOGS)/$$job.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$job"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$job (log: $(CI_LOGS)/$$job.log)"; tail -30 $(CI_LOGS)/$$job.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# $(call ci_step,JOB,COMMANDS): runs the commands, keeps their log and exit status
ci_step = ( set -o pipefail; ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; echo $$? > $(CI_LOGS)/$(1).status )

ci-top-function:
	@$(call ci_step,$@,$(SIGNOFF) signoff/hyvinkaa_l1c.toml -j 3 --only $(FUNCTION_CHECKS) --out build/signoff/hyvinkaa_l1c.function)

ci-bank-function:
	@$(call ci_step,$@,$(SIGNOFF) signoff/l1c_bank.toml -j 3 --only $(FUNCTION_CHECKS) --out build/signoff/l1c_bank.function)

# ORFS is run one job at a time: its stage targets are not safe under the
# parallel make that runs the CI jobs side by side
ci-bank-flow:
	@$(call ci_step,$@,$(MAKE) --no-print-directory -j1 bank-place-gp && $(MAKE) --no-print-directory -j1 bank-check-test && $(SIGNOFF) signoff/l1c_bank.toml -j 2 --early $(BANK_RESULTS)/3_3_place_gp.odb --out build/signoff/l1c_bank.early)

ci-four-state:
	@$(call ci_step,$@,$(MAKE) --no-print-directory four-state four-state-cases)

ci-top-early:
	@$(call ci_step,$@,$(MAKE) --no-print-directory -j1 top-netlist && $(SIGNOFF) signoff/hyvinkaa_l1c.toml -j 2 --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/hyvinkaa_l1c.early)

# Every level from the sources to GDS, then signoff at each level, bank
# first, and the project's own checks on the routed databases. The bank's
# signoff runs beside the top's flow, which needs only the bank's views, and
# the own checks beside the top's signoff, except the sensor's IR, which
# reads the voltage map of the top's signoff.
# Each step is run even after an earlier one has failed, so that one run
# shows every miss; the target fails if any step does.
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_STEPS = bank-gds bank-views bank-signoff top-final top-signoff own-checks-routed sensor-ir
signoff_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory -j1 $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
    echo "PASS $(1) ($$(( ($$(date +%s) - start) / 60 )) min)"; \
  else \
    echo "FAIL $(1) ($$(( ($$(date +%s) - start) / 60 )) min, log: $(SIGNOFF_LOGS)/$(1).log)"; echo $(1) >> $(SIGNOFF_LOGS)/failed; \
  fi; \
  grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$(1).log | tail -1 || true

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/failed
	@$(call signoff_step,bank-gds)
	@$(call signoff_step,bank-views)
	@($(call signoff_step,bank-signoff)) & \
	$(call signoff_step,top-final); \
	wait
	@($(call signoff_step,own-checks-routed)) & \
	$(call signoff_step,top-signoff); \
	wait
	@$(call signoff_step,sensor-ir)
	@failed=$$(cat $(SIGNOFF_LOGS)/failed 2>/dev/null | wc -l); \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed = 0 ]

# Whole signoff runs, each recorded in runs/signoff.csv. The bank's runs beside the
# top's flow on four threads, the top's alone on twelve. The top's levels check
# reads the bank's run from build/signoff/l1c_bank.
.PHONY: bank-signoff top-signoff
bank-signoff:
	$(SIGNOFF) signoff/l1c_bank.toml -j 4 --record --out build/signoff/l1c_bank

top-signoff: sensor-views
	$(SIGNOFF) signoff/hyvinkaa_l1c.toml -j 12 --record --out build/signoff/hyvinkaa_l1c

.PHONY: own-checks-routed
own-checks-routed:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS='$(filter-out sensor-ir,$(OWN_CHECKS))'

# the sensor's views from their generator, which signoff holds the committed ones to
.PHONY: sensor-views
sensor-views:
	tclsh views/thermal_droop_sensor.tcl build/views

clean:
	rm -rf build/l1c_bank build/hyvinkaa_l1c build/signoff
