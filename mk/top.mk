TOP_REPORTS = build/hyvinkaa_l1c/reports/asap7/hyvinkaa_l1c/base
TOP_LOGS = build/hyvinkaa_l1c/logs/asap7/hyvinkaa_l1c/base

# The top's runs repeat exactly only at a fixed thread count.
top-%: ORFS_CORES = 8
BANK_VIEW_DIR = build/l1c_bank/results/asap7/l1c_bank/base

.PHONY: top-synth top-floorplan top-place top-check top-gate top-picture top-trial-route top-clean
.PHONY: top-cts top-grt top-route top-eco top-final top-clock-report top-picture-final

# The top is built on the bank views, which follow the placed bank.
$(BANK_VIEW_DIR)/l1c_bank.lef: $(BANK_VIEW_DIR)/$(BANK_VIEW_SOURCE)
	$(MAKE) --no-print-directory bank-views

# stage keys, as in the bank: the hash of the files and configuration lines that a stage
# reads, and a changed key removes that stage's results and every later one
TOP_CONFIG = flow/hyvinkaa_l1c/config.mk
TOP_FLOW = flow/hyvinkaa_l1c
TOP_KEYS = build/hyvinkaa_l1c/keys
TOP_BACK_END_VARIABLES = PRE_CTS_TCL|POST_CTS_TCL|SKIP_CTS_REPAIR_TIMING|CTS_[A-Z_]*|L1C_SDC|L1C_BANK_[A-Z_]*|HOLD_SLACK_MARGIN|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|FASTROUTE_TCL|[A-Z_]*GLOBAL_ROUTE[A-Z_]*|SKIP_INCREMENTAL_REPAIR|ENABLE_RESISTANCE_AWARE|[A-Z_]*DETAIL_ROUTE[A-Z_]*|FILL_CELLS|[A-Z_]*FINAL_REPORT_TCL|ADDITIONAL_GDS|GDS_ALLOW_EMPTY
# $(call top_key,STAGE,FILES,CONFIGURATION LINES,RESULTS)
top_key = key=$$( (cat $(2); grep -hP '$(3)' $(TOP_CONFIG)) | sha1sum | cut -c1-40); \
  if [ "$$(cat $(TOP_KEYS)/$(1) 2>/dev/null)" != "$$key" ]; then \
    echo "stage key of $(1) changed: removing $(4)"; \
    (cd $(TOP_RESULTS) 2>/dev/null && rm -f $(4)); \
    mkdir -p $(TOP_KEYS); echo $$key > $(TOP_KEYS)/$(1); \
  fi
.PHONY: top-keys
top-keys:
	@$(call top_key,front,$(sort $(wildcard rtl/top/*.v)) rtl/common/l1c_clock_gate.v rtl/common/l1c_sync.v \
	  constraints/hyvinkaa_l1c.func.sdc flow/common/orfs.mk flow/common/synth_check.tcl flow/common/unscanned.tcl flow/common/scan_swap.tcl \
	  flow/common/scan_stitch.tcl $(addprefix $(TOP_FLOW)/,outline.tcl pins.tcl macros.tcl supply.tcl pdn.tcl \
	  bumps.tcl anchors.tcl release_anchors.tcl place_repair.tcl),^export (?!($(TOP_BACK_END_VARIABLES)) ),1_* 2_* 3_* 4_* 5_* 6_* clock_period.txt mem.json route.guide)
	@$(call top_key,cts,$(addprefix $(TOP_FLOW)/,gate_place.tcl clock_trunk.tcl clock_common.tcl copy_names.tcl \
	  clock_balance.tcl scan_order.tcl),^export (PRE_CTS_TCL|POST_CTS_TCL|SKIP_CTS_REPAIR_TIMING|CTS_[A-Z_]*|L1C_SDC|L1C_BANK_[A-Z_]*|HOLD_SLACK_MARGIN) ,4_* 5_* 6_* route.guide)
	@$(call top_key,grt,$(addprefix $(TOP_FLOW)/,fastroute.tcl route_rc.tcl route_repair.tcl route_round.tcl endpoint_dump.tcl), \
	  ^export (MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|FASTROUTE_TCL|[A-Z_]*GLOBAL_ROUTE[A-Z_]*|SKIP_INCREMENTAL_REPAIR|ENABLE_RESISTANCE_AWARE) ,5_* 6_* route.guide)
	@$(call top_key,route,/dev/null,^export ([A-Z_]*DETAIL_ROUTE[A-Z_]*) ,5_2_* 5_3_* 5_route* 6_*)
	@$(call top_key,final,$(addprefix $(TOP_FLOW)/,final_rc.tcl final_report.tcl),^export (FILL_CELLS|[A-Z_]*FINAL_REPORT_TCL|ADDITIONAL_GDS|GDS_ALLOW_EMPTY) ,5_3_* 5_route* 6_*)

top-synth: $(BANK_VIEW_DIR)/l1c_bank.lef top-keys
	$(call orfs,hyvinkaa_l1c,synth)
	$(call orfs_run,hyvinkaa_l1c,flow/common/cell_report.tcl,REPORT_ODB=1_synth.odb)

top-floorplan: top-synth
	$(call orfs,hyvinkaa_l1c,floorplan)

top-place: top-floorplan
	$(call orfs,hyvinkaa_l1c,place)
	$(call orfs_run,hyvinkaa_l1c,flow/common/gate.tcl,GATE_ODB=3_place.odb)
	$(call orfs_run,hyvinkaa_l1c,scripts/floorplan_check.tcl,CHECK_ODB=3_place.odb)
	$(call orfs_run,hyvinkaa_l1c,flow/common/cell_report.tcl,REPORT_ODB=3_place.odb)

top-check:
	$(call orfs_run,hyvinkaa_l1c,scripts/floorplan_check.tcl,CHECK_ODB=$(or $(CHECK_ODB),3_place.odb))

top-gate:
	$(call orfs_run,hyvinkaa_l1c,flow/common/gate.tcl,GATE_ODB=$(or $(GATE_ODB),3_place.odb))

# the top's pins along each edge with their interface and lane, from any stage
.PHONY: pin-order
pin-order:
	$(call orfs_run,hyvinkaa_l1c,scripts/pin_order.tcl,PIN_ORDER_ODB=$(or $(PIN_ORDER_ODB),6_final.odb) \
	  PIN_ORDER_FILE=$(abspath $(or $(PIN_ORDER_FILE),build/hyvinkaa_l1c/pin_order.csv)))

top-picture:
	$(call orfs_run,hyvinkaa_l1c,flow/common/picture.tcl,PICTURE_ODB=3_place.odb)
	$(PYTHON_EXE) flow/common/picture.py $(TOP_REPORTS)/3_place_boxes.txt build/hyvinkaa_l1c/hyvinkaa_l1c_placed.png

top-clean:
	rm -rf $(addprefix build/hyvinkaa_l1c/,logs objects reports results)

# trial global route of the placed top: congestion and timing from its parasitics
top-trial-route:
	$(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/trial_route.tcl,TRIAL_ODB=$(or $(TRIAL_ODB),3_place.odb))

# bad inputs for the top's floorplan check, made from the placed top
.PHONY: top-misplace top-check-test

top-misplace:
	$(call orfs_run,hyvinkaa_l1c,tests/cases/top_misplace.tcl,SOURCE_ODB=3_place.odb BAD_ODB=3_place_misplaced.odb)

top-check-test:
	tests/cases/top_floorplan_check.sh

# clock tree on the placed top, then skew and insertion delay of both clocks
top-cts: top-place
	$(call orfs,hyvinkaa_l1c,cts)
	$(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/clock_report.tcl,CLOCK_ODB=4_cts.odb)

top-clock-report:
	$(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/clock_report.tcl,CLOCK_ODB=$(or $(CLOCK_ODB),4_cts.odb))

# global and detailed routing, then the ECO on the routed database, fill, the final
# report and the GDS
# Detailed routing runs alone on the machine, at a thread count of its own.
TOP_ROUTE_CORES = 12
# The stage's first route and repair round 1 run in ORFS's session. Round 2 and the
# last route each run after a global route in a session of their own
# (route_round.tcl), and the last one's database replaces 5_1_grt.odb; a marker newer
# than it says that the rounds are done, so that a stop between them starts again
# from round 2.
TOP_GRT_DONE = $(TOP_RESULTS)/5_1_grt_rounds.done
top-grt: top-cts
	$(call orfs,hyvinkaa_l1c,$(CURDIR)/$(TOP_RESULTS)/5_1_grt.odb)
	@if [ ! -f $(TOP_GRT_DONE) ] || [ $(TOP_GRT_DONE) -ot $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  $(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/route_round.tcl,ROUTE_INPUT=5_1_grt.odb \
	    ROUTE_OUTPUT=5_1_grt_round2.odb ROUTE_REPAIR_ROUND=2) && \
	  $(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/route_round.tcl,ROUTE_INPUT=5_1_grt_round2.odb \
	    ROUTE_OUTPUT=5_1_grt_last.odb RUN_LOG_NAME_STEM=route_last) && \
	  mv $(TOP_RESULTS)/5_1_grt_last.odb $(TOP_RESULTS)/5_1_grt.odb && touch $(TOP_GRT_DONE); \
	fi

top-route: top-grt
	$(call orfs,hyvinkaa_l1c,NUM_CORES=$(TOP_ROUTE_CORES) $(CURDIR)/$(TOP_RESULTS)/5_2_route.odb)

# The ECO on the routed top is not part of the build. On run D8 its routed repair was
# worse than the detailed route twice (runs E4 and E5), and the top is finished from
# the detailed route. The stage stays here, run by hand: it keeps the detailed route as
# 5_2_route_pre_eco.odb and puts its own database in place of 5_2_route.odb with the
# same time, so that a later finish follows it. A detailed route newer than the ECO's
# database is a new one and gets the ECO again, as does a change of the ECO's scripts.
# A routed ECO that eco_check.tcl rejects leaves the detailed route in place.
TOP_ECO_SCRIPTS = $(addprefix flow/hyvinkaa_l1c/,copy_names.tcl clock_common.tcl eco_extract.tcl eco_clock.tcl eco_repair.tcl eco_unroute.tcl eco_route.tcl eco_route_scratch.tcl eco_check.tcl)
top-eco: top-route
	@key=$$(cat $(TOP_ECO_SCRIPTS) | sha1sum | cut -c1-40); \
	if [ "$$(cat build/hyvinkaa_l1c/keys/eco 2>/dev/null)" != "$$key" ] && [ -f $(TOP_RESULTS)/5_2_route_pre_eco.odb ]; then \
	  echo "stage key of eco changed: the ECO runs again on the detailed route"; \
	  cp -p $(TOP_RESULTS)/5_2_route_pre_eco.odb $(TOP_RESULTS)/5_2_route.odb; \
	  rm -f $(addprefix $(TOP_RESULTS)/,5_2_route_eco_grt.odb 5_2_route_eco_unroute.txt 5_2_route_eco.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc 6_*); \
	fi; \
	mkdir -p build/hyvinkaa_l1c/keys; echo $$key > build/hyvinkaa_l1c/keys/eco
	if [ ! -f $(TOP_RESULTS)/5_2_route_eco.odb ] || [ $(TOP_RESULTS)/5_2_route.odb -nt $(TOP_RESULTS)/5_2_route_eco.odb ]; then \
	  cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb && \
	  $(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/eco_extract.tcl,) && \
	  $(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/eco_repair.tcl,) && \
	  rm -f $(TOP_RESULTS)/5_2_route_eco_unroute.txt && \
	  for attempt in 1 2 3 4 5 6; do \
	    $(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/eco_route.tcl,) && break; \
	    pin=$$(grep -oP 'DRT-1231\] Pin \K\S+' $(TOP_LOGS)/eco_route.log | tail -1); \
	    [ -n "$$pin" ] && [ $$attempt -lt 6 ] || exit 1; \
	    echo "$$pin" >> $(TOP_RESULTS)/5_2_route_eco_unroute.txt; \
	  done && \
	  rm -f $(TOP_RESULTS)/5_2_route_eco_verdict.txt && \
	  $(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/eco_check.tcl,) && \
	  verdict=$$(cat $(TOP_RESULTS)/5_2_route_eco_verdict.txt) && \
	  if [ "$$verdict" = accepted ]; then \
	    cp -p $(TOP_RESULTS)/5_2_route_eco.odb $(TOP_RESULTS)/5_2_route.odb; \
	  elif [ "$$verdict" = rejected ]; then \
	    echo "top-eco: the routed ECO is worse than the detailed route (eco_check.log); the detailed route goes on"; \
	    touch $(TOP_RESULTS)/5_2_route_eco.odb; \
	  else \
	    exit 1; \
	  fi; \
	fi

top-final: top-route
	$(call orfs,hyvinkaa_l1c,finish)
	$(call orfs_run,hyvinkaa_l1c,flow/common/cell_report.tcl,REPORT_ODB=6_final.odb)

top-picture-final:
	$(call orfs_run,hyvinkaa_l1c,flow/common/picture.tcl,PICTURE_ODB=6_final.odb PICTURE_LAYERS='M6 M7')
	$(PYTHON_EXE) flow/common/picture.py $(TOP_REPORTS)/6_final_boxes.txt build/hyvinkaa_l1c/hyvinkaa_l1c_routed.png 500

# The global route's worst endpoints against the routed top's extraction, and the
# routed top's worst endpoints against the global route's estimate (of its worst 200).
.PHONY: top-correlation
top-correlation:
	$(call orfs_run,hyvinkaa_l1c,flow/hyvinkaa_l1c/correlation.tcl,)
	python3 scripts/correlation.py $(TOP_REPORTS)/5_1_grt_endpoints.txt $(TOP_REPORTS)/6_final_endpoints.txt \
	  | tee build/hyvinkaa_l1c/correlation.txt

# Fit of the extraction's resistance and capacitance per layer over a routed top's nets,
# which gave the M6 and M7 figures of route_rc.tcl (from run D2's results folder).
RC_FIT_RESULTS ?= $(TOP_RESULTS)
.PHONY: rc-fit
rc-fit:
	openroad -python -no_init scripts/net_lengths.py $(RC_FIT_RESULTS)/6_final.odb build/hyvinkaa_l1c/net_lengths.txt
	python3 scripts/rc_fit.py build/hyvinkaa_l1c/net_lengths.txt $(RC_FIT_RESULTS)/6_final.spef
