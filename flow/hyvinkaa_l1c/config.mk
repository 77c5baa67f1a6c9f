export PLATFORM = asap7
export DESIGN_NAME = hyvinkaa_l1c
export DESIGN_NICKNAME = hyvinkaa_l1c

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project := $(abspath $(flow_dir)/../..)

# sources, with the banks and the sensor as black boxes
TOP_VERILOG ?= $(sort $(wildcard $(project)/rtl/top/*.v))
export VERILOG_FILES = $(TOP_VERILOG) $(project)/rtl/common/l1c_clock_gate.v $(project)/rtl/common/l1c_sync.v
export SDC_FILE = $(project)/constraints/hyvinkaa_l1c.func.sdc
export SYNTH_BLACKBOXES = l1c_bank thermal_droop_sensor

# macro views: the bank abstract from the bank flow, the sensor's own
BANK_VIEWS ?= $(project)/build/l1c_bank/results/asap7/l1c_bank/base
BANK_LEF ?= $(BANK_VIEWS)/l1c_bank.lef
BANK_SLOW_LIB ?= $(BANK_VIEWS)/l1c_bank_slow.lib
BANK_FAST_LIB ?= $(BANK_VIEWS)/l1c_bank_fast.lib
sensor_views := $(project)/views/thermal_droop_sensor

# Synthesis alone takes the bank as a black box and runs before the bank
# abstract exists (as on a clean checkout), so the bank views are named
# only once the bank flow has written them.
# Without them the bank RTL and its SRAM views are read only to resolve the
# hierarchy, and the bank is then made a black box.
bank_built := $(wildcard $(BANK_LEF))
bank_sram_libs = $(foreach cell,fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)
export VERILOG_FILES += $(if $(bank_built),,$(sort $(wildcard $(project)/rtl/bank/*.v)))
export ADDITIONAL_LEFS = $(if $(bank_built),$(BANK_LEF)) $(sensor_views).lef
export ADDITIONAL_LIBS = $(if $(bank_built),$(BANK_SLOW_LIB),$(bank_sram_libs)) $(sensor_views)_SS.lib

# libraries: synthesis at SS, placement and repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(if $(bank_built),$(BANK_SLOW_LIB)) $(sensor_views)_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(if $(bank_built),$(BANK_FAST_LIB)) $(sensor_views)_FF.lib

# synthesis as in the bank; DONT_USE_CELLS comes from make's command line
# (flow/common/orfs.mk)
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(project)/flow/common/synth_check.tcl

# floorplan: outline from the bank abstract, own pins, macros and grid
export DIE_AREA := $(if $(bank_built),$(shell tclsh $(flow_dir)/outline.tcl die $(BANK_LEF)))
export CORE_AREA := $(if $(bank_built),$(shell tclsh $(flow_dir)/outline.tcl core $(BANK_LEF)))
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_PDN_TCL = $(flow_dir)/bumps.tcl

# scan, with the bank chains (0 to 31) wired through the bank pins in the RTL
export POST_FLOORPLAN_TCL = $(project)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(project)/flow/common/scan_stitch.tcl
export L1C_SCAN_CHAINS = core_clk 32 8 sensor_clk 40 1
# the droop alert's catch flop has an asynchronous set, which no ASAP7 scan flop has
export L1C_UNSCANNED_FLOPS = u_sensor_bridge/u_droop_sync/caught*

# placement: crossbar registers beneath their columns first, then setup
# repair after detailed placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/anchors.tcl
export PRE_RESIZE_TCL = $(flow_dir)/release_anchors.tcl
export PLACE_DENSITY = 0.55
export POST_DETAIL_PLACE_TCL = $(flow_dir)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree: own core_clk trunk, the tree builder below its taps, then the
# leaf clusters matched to the banks and timing repaired with the tree built
export PRE_CTS_TCL = $(flow_dir)/clock_trunk.tcl
export POST_CTS_TCL = $(flow_dir)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree before the balance, from which clock_balance.tcl can be run again
export CTS_SNAPSHOTS = 1
export L1C_SDC = $(SDC_FILE)
export L1C_BANK_SLOW_LIB = $(BANK_SLOW_LIB)
export L1C_BANK_FAST_LIB = $(BANK_FAST_LIB)
export HOLD_SLACK_MARGIN = 5

# routing layers: signals on M2 to M7, supply up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(flow_dir)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_rc.tcl
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/route_repair.tcl
# The stock repair after global routing is left out, since route_repair.tcl repeats it
# with the slew margin that the long buses need. In run D6 the stock round stopped the
# stage with GRT-0183 (heap underflow in the incremental route of a net it had buffered).
export SKIP_INCREMENTAL_REPAIR = 1

# Global routing puts the timing-critical nets on the upper layers, which
# keeps the long buses across the banks on M6 and M7. On the placed top it
# took the trial route's slack from -304 to -90 ps at the same overflow.
export ENABLE_RESISTANCE_AWARE = 1

# finish: fill without decaps, drop analysis with resistance on M8 and M9,
# timing of each corner from its own reading of the SPEF, and the GDS with
# the bank's own; the sensor is a black box without a layout
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(flow_dir)/final_report.tcl
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*|thermal_droop_sensor
