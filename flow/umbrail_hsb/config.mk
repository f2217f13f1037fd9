# umbrail_hsb: the top level, with eight hsb_bank partitions
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = umbrail_hsb
export DESIGN_NICKNAME = umbrail_hsb
export PLATFORM = asap7

# netlist and constraints; the flow starts from the synthesized netlist
export VERILOG_FILES = $(PROJECT_DIR)/build/umbrail_hsb/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/umbrail_hsb.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# partition abstracts, from the partitions' own runs
export BANK_DIR ?= $(PROJECT_DIR)/build/hsb_bank
export BANK_LEF ?= $(BANK_DIR)/hsb_bank.lef
export BANK_GDS ?= $(BANK_DIR)/hsb_bank.gds
export BANK_LIB_SLOW ?= $(BANK_DIR)/hsb_bank_slow.lib
export BANK_LIB_FAST ?= $(BANK_DIR)/hsb_bank_fast.lib
export STREAM_DIR ?= $(PROJECT_DIR)/build/hsb_stream
export STREAM_LEF ?= $(STREAM_DIR)/hsb_stream.lef
export STREAM_GDS ?= $(STREAM_DIR)/hsb_stream.gds
export STREAM_LIB_SLOW ?= $(STREAM_DIR)/hsb_stream_slow.lib
export STREAM_LIB_FAST ?= $(STREAM_DIR)/hsb_stream_fast.lib

# libraries: LVT first, SLVT where timing needs it. The SRAM view is read only for the derate
# that the constraints put on its cells inside the banks.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB_SLOW) $(STREAM_LIB_SLOW) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST) $(STREAM_LIB_FAST) $(SRAM_LIB)
export ADDITIONAL_LIBS = $(BANK_LIB_SLOW) $(STREAM_LIB_SLOW) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(BANK_LEF) $(STREAM_LEF)
export ADDITIONAL_GDS = $(BANK_GDS) $(STREAM_GDS)

# run
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# Outline: third is the adopted floorplan (the specification's "Floorplan"), and built the one
# fixed at the RTL freeze. The partitions must be built with the same OUTLINE.
export OUTLINE ?= third
ifeq ($(filter built third,$(OUTLINE)),)
$(error OUTLINE is $(OUTLINE), not built or third)
endif

# Floorplan: the four stream units in a column at the west edge, beyond the west band, then the
# banks, with a center strip across the die that holds the context table and the allocator.
# Built, the banks stand in two columns of four with 8 um channels between rows and the spine
# between the columns, and the center strip crosses between bank rows 1 and 2, so that the context
# table and the allocator sit where the spine meets it. In the third outline they stand in four
# columns of two, 8 um apart, on either side of the center strip, and the spine and the east strip
# go. The core ends at the banks' margins to the north and south, and the die's width follows the
# partitions' LEF sizes.
# Rows stop MACRO_ROWS_HALO_X beside and MACRO_ROWS_HALO_Y above and below every partition. That
# margin holds wires only: at 2 and 4 um the strips' own cells left no room for the partitions'
# pins and the traffic between them, and global routing overflowed on 44% of the die. The strips
# grow by the margin, and their rows keep the widths below (run record 011_top_congestion).
export MACRO_ROWS_HALO_X = 14
export TOP_CHANNEL_UM = 8
export TOP_BANK_CHANNEL_UM = 8
export TOP_WEST_ROWS_UM = 18
ifeq ($(OUTLINE),third)
# Every bank pin opens onto a margin of the center strip, so those margins grow to 18 um. The
# center strip's 215 rows and the west strip's rows hold the top's cells at 58.5% as placement
# starts (run record 027_top_third_outline). The north and south rows are islands
# (TOP_EDGE_ROWS_UM) and count for little.
export MACRO_ROWS_HALO_Y = 18
export TOP_BANK_COLUMNS = 4
export TOP_CENTER_ROWS_UM = 58.05
export TOP_NORTH_ROWS_UM = 2.7
export TOP_SOUTH_ROWS_UM = 2.7
else
export MACRO_ROWS_HALO_Y = 16
export TOP_BANK_COLUMNS = 2
export TOP_SPINE_ROWS_UM = 18
export TOP_EAST_ROWS_UM = 8
export TOP_CENTER_ROWS_UM = 30
endif
# The margin between core and die holds no rows and no grid straps but the west band below, so the
# pins and the wires that run along the die's edges get it to themselves. It is a multiple of
# 2.16 um, the grid on which the placer puts the partitions. In the third outline the north and
# south margins are TOP_EDGE_MARGIN_UM, since the banks' margins of 18 um already give the edges'
# wires a lane there, and the die then fits the height of the outline fixed at RTL freeze.
TOP_MARGIN_UM = 12.96
ifeq ($(OUTLINE),third)
TOP_EDGE_MARGIN_UM = 4.32
else
TOP_EDGE_MARGIN_UM = $(TOP_MARGIN_UM)
endif
TOP_STREAM_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(STREAM_LEF) 2>/dev/null)
TOP_STREAM_HEIGHT := $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(STREAM_LEF) 2>/dev/null)
TOP_BANK_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(BANK_LEF) 2>/dev/null)
TOP_BANK_HEIGHT := $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(BANK_LEF) 2>/dev/null)
ifeq ($(and $(TOP_STREAM_WIDTH),$(TOP_STREAM_HEIGHT),$(TOP_BANK_WIDTH),$(TOP_BANK_HEIGHT)),)
$(error the partition LEFs $(STREAM_LEF) and $(BANK_LEF) give no SIZE)
endif
# The flow expands every variable once without arguments, so the helpers below return nothing
# then rather than run awk on an empty expression.
top_calc = $(if $(1),$(shell awk 'BEGIN {printf "%.3f", $(1)}'))
# West band: the core reaches TOP_BAND_UM into that margin, and beside the span of each stream's
# west pins it holds rows of TOP_BAND_ROWS_UM and taps that end TOP_BAND_GAP_UM short of the
# stream. They hold the llr port buffers and their hold cells beside the streams' pins, where the
# margin had left them 14 um or more away, on the far side of the halo. The gap keeps the streams'
# pins open to the router, and 7.56 um of the margin stay a lane for the edge pins' wires.
export TOP_BAND_ROWS_UM = 3.24
export TOP_BAND_GAP_UM = 2.16
export TOP_BAND_UM := $(call top_calc,$(TOP_BAND_ROWS_UM) + $(TOP_BAND_GAP_UM))
export TOP_WEST_UM := $(call top_calc,$(TOP_STREAM_WIDTH) + 2 * $(MACRO_ROWS_HALO_X) + $(TOP_WEST_ROWS_UM))
ifeq ($(OUTLINE),third)
export TOP_EAST_UM = 8
export TOP_SOUTH_UM := $(call top_calc,$(TOP_SOUTH_ROWS_UM) + $(MACRO_ROWS_HALO_Y))
export TOP_CENTER_UM := $(call top_calc,$(TOP_CENTER_ROWS_UM) + 2 * $(MACRO_ROWS_HALO_Y))
export TOP_CORE_HEIGHT_UM := $(call top_calc,2 * $(TOP_BANK_HEIGHT) + $(TOP_CENTER_UM) + 2 * $(MACRO_ROWS_HALO_Y) \
  + $(TOP_NORTH_ROWS_UM) + $(TOP_SOUTH_ROWS_UM))
TOP_BANKS_UM := $(call top_calc,4 * $(TOP_BANK_WIDTH) + 3 * $(TOP_BANK_CHANNEL_UM))
else
export TOP_SPINE_UM := $(call top_calc,$(TOP_SPINE_ROWS_UM) + 2 * $(MACRO_ROWS_HALO_X))
export TOP_EAST_UM := $(call top_calc,$(TOP_EAST_ROWS_UM) + $(MACRO_ROWS_HALO_X))
export TOP_SOUTH_UM = $(MACRO_ROWS_HALO_Y)
export TOP_CENTER_UM := $(call top_calc,$(TOP_CENTER_ROWS_UM) + 2 * $(MACRO_ROWS_HALO_Y))
# The core's height holds the bank column with its center strip and the margins above and below
# it. With 30 um of rows in the center strip, utilization starts at 60%.
export TOP_CORE_HEIGHT_UM := $(call top_calc,4 * $(TOP_BANK_HEIGHT) + 2 * $(TOP_BANK_CHANNEL_UM) + $(TOP_CENTER_UM) \
  + 2 * $(MACRO_ROWS_HALO_Y))
TOP_BANKS_UM := $(call top_calc,2 * $(TOP_BANK_WIDTH) + $(TOP_SPINE_UM))
endif
# core width rounded up to whole pairs of sites (0.108 um)
TOP_CORE_WIDTH := $(shell awk 'BEGIN {w = $(TOP_WEST_UM) + $(TOP_BANKS_UM) + $(TOP_EAST_UM); \
  n = int(w / 0.108); if (n * 0.108 < w) n++; printf "%.3f", n * 0.108}')
TOP_DIE_WIDTH := $(call top_calc,$(TOP_CORE_WIDTH) + 2 * $(TOP_MARGIN_UM))
TOP_DIE_HEIGHT := $(call top_calc,$(TOP_CORE_HEIGHT_UM) + 2 * $(TOP_EDGE_MARGIN_UM))
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = $(call top_calc,$(TOP_MARGIN_UM) - $(TOP_BAND_UM)) $(TOP_EDGE_MARGIN_UM) \
  $(call top_calc,$(TOP_CORE_WIDTH) + $(TOP_MARGIN_UM)) \
  $(call top_calc,$(TOP_CORE_HEIGHT_UM) + $(TOP_EDGE_MARGIN_UM))
TOP_CENTER_X := $(call top_calc,$(TOP_DIE_WIDTH) / 2)
TOP_CENTER_Y := $(call top_calc,$(TOP_DIE_HEIGHT) / 2)
# the west strip's rows, from the streams' margin to the first bank column's
TOP_WEST_STRIP_X := $(call top_calc,$(TOP_MARGIN_UM) + $(TOP_STREAM_WIDTH) + $(MACRO_ROWS_HALO_X))
TOP_WEST_STRIP_END := $(call top_calc,$(TOP_WEST_STRIP_X) + $(TOP_WEST_ROWS_UM))
ifeq ($(OUTLINE),third)
# North and south rows: the west strip's ends, and on the north edge one island of 80 um under the
# descriptor and MAC event pins for the registers held beside them.
export TOP_EDGE_ROWS_UM := $(TOP_NORTH_ROWS_UM)
export TOP_SOUTH_ROW_SPANS = {0 $(TOP_WEST_STRIP_END)}
export TOP_NORTH_ROW_SPANS = {0 $(TOP_WEST_STRIP_END)} \
  {$(call top_calc,$(TOP_CENTER_X) - 40) $(call top_calc,$(TOP_CENTER_X) + 40)}
endif
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# partitions
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macro_place.tcl
# The channels between partition rows hold no rows, and the west strip's rows of 14 um still get
# taps.
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# placement
# At a target density of 0.68 the placer spread about 2,000 of the context table's cells and half
# the descriptor queue from the center strip into the west strip, where the crossbar's nets then
# took detours of up to 300 um (setup -278 ps routed). A denser target keeps them in the strip.
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_place_skip_io_post.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place_pre.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/top_resize_post.tcl
export TOP_SCAN_CHAINS = {scan_in[0] scan_out[0] u_bank0} {scan_in[1] scan_out[1] u_bank1} \
  {scan_in[2] scan_out[2] u_bank2} {scan_in[3] scan_out[3] u_bank3} \
  {scan_in[4] scan_out[4] u_bank4} {scan_in[5] scan_out[5] u_bank5} \
  {scan_in[6] scan_out[6] u_bank6} {scan_in[7] scan_out[7] u_bank7} \
  {scan_in[8] scan_out[8] u_stream0} {scan_in[9] scan_out[9] u_stream1} \
  {scan_in[10] scan_out[10] u_stream2} {scan_in[11] scan_out[11] u_stream3} \
  {scan_in[12] scan_out[12] core_clk} {scan_in[13] scan_out[13] core_clk} \
  {scan_in[14] scan_out[14] core_clk} {scan_in[15] scan_out[15] ring_clk}
export TOP_SCAN_SYNC_FIRST = *sync*meta*

# pins by interface, placed against the first placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
TOP_EAST_HALF := $(call top_calc,$(TOP_DIE_WIDTH) / 2 + 10)
TOP_EAST_END := $(call top_calc,$(TOP_DIE_WIDTH) - 10)
ifeq ($(OUTLINE),third)
# core_clk stands at the south end of the west strip, so that the clock trunk runs in rows all the
# way to its root (see the clock tree below). The llr spans face each stream's own west pins, at 8
# to 62 um of its height, with the streams placed as flow/scripts/top_macro_place.tcl puts them. The
# descriptor pins and the MAC event pins stand over the north island at the die centre, above the
# descriptor queue and the context table.
TOP_CLOCK_X := $(call top_calc,$(TOP_WEST_STRIP_X) + $(TOP_WEST_ROWS_UM) / 2 - 1)
TOP_STREAM_STEP := $(call top_calc,int(($(TOP_STREAM_HEIGHT) + $(TOP_CHANNEL_UM)) / 2.16 + 1 - 1e-6) * 2.16)
TOP_STREAM_START := $(call top_calc,int(($(TOP_EDGE_MARGIN_UM) + $(TOP_CORE_HEIGHT_UM) - ($(TOP_CORE_HEIGHT_UM) \
  - 3 * $(TOP_STREAM_STEP) - $(TOP_STREAM_HEIGHT)) / 2 - $(TOP_STREAM_HEIGHT)) / 2.16) * 2.16)
top_llr = $(if $(1),{left $(call top_calc,$(TOP_STREAM_START) - $(1) * $(TOP_STREAM_STEP) + 8) \
  $(call top_calc,$(TOP_STREAM_START) - $(1) * $(TOP_STREAM_STEP) + 62) {llr$(1)_*}})
TOP_LLR_SIDES = $(call top_llr,0) $(call top_llr,1) $(call top_llr,2) $(call top_llr,3)
TOP_DESC_START := $(call top_calc,$(TOP_CENTER_X) - 36)
TOP_DESC_END := $(call top_calc,$(TOP_CENTER_X) + 4)
TOP_MAC_START := $(call top_calc,$(TOP_CENTER_X) + 8)
TOP_MAC_END := $(call top_calc,$(TOP_CENTER_X) + 36)
TOP_SCAN_START = 10
TOP_SCAN_END := $(call top_calc,$(TOP_WEST_STRIP_X) - 2)
TOP_RSP_END := $(call top_calc,$(TOP_CENTER_Y) + 40)
else
# core_clk at the middle of the south edge. The descriptor pins stand over the spine, where the
# descriptor queue is placed, and the MAC event pins just east of them, where their output
# registers stand in the spine.
TOP_CLOCK_X := $(call top_calc,$(TOP_DIE_WIDTH) / 2 - 1)
TOP_LLR_SIDES = {left 252 309 {llr0_*}} {left 174 231 {llr1_*}} {left 96 153 {llr2_*}} {left 17 75 {llr3_*}}
TOP_SPINE_X := $(call top_calc,$(TOP_MARGIN_UM) + $(TOP_WEST_UM) + $(TOP_BANK_WIDTH) + $(TOP_SPINE_UM) / 2)
TOP_DESC_START := $(call top_calc,$(TOP_SPINE_X) - 60)
TOP_DESC_END := $(call top_calc,$(TOP_SPINE_X) + 60)
TOP_MAC_START := $(call top_calc,$(TOP_SPINE_X) + 64)
TOP_MAC_END := $(call top_calc,$(TOP_SPINE_X) + 100)
TOP_SCAN_START = 10
TOP_SCAN_END = 232
TOP_RSP_END := $(call top_calc,$(TOP_CENTER_Y) + 60)
endif
# The readout controller and the gather sit at the east end of the center strip, so the request
# pins stand just south of it and the response pins across it.
TOP_REQ_START := $(call top_calc,$(TOP_CENTER_Y) - 44)
TOP_REQ_END := $(call top_calc,$(TOP_CENTER_Y) - 24)
TOP_RSP_START := $(call top_calc,$(TOP_CENTER_Y) - 20)
export PIN_SIDES = {bottom $(TOP_CLOCK_X) $(call top_calc,$(TOP_CLOCK_X) + 2) {core_clk}} $(TOP_LLR_SIDES) \
  {top $(TOP_DESC_START) $(TOP_DESC_END) {desc_*}} {top $(TOP_MAC_START) $(TOP_MAC_END) {mac_*}} \
  {right $(TOP_REQ_START) $(TOP_REQ_END) {rd_req_*}} {right $(TOP_RSP_START) $(TOP_RSP_END) {rd_rsp_*}} \
  {bottom $(TOP_SCAN_START) $(TOP_SCAN_END) {core_rst_n scan_*}} {bottom $(TOP_EAST_HALF) $(TOP_EAST_END) {ring_*}}

# The port registers stay on the registers' tree here. A tree of their own, brought near the
# neighbours' 640 ps, padded the gather's output registers with some 5,400 hold cells at the east end
# of the third outline's center strip, where detailed routing stalled, and a later registers' tree
# brought the reference register to 659 ps and the worst inner path to -244 ps before the ECO (run
# record 031_closing_third_outline).
# Clock tree. core_clk runs from its port at the middle of the south edge up the spine's rows to
# a root at the die centre, through TOP_CLOCK_TRUNK_CELL inverters. Below the root the builder
# grows one tree for the twelve partition clock pins and one for the top's registers, from their
# own TOP_CLOCK_BRANCH_CELL roots, and gets no skew limit (-max_skew 0), so that the repair after
# it keeps the trees as the hook leaves them. The hook delays the earlier tree to the later one,
# then each partition pin until its arrival plus the partition's own latency at SS, the mean over
# its flops that its abstract reports with the edge that the top delivers, meets the mean arrival
# at the top's registers within TOP_CLOCK_BALANCE_PS. A delay chain at the root then brings that
# mean to TOP_CLOCK_ARRIVAL_PS, as near the neighbours' 640 ps as the insertion limit of 640 ps on
# the latest sink allows. The hook measures on placement parasitics. Routed and extracted, the mean
# comes about 10 ps later than the hook's figure and the latest sink 60 ps after the mean. An early
# tree costs every port twice: inputs lose setup time to the neighbours' later launch, and outputs
# take hold cells on the way out. With an aim of 545 ps one delay cell left the mean at 533 ps, the
# port registers at 582 to 597 ps and seven hold cells on each readout output, which then missed
# setup by 27 ps (run record 037_top_timing_repairs).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CLOCK = core_clk
export TOP_CLOCK_CORNER = slow
export TOP_CLOCK_ARRIVAL_PS = 552
export TOP_CLOCK_BALANCE_PS = 30
export TOP_CLOCK_ROOT = clock_root
export TOP_CLOCK_PARTITIONS = clock_partitions
export TOP_CLOCK_REGISTERS = clock_registers
export TOP_CLOCK_TRUNK_CELL = INVx11_ASAP7_75t_L
export TOP_CLOCK_BRANCH_CELL = BUFx24_ASAP7_75t_L
ifeq ($(OUTLINE),third)
# The trunk runs up the west strip's rows and east along the center strip to a root 40 um west of
# the die centre. A hop over bank 3 from a port at the middle of the south edge has no rows for a
# repeater and was estimated 40 ps slower than the built trunk. The root's offset shortens the
# streams' branches, the longest, and lengthens the east banks' branches, which are shorter.
export TOP_CLOCK_SPINE_X := $(call top_calc,$(TOP_CLOCK_X) + 1)
export TOP_CLOCK_ROOT_WEST_UM = 40
else
export TOP_CLOCK_SPINE_X := $(TOP_SPINE_X)
endif
export CTS_ARGS = -clk_nets {$(TOP_CLOCK_REGISTERS)_out $(TOP_CLOCK_PARTITIONS)_out ring_clk} -max_skew 0 -no_timing
top_latency = $(shell awk '/^clock latency slow flops:/ {for (i = 1; i < NF; i++) if ($$i == "mean") \
  {sub(",", "", $$(i + 1)); print $$(i + 1)}}' $(1)/logs/abstract_slow.log 2>/dev/null)
TOP_BANK_LATENCY := $(call top_latency,$(BANK_DIR))
TOP_STREAM_LATENCY := $(call top_latency,$(STREAM_DIR))
ifeq ($(and $(TOP_BANK_LATENCY),$(TOP_STREAM_LATENCY)),)
$(error the partitions' abstract logs in $(BANK_DIR)/logs and $(STREAM_DIR)/logs give no clock latency)
endif
export TOP_PARTITION_LATENCY = {hsb_bank $(TOP_BANK_LATENCY)} {hsb_stream $(TOP_STREAM_LATENCY)}
# The banks are balanced 10 ps before the top's mean, within the 30 ps that the balance allows. Their
# own spread of 25 ps puts the latest sink of the die in a bank, while the streams and the top's
# port registers, whose setup counts from the neighbours' 640 ps, want the mean as late as it is.
export TOP_PARTITION_OFFSET = {hsb_bank -10}
export HOLD_SLACK_MARGIN = 10

# routing; M8 and M9 carry the supply mesh only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global routing leaves about 300 gcell edges over its derated capacity, at most 5 tracks each, where
# the strips meet, though no edge is short of real tracks. Detailed routing clears them in its first
# iterations, so the global route goes on to it rather than stopping (run record 015).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl

# ECO after routing: timing repair on the routed top's extracted parasitics, then an incremental
# route (flow/scripts/top_eco.tcl). The margins cover the few picoseconds between the flow's
# timing, with the partitions as abstracts, and flat timing.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L
export ECO_ROUTE_ITERATIONS = 64
export ECO_ROUTE_CALLS = 3
# margin (%) below the slew and capacitance limits in the ECO's last slew and load repair
export ECO_SLEW_MARGIN = 5
# The registers' tree, even on estimated wires, spread over 50 ps routed; the ECO evens it out to
# this skew (ps) before its repairs.
export ECO_TREE_MAX_SKEW = 25
