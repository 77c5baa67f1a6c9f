BANK_REPORTS = build/l1c_bank/reports/asap7/l1c_bank/base

.PHONY: bank-synth bank-floorplan bank-place-gp bank-place bank-check bank-gate bank-picture
.PHONY: bank-rotate-sram bank-shift-sram bank-check-test bank-clean bank-views

bank-synth:
	$(call orfs,l1c_bank,synth)
	$(call orfs_run,l1c_bank,flow/common/cell_report.tcl,REPORT_ODB=1_synth.odb)

bank-floorplan:
	$(call orfs,l1c_bank,floorplan)

# CI: the flow through global placement, then the gate and the floorplan check
bank-place-gp:
	$(call orfs,l1c_bank,3_3_place_gp)
	$(call orfs_run,l1c_bank,flow/common/gate.tcl,GATE_ODB=3_3_place_gp.odb)
	$(call orfs_run,l1c_bank,scripts/floorplan_check.tcl,CHECK_ODB=3_3_place_gp.odb)

bank-place:
	$(call orfs,l1c_bank,place)
	$(call orfs_run,l1c_bank,flow/common/gate.tcl,GATE_ODB=3_place.odb)
	$(call orfs_run,l1c_bank,scripts/floorplan_check.tcl,CHECK_ODB=3_place.odb)
	$(call orfs_run,l1c_bank,flow/common/cell_report.tcl,REPORT_ODB=3_place.odb)

bank-check:
	$(call orfs_run,l1c_bank,scripts/floorplan_check.tcl,CHECK_ODB=$(or $(CHECK_ODB),3_place.odb))

bank-gate:
	$(call orfs_run,l1c_bank,flow/common/gate.tcl,GATE_ODB=$(or $(GATE_ODB),3_3_place_gp.odb))

bank-picture:
	$(call orfs_run,l1c_bank,flow/common/picture.tcl,PICTURE_ODB=3_place.odb)
	$(PYTHON_EXE) flow/common/picture.py $(BANK_REPORTS)/3_place_boxes.txt build/l1c_bank/l1c_bank_placed.png

# LEF and Liberty of the bank for the top, each corner in a session of its own;
# the top's flow takes slow and fast, its sign-off also typical
BANK_VIEW_SOURCE ?= 3_place.odb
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
