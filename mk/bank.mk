BANK_REPORTS = build/l1c_bank/reports/asap7/l1c_bank/base
BANK_RESULTS_DIR = build/l1c_bank/results/asap7/l1c_bank/base
BANK_KEYS = build/l1c_bank/keys

.PHONY: bank-synth bank-floorplan bank-place-gp bank-place bank-check bank-gate bank-picture
.PHONY: bank-rotate-sram bank-shift-sram bank-check-test bank-clean bank-views
.PHONY: bank-cts bank-grt bank-route bank-final bank-gds bank-ir bank-keys

# A run repeats exactly only at a fixed thread count.
bank-%: ORFS_CORES = 6

# stage keys
# ORFS follows file times, and it does not see the hooks, the configuration or the
# constraints at all. Each stage therefore has a key, the hash of the files and the
# configuration lines that it reads. When a key changes, that stage's results and
# every later one are removed, so that make runs them again.
BANK_CONFIG = flow/l1c_bank/config.mk
BANK_BACK_END_VARIABLES = PRE_CTS_TCL|POST_CTS_TCL|SKIP_CTS_REPAIR_TIMING|CTS_[A-Z_]*|L1C_SRAM_CLOCK_OFFSET|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|[A-Z_]*GLOBAL_ROUTE[A-Z_]*|[A-Z_]*DETAIL_ROUTE[A-Z_]*|[A-Z_]*FINAL_REPORT_TCL|FILL_CELLS|PRE_FILLCELL_TCL|L1C_ECO_HOLD_MARGIN
# $(call bank_key,STAGE,FILES,CONFIGURATION LINES,RESULTS)
bank_key = key=$$( (cat $(2); grep -hP '$(3)' $(BANK_CONFIG)) | sha1sum | cut -c1-40); \
  if [ "$$(cat $(BANK_KEYS)/$(1) 2>/dev/null)" != "$$key" ]; then \
    echo "stage key of $(1) changed: removing $(4)"; \
    (cd $(BANK_RESULTS_DIR) 2>/dev/null && rm -f $(4)); \
    mkdir -p $(BANK_KEYS); echo $$key > $(BANK_KEYS)/$(1); \
  fi
bank-keys:
	@$(call bank_key,front,$(sort $(wildcard rtl/bank/*.v)) rtl/common/l1c_clock_gate.v rtl/common/l1c_sync.v \
	  constraints/l1c_bank.func.sdc flow/common/orfs.mk flow/common/synth_check.tcl flow/common/unscanned.tcl flow/common/scan_swap.tcl \
	  flow/common/scan_stitch.tcl flow/l1c_bank/pins.tcl flow/l1c_bank/macros.tcl flow/l1c_bank/pdn.tcl,^export (?!($(BANK_BACK_END_VARIABLES)) ),1_* 2_* 3_* 4_* 5_* 6_* clock_period.txt mem.json route.guide)
	@$(call bank_key,cts,flow/l1c_bank/pre_cts.tcl flow/l1c_bank/post_cts.tcl,^export (PRE_CTS_TCL|POST_CTS_TCL|SKIP_CTS_REPAIR_TIMING|CTS_[A-Z_]*|L1C_SRAM_CLOCK_OFFSET|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN) ,4_* 5_* 6_* route.guide)
	@$(call bank_key,grt,/dev/null,^export [A-Z_]*GLOBAL_ROUTE[A-Z_]* ,5_* 6_* route.guide)
	@$(call bank_key,route,/dev/null,^export ([A-Z_]*DETAIL_ROUTE[A-Z_]*) ,5_2_* 5_3_* 5_route* 6_*)
	@$(call bank_key,fill,flow/l1c_bank/eco_plan.tcl flow/l1c_bank/eco.tcl,^export (FILL_CELLS|PRE_FILLCELL_TCL|L1C_ECO_HOLD_MARGIN) ,5_2_route_eco.tcl 5_3_* 5_route* 6_*)
	@$(call bank_key,final,flow/l1c_bank/final_report.tcl,^export [A-Z_]*FINAL_REPORT_TCL ,6_*)

bank-synth: bank-keys
	$(call orfs,l1c_bank,synth)
	$(call orfs_run,l1c_bank,flow/common/cell_report.tcl,REPORT_ODB=1_synth.odb)

bank-floorplan: bank-keys
	$(call orfs,l1c_bank,floorplan)

# CI: the flow through global placement, then the gate and the floorplan check
bank-place-gp: bank-keys
	$(call orfs,l1c_bank,3_3_place_gp)
	$(call orfs_run,l1c_bank,flow/common/gate.tcl,GATE_ODB=3_3_place_gp.odb)
	$(call orfs_run,l1c_bank,scripts/floorplan_check.tcl,CHECK_ODB=3_3_place_gp.odb)

bank-place: bank-keys
	$(call orfs,l1c_bank,place)
	$(call orfs_run,l1c_bank,flow/common/gate.tcl,GATE_ODB=3_place.odb)
	$(call orfs_run,l1c_bank,scripts/floorplan_check.tcl,CHECK_ODB=3_place.odb)
	$(call orfs_run,l1c_bank,flow/common/cell_report.tcl,REPORT_ODB=3_place.odb)

bank-cts: bank-keys
	$(call orfs,l1c_bank,cts)

bank-grt: bank-keys
	$(call orfs,l1c_bank,grt)

bank-route: bank-keys
	$(call orfs,l1c_bank,route)

# the routed bank, its threshold-swap plan, then the fill with the swaps, the final
# report with each corner's parasitics and the GDS
bank-final: bank-keys
	$(call orfs,l1c_bank,$(CURDIR)/$(BANK_RESULTS_DIR)/5_2_route.odb)
	[ -f $(BANK_RESULTS_DIR)/5_2_route_eco.tcl ] || \
	  $(call orfs_run,l1c_bank,flow/l1c_bank/eco_plan.tcl,)
	$(call orfs,l1c_bank,finish)

bank-gds: bank-final
	$(call orfs,l1c_bank,gds)

# static IR of the routed bank against its share of the specification's drop
bank-ir:
	$(call orfs_run,l1c_bank,flow/l1c_bank/ir.tcl,IR_ODB=$(or $(IR_ODB),6_final.odb))

bank-check:
	$(call orfs_run,l1c_bank,scripts/floorplan_check.tcl,CHECK_ODB=$(or $(CHECK_ODB),3_place.odb))

bank-gate:
	$(call orfs_run,l1c_bank,flow/common/gate.tcl,GATE_ODB=$(or $(GATE_ODB),3_3_place_gp.odb))

# picture of the placed (3_place.odb) or the routed bank (6_final.odb)
BANK_PICTURE_ODB ?= 6_final.odb
bank-picture:
	$(call orfs_run,l1c_bank,flow/common/picture.tcl,PICTURE_ODB=$(BANK_PICTURE_ODB))
	$(PYTHON_EXE) flow/common/picture.py $(BANK_REPORTS)/$(basename $(BANK_PICTURE_ODB))_boxes.txt \
	  build/l1c_bank/l1c_bank_$(if $(filter 6_%,$(BANK_PICTURE_ODB)),routed,placed).png $(PICTURE_WIDTH)

# LEF and Liberty of the bank for the top, each corner in a session of its own;
# the top's flow takes slow and fast, its sign-off also typical
BANK_VIEW_SOURCE ?= 6_final.odb
bank_views = $(call orfs,l1c_bank,run RUN_SCRIPT=$(CURDIR)/flow/l1c_bank_views/write_views.tcl \
  RUN_LOG_NAME_STEM=write_views_$(1) L1C_VIEW_CORNER=$(1) L1C_VIEW_SOURCE=$(BANK_VIEW_SOURCE))

bank-views:
	$(call bank_views,slow)
	$(call bank_views,fast)
	$(call bank_views,typical)

bank-clean:
	rm -rf build/l1c_bank

# bad inputs for the checks, made from the bank after global placement
bank-rotate-sram:
	$(call orfs_run,l1c_bank,tests/cases/rotate_data_sram.tcl,SOURCE_ODB=3_3_place_gp.odb BAD_ODB=3_3_place_gp_rotated.odb)

bank-shift-sram:
	$(call orfs_run,l1c_bank,tests/cases/shift_tag_sram.tcl,SOURCE_ODB=3_3_place_gp.odb BAD_ODB=3_3_place_gp_shifted.odb)

bank-check-test:
	tests/cases/floorplan_check.sh
	tests/cases/gate.sh
