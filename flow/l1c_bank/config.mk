export PLATFORM = asap7
export DESIGN_NAME = l1c_bank
export DESIGN_NICKNAME = l1c_bank

L1C_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export L1C_ROOT

export VERILOG_FILES = $(sort $(wildcard $(L1C_ROOT)/rtl/bank/*.v)) \
                        $(L1C_ROOT)/rtl/common/l1c_clock_gate.v \
                        $(L1C_ROOT)/rtl/common/l1c_sync.v
export SDC_FILE = $(L1C_ROOT)/constraints/l1c_bank.func.sdc
export L1C_SDC_FILE = $(SDC_FILE)
export L1C_SCAN_EN_FREE = 1

# srams
SRAM_CELLS = fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(L1C_ROOT)/flow/common/synth_check.tcl

# floorplan
# Core 151.092 x 133.38 um (2,798 sites by 494 rows), 20,153 um2. On the first core of
# 480 rows, sized from 1.3 times the synthesized cells, the cells, taps and SRAMs took
# 52.4% at global route, once the clock tree and hold buffers were in. Fourteen more rows
# bring that to 51.1% of the specification's 52%, which leaves about one point for
# routing repair. A margin of one site and one row keeps the rails inside the die, so
# that they get their vias and only the M5 straps become supply pins.
export DIE_AREA = 0 0 151.2 133.92
export CORE_AREA = 0.054 0.27 151.146 133.65
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FOOTPRINT_TCL = $(L1C_ROOT)/flow/l1c_bank/pins.tcl
export POST_FLOORPLAN_TCL = $(L1C_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(L1C_ROOT)/flow/l1c_bank/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(L1C_ROOT)/flow/l1c_bank/pdn.tcl

# supply straps on M5, shared by the grid and the pin placement
# At a 2.7 um pitch the rails at the ends of rows cut by the SRAM halos reached 0.51% of
# static drop, against the 0.5% that the bank may take, and the tag and shadow SRAMs
# need the dense straps of pdn.tcl as well (ir.tcl gives 0.32% with both).
export L1C_STRAP_WIDTH = 0.12
export L1C_STRAP_SPACING = 0.072
export L1C_STRAP_PITCH = 1.8
export L1C_STRAP_OFFSET = 1.2

# The specification's partition utilization, counted on the routed bank.
export L1C_UTILIZATION = 52

# placement
export PLACE_DENSITY = 0.60

# Slew repair before routing aims 40% under the limit. Routed with no margin (run B7),
# 70 pins came out over the 320 ps limit, the worst 480 ps on an address net of a data
# SRAM and 379 ps on the select nets of the fill buffer, which no repair after routing
# can mend without routing again.
export SLEW_MARGIN = 40
export POST_GLOBAL_PLACE_TCL = $(L1C_ROOT)/flow/common/scan_stitch.tcl
export L1C_SCAN_CHAINS = 4

# clock tree
# The SRAM clock pins come off the clock net before the tree is built and go onto the
# register tree after it, at a tap that clocks them L1C_SRAM_CLOCK_OFFSET ps (fast
# corner) before the mean register arrival, as derived in the bank notes (Clock tree).
export PRE_CTS_TCL = $(L1C_ROOT)/flow/l1c_bank/pre_cts.tcl
export POST_CTS_TCL = $(L1C_ROOT)/flow/l1c_bank/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export L1C_SRAM_CLOCK_OFFSET = 30

# timing repair, after the tree and at global route
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# timing repair on the routed database, before the fill
export PRE_FILLCELL_TCL = $(L1C_ROOT)/flow/l1c_bank/eco.tcl
export L1C_ECO_HOLD_MARGIN = 10

# fill
# Filler cells only. Decap cells, placed after routing, can break the spacing to the
# routed wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report
export POST_FINAL_REPORT_TCL = $(L1C_ROOT)/flow/l1c_bank/final_report.tcl
