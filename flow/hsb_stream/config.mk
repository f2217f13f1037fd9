# hsb_stream: the stream partition, placed four times in umbrail_hsb
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = hsb_stream
export DESIGN_NICKNAME = hsb_stream
export PLATFORM = asap7

# netlist and constraints; the flow starts from the synthesized netlist
export VERILOG_FILES = $(PROJECT_DIR)/build/hsb_stream/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/hsb_stream.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# libraries: LVT first, SLVT where timing needs it
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical, for the abstract's third timing view only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# run
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# Outline: third or built, as in the bank's configuration.
export OUTLINE ?= third

# Floorplan: no macros. The die is as wide as 62% utilization of the rows needs. Built, it is 70.2
# um tall, so that four copies with 8 um channels stack in about 305 um of the top's west strip, and
# 252 rows of 112.70 um hold 7,668 um2 (63% of the 29,281 synthesized cells of the RTL freeze, 4,832
# um2 with the scan flops and taps). In the third outline it is 82.62 um tall, so that four copies
# with channels of 8.10 um, on the 2.16 um grid of the top's placer, stand within the height of two
# bank rows and the center strip. The issue window of six words brings the cells to 5,087 um2 with
# the scan flops and taps, and 298 rows of 102.06 um (945 sites) hold 8,212 um2 (62%).
ifeq ($(OUTLINE),third)
export DIE_AREA = 0 0 104.22 82.62
export CORE_AREA = 1.08 1.08 103.14 81.54
else ifeq ($(OUTLINE),built)
export DIE_AREA = 0 0 114.858 70.2
export CORE_AREA = 1.08 1.08 113.778 69.12
else
$(error OUTLINE is $(OUTLINE), not built or third)
endif
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_M5_PITCH = 2.7

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = {scan_in scan_out}

# pins, placed against the first placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M2 M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
# The demapper stream arrives from the top's west-edge port registers. The east edge faces the
# context table (bind and done, 344 pins) and the crossbar (req, 190 pins); its pins spread over the
# whole edge and two layers, since packed into two spans they overflowed the strip beside it.
ifeq ($(OUTLINE),third)
export PIN_SIDES = {left 8 62 {llr_*}} {right 1 81 {bind_* done_* req_*}} \
  {top 2 12 {scan_in}} {top 56 70 {clk rst_n core_run scan_en}} {top 86 96 {scan_out}}
else
export PIN_SIDES = {left 8 62 {llr_*}} {right 1 69 {bind_* done_* req_*}} \
  {top 2 12 {scan_in}} {top 44 60 {clk rst_n core_run scan_en}} {top 92 102 {scan_out}}
endif

# clock tree, then repair against the budgets that follow it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 5 ps, because flat timing at the top reads hold inside a block 4 to 6 ps
# worse than the block alone.
export HOLD_SLACK_MARGIN = 5

# ECO after routing, as at the top (flow/scripts/top_eco.tcl): repair on the extracted parasitics
# and an incremental route. With the issue window of six words, the repair at global routing left
# llr_valid into accept_left[4] 1.3 ps short of hold at FF on the routed parasitics, where that input
# also feeds paths with 6.7 ps of setup to spare.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L
export ECO_ROUTE_ITERATIONS = 64
export ECO_ROUTE_CALLS = 3
export ECO_SLEW_MARGIN = 5

# Routing. Signals stay on M5 and below, so that the abstract blocks M6 only over the supply
# straps and the top routes across the stream on M6 (run record 011_top_congestion).
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export SIGNAL_TOP_LAYER = M5
export ABSTRACT_BAND_LAYERS = M6

# The abstract publishes its clock latency with this edge on the clock pin, in ps for each corner:
# the edge that the top's tree delivers at the stream's pin. A stream's pin hangs on a long branch
# from the partitions' tree across the west strip, and its edge there is 54 to 69 ps at SS; with the
# bank's 31 ps the published latency came 9 to 12 ps under the flat timing's (run record
# 037_top_timing_repairs).
export ABSTRACT_CLOCK_TRANSITION = slow 55 typ 51 fast 48
