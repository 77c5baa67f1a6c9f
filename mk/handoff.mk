# Hand-off views of both levels, written from their routed databases under build/handoff,
# and read back by handoff-check
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_CORES = 3

BANK_HANDOFF_ODB ?= $(BANK_RESULTS)/6_final.odb
BANK_HANDOFF_SPEF ?= $(BANK_RESULTS)/6_final.spef
BANK_HANDOFF_GDS ?= $(BANK_RESULTS)/6_final.gds

# The top's source can be another database with a built tree, such as a copy of
# 4_cts.odb: an empty TOP_HANDOFF_SPEF then takes the placement estimate, and an
# empty TOP_HANDOFF_GDS leaves the GDS out, which fails the hand-off.
TOP_HANDOFF_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_HANDOFF_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_HANDOFF_GDS ?= $(TOP_RESULTS)/6_final.gds

HANDOFF_VIEWS_SDC_l1c_bank = flow/l1c_bank_views/views.sdc
HANDOFF_VIEWS_SDC_hyvinkaa_l1c = flow/handoff/hyvinkaa_l1c_views.sdc

.PHONY: handoff handoff-bank handoff-top handoff-check handoff-check-bank handoff-check-top handoff-cases

# $(call handoff_run,LEVEL,SCRIPT,LOG,VARIABLES): one session in the level's flow
# environment, with its logs in the hand-off's own work folder
handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(HANDOFF))/work/$(1) \
  NUM_CORES=$(HANDOFF_CORES) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3) \
  L1C_ROOT=$(CURDIR) L1C_HANDOFF_DIR=$(abspath $(or $(HANDOFF_DIR),$(HANDOFF)/$(1))) \
  L1C_HANDOFF_BANK_VIEWS=$(abspath $(HANDOFF))/l1c_bank \
  L1C_HANDOFF_VIEWS_SDC=$(CURDIR)/$(HANDOFF_VIEWS_SDC_$(1)) $(4)

# one level after the other, since the top reads the bank's views
handoff:
	$(MAKE) --no-print-directory handoff-bank
	$(MAKE) --no-print-directory handoff-top

# The bank's LEF and Liberty come from its own view script, run on the source
# database under the names that the script reads.
BANK_HANDOFF_WORK = $(HANDOFF)/work/l1c_bank/results/asap7/l1c_bank/base
handoff-bank:
	@for file in $(BANK_HANDOFF_ODB) $(BANK_HANDOFF_SPEF) $(BANK_HANDOFF_GDS); do \
	  [ -s $$file ] || { echo "handoff: FAIL missing $$file"; exit 1; }; \
	done
	mkdir -p $(BANK_HANDOFF_WORK) $(HANDOFF)/l1c_bank
	ln -sfn $(abspath $(BANK_HANDOFF_ODB)) $(BANK_HANDOFF_WORK)/6_final.odb
	ln -sfn $(abspath $(BANK_HANDOFF_SPEF)) $(BANK_HANDOFF_WORK)/6_final.spef
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,l1c_bank,flow/l1c_bank_views/write_views.tcl,write_views_$(corner), \
	  L1C_VIEW_CORNER=$(corner) L1C_VIEW_SOURCE=6_final.odb) && \
	  cp $(BANK_HANDOFF_WORK)/l1c_bank_$(corner).lib $(HANDOFF)/l1c_bank/ &&) true
	cp $(BANK_HANDOFF_WORK)/l1c_bank.lef $(HANDOFF)/l1c_bank/
	cp $(BANK_HANDOFF_SPEF) $(HANDOFF)/l1c_bank/l1c_bank.spef
	cp $(BANK_HANDOFF_GDS) $(HANDOFF)/l1c_bank/l1c_bank.gds
	$(call handoff_run,l1c_bank,flow/handoff/export.tcl,handoff_export,L1C_HANDOFF_ODB=$(abspath $(BANK_HANDOFF_ODB)) L1C_HANDOFF_SPEF=$(BANK_HANDOFF_SPEF))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,l1c_bank,flow/handoff/sdc.tcl,handoff_sdc_$(mode), \
	  L1C_HANDOFF_ODB=$(abspath $(BANK_HANDOFF_ODB)) L1C_HANDOFF_MODE=$(mode)) &&) true
	echo "$(BANK_HANDOFF_ODB) $(BANK_HANDOFF_SPEF) $(BANK_HANDOFF_GDS)" > $(HANDOFF)/l1c_bank/source.txt

# The top's Liberty reads the bank's hand-off views of the same corner.
handoff-top:
	@[ -s $(TOP_HANDOFF_ODB) ] || { echo "handoff: FAIL missing $(TOP_HANDOFF_ODB)"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  [ -s $(HANDOFF)/l1c_bank/l1c_bank_$$corner.lib ] || { echo "handoff: FAIL no bank view at $$corner (make handoff-bank)"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/hyvinkaa_l1c
	rm -f $(HANDOFF)/hyvinkaa_l1c/hyvinkaa_l1c.spef $(HANDOFF)/hyvinkaa_l1c/hyvinkaa_l1c.gds
	$(if $(TOP_HANDOFF_SPEF),cp $(TOP_HANDOFF_SPEF) $(HANDOFF)/hyvinkaa_l1c/hyvinkaa_l1c.spef)
	$(call handoff_run,hyvinkaa_l1c,flow/handoff/export.tcl,handoff_export,L1C_HANDOFF_ODB=$(abspath $(TOP_HANDOFF_ODB)) L1C_HANDOFF_SPEF=$(TOP_HANDOFF_SPEF))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,hyvinkaa_l1c,flow/handoff/top_views.tcl,handoff_views_$(corner), \
	  L1C_HANDOFF_ODB=$(abspath $(TOP_HANDOFF_ODB)) L1C_HANDOFF_CORNER=$(corner)) &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,hyvinkaa_l1c,flow/handoff/sdc.tcl,handoff_sdc_$(mode), \
	  L1C_HANDOFF_ODB=$(abspath $(TOP_HANDOFF_ODB)) L1C_HANDOFF_MODE=$(mode)) &&) true
	echo "$(TOP_HANDOFF_ODB) $(or $(TOP_HANDOFF_SPEF),placement-estimate) $(or $(TOP_HANDOFF_GDS),no-gds)" > $(HANDOFF)/hyvinkaa_l1c/source.txt
	@if [ -z "$(TOP_HANDOFF_GDS)" ] || [ ! -s "$(TOP_HANDOFF_GDS)" ]; then \
	  echo "handoff: FAIL no GDS for the top ($(or $(TOP_HANDOFF_GDS),TOP_HANDOFF_GDS is empty))"; exit 1; \
	fi
	cp $(TOP_HANDOFF_GDS) $(HANDOFF)/hyvinkaa_l1c/hyvinkaa_l1c.gds

# Load-back of one level: the GDS in KLayout, the LEF and Liberty of each corner
# around a wrapper in OpenROAD, the netlist with its SPEF and each mode's SDC in
# OpenSTA, then the views against the netlist at every port (compare.txt). Every
# step runs even after one has failed, and the check fails if any did.
# HANDOFF_DIR names another folder of views, such as a bad case.
handoff_sta = $(call handoff_run,$(1),flow/handoff/load_netlist.tcl,handoff_$(2)_$(3), \
  OPENROAD_CMD='sta -no_init -exit -threads $(HANDOFF_CORES)' L1C_HANDOFF_MODE=$(2) L1C_HANDOFF_CORNER=$(3))

define handoff_check
	@folder=$(or $(HANDOFF_DIR),$(HANDOFF)/$(1)); logs=$(HANDOFF)/work/$(1)/logs/asap7/$(1)/base; \
	rm -rf $$folder/check; mkdir -p $$folder/check $$logs; failed=0; \
	klayout -b -r flow/handoff/gds_check.py -rd gds=$$folder/$(1).gds -rd top=$(1) \
	  -rd report=$$folder/check/gds.txt > $$logs/handoff_gds.log 2>&1 || failed=1; \
	grep -h "gds_check" $$logs/handoff_gds.log || { echo "gds_check: FAIL no report (log $$logs/handoff_gds.log)"; failed=1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$(1),flow/handoff/load_views.tcl,handoff_load_views_$${corner},L1C_HANDOFF_CORNER=$${corner}) \
	    > /dev/null 2>&1 || failed=1; \
	  grep -h "^handoff" $$logs/handoff_load_views_$$corner.log; \
	  for mode in views $(HANDOFF_MODES); do \
	    $(call handoff_sta,$(1),$${mode},$${corner}) > /dev/null 2>&1 || failed=1; \
	    grep -h "^handoff" $$logs/handoff_$${mode}_$$corner.log; \
	  done; \
	done; \
	$(PYTHON_EXE) flow/handoff/compare.py $$folder $(1) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --logs $$logs --signoff signoff/$(1).toml || failed=1; \
	[ $$failed = 0 ]
endef

handoff-check:
	@failed=0; \
	$(MAKE) --no-print-directory handoff-check-bank || failed=1; \
	$(MAKE) --no-print-directory handoff-check-top || failed=1; \
	[ $$failed = 0 ]

handoff-check-bank:
	$(call handoff_check,l1c_bank)

handoff-check-top:
	$(call handoff_check,hyvinkaa_l1c)

# bad views: each must make the check fail
handoff-cases:
	tests/cases/handoff_cases.sh
