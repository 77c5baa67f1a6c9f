FLOW_HOME ?= /opt/orfs/flow
ORFS_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so the list must come from make's command line.
# Yosys maps every flop to DFFHQx4 or DFFLQx4, which have no scan twin. ICG stays out so
# that the clock gate wrapper keeps its ICGx1.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# $(call orfs,LEVEL,TARGETS): runs ORFS with flow/LEVEL/config.mk in build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(ORFS_CORES) DONT_USE_CELLS='$(ORFS_DONT_USE)' $(ORFS_ARGS) $(2)

# $(call orfs_run,LEVEL,SCRIPT,VARIABLES): one OpenROAD session in that level's flow environment
orfs_run = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) $(3))

PYTHON_EXE ?= python3
