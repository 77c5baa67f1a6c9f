# Trial of the ECO stage's route on a copy of the routed bank: a few buffers on routed
# nets, the stage's incremental route, then every net's wire against the copy.
ECO_TRIAL_HOME ?= build/eco_trial
ECO_TRIAL_SOURCE ?= $(BANK_RESULTS)
ECO_TRIAL_BUFFERS ?= 8
ECO_TRIAL_CORES = 3
ECO_TRIAL_RESULTS = $(ECO_TRIAL_HOME)/results/asap7/l1c_bank/base
ECO_TRIAL_LOGS = $(ECO_TRIAL_HOME)/logs/asap7/l1c_bank/base

# $(call eco_trial_run,SCRIPT,VARIABLES): one OpenROAD session on the trial's copy
eco_trial_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/l1c_bank/config.mk WORK_HOME=$(abspath $(ECO_TRIAL_HOME)) \
  NUM_CORES=$(ECO_TRIAL_CORES) DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(2)

.PHONY: eco-trial eco-trial-cases

eco-trial:
	rm -rf $(addprefix $(ECO_TRIAL_HOME)/,logs objects reports results)
	mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(ECO_TRIAL_SOURCE)/5_2_route.odb $(ECO_TRIAL_RESULTS)/5_2_route_pre_eco.odb
	cp $(ECO_TRIAL_SOURCE)/5_1_grt.sdc $(ECO_TRIAL_RESULTS)/5_1_grt.sdc
	$(call eco_trial_run,flow/eco_trial/insert_buffers.tcl,ECO_TRIAL_BUFFERS=$(ECO_TRIAL_BUFFERS))
	for attempt in 1 2 3 4 5 6; do \
	  $(call eco_trial_run,flow/hyvinkaa_l1c/eco_route.tcl,) && break; \
	  pin=$$(grep -oP 'DRT-1231\] Pin \K\S+' $(ECO_TRIAL_LOGS)/eco_route.log | tail -1); \
	  [ -n "$$pin" ] && [ $$attempt -lt 6 ] || exit 1; \
	  echo "$$pin" >> $(ECO_TRIAL_RESULTS)/5_2_route_eco_unroute.txt; \
	done
	openroad -python -no_init -threads 1 flow/eco_trial/compare_wires.py \
	  $(ECO_TRIAL_RESULTS)/5_2_route_pre_eco.odb $(ECO_TRIAL_RESULTS)/5_2_route_eco.odb \
	  $(ECO_TRIAL_RESULTS)/5_2_route_eco_changed.txt $(ECO_TRIAL_RESULTS)/5_2_route_eco_nets.txt

# bad inputs for the wire comparison, made from the trial's results
eco-trial-cases:
	ECO_TRIAL_HOME=$(ECO_TRIAL_HOME) tests/cases/eco_trial.sh
