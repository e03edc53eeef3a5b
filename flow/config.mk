export DESIGN_NAME = yawl_dlog
export DESIGN_NICKNAME = yawl_dlog
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
export PROJECT_ROOT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dlog_pkg.sv $(filter-out %/dlog_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(WORK_HOME)/yawl_dlog.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth.tcl

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical corner, for the clock report only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold repair keeps 10 ps in hand, for the 4 to 6 ps by which hold inside the block reads worse in
# flat timing of the chip and for the step from estimated to extracted wires. Most scan links have
# 0 to 20 ps of hold slack, so 20 ps put a delay cell on nearly every one of them.
export HOLD_SLACK_MARGIN = 10

# outline
export L_UTILIZATION = 0.52
# standard cells and taps on the floorplan database, scan flops swapped
export STDCELL_AREA_UM2 = 7699
export MACRO_AREA_UM2 = $(shell awk 'BEGIN { regfiles = 8 * 8.36 * 33.6; staging = 2 * 16.72 * 84.0; printf "%.2f", regfiles + staging }')
export CORE_MARGIN_UM = 1.08
export DIE_HEIGHT_UM := $(shell awk -v a=$(STDCELL_AREA_UM2) -v b=$(MACRO_AREA_UM2) -v u=$(L_UTILIZATION) -v m=$(CORE_MARGIN_UM) \
  'BEGIN { c = 4 * m * m - (a + b) / u; h = (5 * m + sqrt(25 * m * m - 4.5 * c)) / 2.25; printf "%.2f", 1.08 * int(h / 1.08 + 0.5) }')
export DIE_WIDTH_UM := $(shell awk -v h=$(DIE_HEIGHT_UM) 'BEGIN { printf "%.2f", 1.5 * h }')
export DIE_AREA = 0 0 $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell awk -v w=$(DIE_WIDTH_UM) -v h=$(DIE_HEIGHT_UM) -v m=$(CORE_MARGIN_UM) 'BEGIN { printf "%.2f %.2f", w - m, h - m }')

# floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export BANK0_CHANNEL_UM = 20
export BANK1_CHANNEL_UM = 32
export STAGE_CHANNEL_UM = 24
export STAGE_NOTCH_GAP_UM = 6
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/mesh.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
# clock gate subtrees: a driver at each gate and a leaf buffer for each 16 registers, a gate cloned
# for each 8 leaves
export GATE_LEAF_SINKS = 16
export GATE_LEAVES = 8
export GATE_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export GATE_DRIVER = BUFx12_ASAP7_75t_L
# The balance lifts the early branches to this percentile of the register arrivals at SS.
export CLOCK_BALANCE_PERCENTILE = 90
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -macro_clustering_size 8 -macro_clustering_max_diameter 50 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export TIMING_SDC_FILES = $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/interfaces.sdc
export FLOW_SDC_FILES = $(TIMING_SDC_FILES) $(FLOW_DIR)/margins.sdc

# Timing repair keeps the port buffers. In run second-pass it removed those of eight scan ports, and
# sign-off's port_buffers check failed.
export SKIP_BUFFER_REMOVAL = 1

# Repair aims 20% inside the slew and capacitance limits. The estimates fell short of the
# extracted wires in run second-pass, where 154 pins missed the slew limit at sign-off.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
