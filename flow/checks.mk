# Own checks that the sign-off command does not make: scan shift, reset from unknown, hold-buffer
# area, SLVT share, channel widths and the top's static drop with the partitions' power spread over
# their pins, each with a failing case. make -k checks check-cases

CHECK_BUILD = build/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS = $(addprefix --lef $(CHECK_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
CHECK_TECH_LEF = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef

# inputs: the partitions' routed netlists and layouts; the top as placed until it is routed
BANK_NETLIST ?= build/hsb_bank/orfs/results/asap7/hsb_bank/base/6_final.v
STREAM_NETLIST ?= build/hsb_stream/orfs/results/asap7/hsb_stream/base/6_final.v
TOP_NETLIST ?= build/umbrail_hsb/place.v
BANK_LAYOUT ?= build/hsb_bank/final
STREAM_LAYOUT ?= build/hsb_stream/final
TOP_LAYOUT ?= build/umbrail_hsb/place
TOP_HOLD_LAYOUT ?= build/umbrail_hsb/final
PARTITION_LEFS = build/hsb_bank/hsb_bank.lef build/hsb_stream/hsb_stream.lef
SRAM_MODEL = tb/macros/fakeram_256x64.v

.PHONY: checks check-cases check-scan check-scan-bank check-scan-stream check-scan-top check-reset-x \
        check-hold-area check-slvt check-channels check-scan-case check-reset-x-case check-hold-area-case \
        check-slvt-case check-channels-case check-utilization-case

checks: check-scan check-reset-x check-hold-area check-slvt check-channels check-ir-spread
check-cases: check-scan-case check-reset-x-case check-hold-area-case check-slvt-case check-channels-case \
             check-utilization-case check-ir-spread-case views-check-case

# the last verdict line of a log, with or without its figures after a colon: $(call verdict,WORD,LOG),
# right after the command that wrote LOG
verdict = status=$$?; last=$$(grep -E "^$(1) (PASS|FAIL)" $(2) | tail -1); \
  echo "$${last:-$(1) FAIL: no verdict in $(2)} (exit $$status)"; \
  [ $$status -eq 0 ] && [ "$${last%%:*}" = "$(1) PASS" ] || { grep -m 5 -E "^ERROR|error" $(2); false; }

# cell models in the netlists' flavours
CELL_MODELS = $(CHECK_BUILD)/asap7_cells.v
$(CELL_MODELS): flow/scripts/check_cell_models.py
	mkdir -p $(CHECK_BUILD)
	python3 flow/scripts/check_cell_models.py --flavour L --flavour SL --out $@ \
	  $(sort $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) $(CHECK_PLATFORM)/verilog/stdcell/empty.v

# Scan shift: the chains are traced in the netlist for their length and inversion, then a pattern
# is shifted through them. $(call scan_run,NAME,TOP,TRACE OPTIONS,NETLISTS,BENCH)
scan_run = rm -f $(CHECK_BUILD)/scan_$(1).log; \
  python3 flow/scripts/check_scan_chains.py --top $(2) $(3) --args $(CHECK_BUILD)/scan_$(1).args $(4) \
    > $(CHECK_BUILD)/scan_$(1).trace.log; status=$$?; cat $(CHECK_BUILD)/scan_$(1).trace.log; [ $$status -eq 0 ] || exit 1; \
  $(call sim_gates,$(CELL_MODELS) $(SRAM_MODEL) $(4) tb/scan_chain_check.sv $(5),$(basename $(notdir $(5))), \
    -f $(CHECK_BUILD)/scan_$(1).args) > $(CHECK_BUILD)/scan_$(1).log 2>&1; \
  $(call verdict,SCAN,$(CHECK_BUILD)/scan_$(1).log)

check-scan: check-scan-bank check-scan-stream check-scan-top

check-scan-bank: $(CELL_MODELS) $(BANK_NETLIST)
	@echo "scan shift, bank"
	@$(call scan_run,bank,hsb_bank,,$(BANK_NETLIST),tb/scan_bank_tb.sv)

check-scan-stream: $(CELL_MODELS) $(STREAM_NETLIST)
	@echo "scan shift, stream"
	@$(call scan_run,stream,hsb_stream,,$(STREAM_NETLIST),tb/scan_stream_tb.sv)

check-scan-top: $(CELL_MODELS) $(TOP_NETLIST) $(BANK_NETLIST) $(STREAM_NETLIST)
	@echo "scan shift, top"
	@$(call scan_run,top,umbrail_hsb,--chains 16,$(TOP_NETLIST) $(BANK_NETLIST) $(STREAM_NETLIST),tb/scan_top_tb.sv)

# The chain traces whole, and only the shift shows the flop whose SE is tied low.
check-scan-case: $(CELL_MODELS)
	@echo "scan shift, failing case"
	@! ( $(call scan_run,case,hsb_bank,,tests/cases/scan_shift/se_tied_low.v,tb/scan_bank_tb.sv) )
	grep -x "SCAN CHAINS PASS: 1 chains traced" $(CHECK_BUILD)/scan_case.trace.log
	grep -x "SCAN FAIL" $(CHECK_BUILD)/scan_case.log

# Reset from unknown: each reset at its own minimum length, then both held until the ring's ends,
# on the top's netlist with the partitions' and on the RTL. $(call reset_run,NAME,ORDER,SIMULATE,FILES)
reset_run = $(call $(3),$(4) tb/reset_x_tb.sv,reset_x_tb,+reset=$(2)) > $(CHECK_BUILD)/reset_x_$(1)_$(2).log 2>&1; \
  $(call verdict,RESET X,$(CHECK_BUILD)/reset_x_$(1)_$(2).log)
RESET_X_GATES = $(CELL_MODELS) $(SRAM_MODEL) $(TOP_NETLIST) $(BANK_NETLIST) $(STREAM_NETLIST)

check-reset-x: $(CELL_MODELS) $(TOP_NETLIST) $(BANK_NETLIST) $(STREAM_NETLIST)
	@failed=0; \
	for order in own together; do \
	  echo "netlist, resets $$order:"; ( $(call reset_run,gates,$$order,sim_gates,$(RESET_X_GATES)) ) || failed=1; \
	  echo "RTL, resets $$order:"; ( $(call reset_run,rtl,$$order,sim_check,$(SIM_RTL) $(SIM_MODELS)) ) || failed=1; \
	done; \
	exit $$failed

# rd_rsp_valid comes from a flop without reset in this case, and must be the only output named.
check-reset-x-case:
	mkdir -p $(CHECK_BUILD)
	@echo "reset from unknown, failing case"
	@! ( $(call reset_run,case,own,sim_check,tests/cases/reset_x/unreset_valid.sv) )
	grep -x "RESET X FAIL" $(CHECK_BUILD)/reset_x_case_own.log
	! grep "^ERROR: .*after reset: " $(CHECK_BUILD)/reset_x_case_own.log | grep -v "rd_rsp_valid is x"

# Hold buffers under 7% of the cell area, from each level's database after hold repair
HOLD_AREA_LIMIT = 7
hold_run = DB_IN=$(abspath $(1)) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) $(call layout_script,flow/scripts/hold_buffer_area.tcl) \
    > $(2) 2>&1; status=$$?; grep "^hold buffers: [0-9]* cells" $(2); (exit $$status); $(call verdict,HOLD AREA,$(2))

check-hold-area:
	@mkdir -p $(CHECK_BUILD)
	@failed=0; \
	echo "hold area, bank"; ( $(call hold_run,$(BANK_LAYOUT).odb,$(CHECK_BUILD)/hold_area_bank.log) ) || failed=1; \
	echo "hold area, stream"; ( $(call hold_run,$(STREAM_LAYOUT).odb,$(CHECK_BUILD)/hold_area_stream.log) ) || failed=1; \
	echo "hold area, top"; ( $(call hold_run,$(TOP_HOLD_LAYOUT).odb,$(CHECK_BUILD)/hold_area_top.log) ) || failed=1; \
	exit $$failed

check-hold-area-case:
	mkdir -p build/cases/hold_area
	CASE_LEFS="$(CHECK_TECH_LEF) $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
	CASE_DEF=tests/cases/hold_area/hold_heavy.def CASE_DB=$(abspath build/cases/hold_area/hold_heavy.odb) \
	  $(call layout_script,flow/scripts/check_case_db.tcl) > build/cases/hold_area/db.log 2>&1
	@echo "hold area, failing case"
	@! ( $(call hold_run,build/cases/hold_area/hold_heavy.odb,build/cases/hold_area/hold.log) )
	grep -x "HOLD AREA FAIL: hold buffers take 8.13% of the cell area, the limit is 7%" build/cases/hold_area/hold.log

# SLVT at most 25% of the standard cells of each level
SLVT_CHECK = python3 flow/scripts/check_slvt_share.py $(CHECK_CELL_LEFS)
check-slvt:
	@failed=0; \
	$(SLVT_CHECK) --level bank --def $(BANK_LAYOUT).def --lef $(CHECK_PLATFORM)/lef/fakeram_256x64.lef || failed=1; \
	$(SLVT_CHECK) --level stream --def $(STREAM_LAYOUT).def || failed=1; \
	$(SLVT_CHECK) --level top --def $(TOP_LAYOUT).def $(addprefix --lef ,$(PARTITION_LEFS)) || failed=1; \
	exit $$failed

check-slvt-case:
	mkdir -p $(CHECK_BUILD)
	! $(SLVT_CHECK) --level case --def tests/cases/slvt/slvt_heavy.def > $(CHECK_BUILD)/slvt_case.log
	grep -x "SLVT FAIL: case: 30.0% of the cells, limit 25%" $(CHECK_BUILD)/slvt_case.log

# plain channels between the top's partitions, stacked or side by side, 12 um at most
CHANNEL_CHECK = python3 flow/scripts/check_channels.py --partition hsb_bank=8 --partition hsb_stream=4
check-channels: $(TOP_LAYOUT).def
	$(CHANNEL_CHECK) --def $< $(addprefix --lef ,$(PARTITION_LEFS))

check-channels-case:
	mkdir -p $(CHECK_BUILD)
	! $(CHANNEL_CHECK) --def tests/cases/channels/wide_channel.def --lef tests/cases/channels/partition_outlines.lef \
	  > $(CHECK_BUILD)/channels_case.log
	grep -x "CHANNELS FAIL: .*limit 12 um; u_bank2/u_bank1 14.012 um" $(CHECK_BUILD)/channels_case.log
	! $(CHANNEL_CHECK) --def tests/cases/channels/wide_column_gap.def --lef tests/cases/channels/third_outlines.lef \
	  > $(CHECK_BUILD)/channels_column_case.log
	grep -x "CHANNELS FAIL: .*limit 12 um; u_bank2|u_bank4 13.968 um, u_bank3|u_bank5 13.968 um" \
	  $(CHECK_BUILD)/channels_column_case.log

# Utilization is judged by check-partition-floorplans and check-top-floorplan at the start of
# placement. This case fails it on 75% of a stream's rows, and for that reason alone.
check-utilization-case:
	mkdir -p $(CHECK_BUILD)
	! python3 flow/check_floorplan.py --level stream --config flow/hsb_stream/config.mk --stage start \
	  --def tests/cases/utilization/crowded_rows.def --lef $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) \
	  > $(CHECK_BUILD)/utilization_case.log
	grep -x "FLOORPLAN FAIL: utilization" $(CHECK_BUILD)/utilization_case.log

# Static drop of the top, at most 2.5% on either rail, with each partition instance's power spread
# over pieces of its supply pins (flow/scripts/ir_spread.tcl). It runs in OpenROAD, whose solver
# the sign-off's drop item uses, so that the one change from that item is the spread. The router's
# own solver shares a macro pin's current over its shapes by itself, so it cannot show the item's
# figures with whole pins. Partitions count at their own runs' power in runs/signoff.csv, and the
# top's own cells as the sign-off's power item counts them (IR_CELL_POWER, from its workload). The
# streams' Liberty views carry no power, so that item counts them only once their own runs have
# passed. Without IR_CELL_POWER the top's cells share IR_TOP_MW, the top's own power on the layout of
# 28e873b, by their power at the typical corner at an input activity of 0.1. Each bump feed point is
# a source of 0.2 um, which takes the solver's nearest M9 node alone, as 0.02 um does.
IR_BUILD = $(CHECK_BUILD)/ir_spread
IR_TOOL = openroad -no_splash -threads $(CHECK_THREADS) -exit
IR_LAYOUT ?= build/umbrail_hsb/final.def
IR_CELL_POWER ?= build/signoff/umbrail_hsb/power/instances.tsv
IR_TOP_MW = 96.32
IR_PIECE_UM = 2.7
ir_power = $(shell awk -F, '$$1 == "$(1)" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)
IR_PARTITIONS = hsb_bank build/hsb_bank/hsb_bank.lef $(call ir_power,hsb_bank) \
                hsb_stream build/hsb_stream/hsb_stream.lef $(call ir_power,hsb_stream)
IR_SETTINGS = IR_DEF=$(IR_LAYOUT) IR_TECH_LEF=$(CHECK_TECH_LEF) \
  IR_CELL_LEFS="$(addprefix $(CHECK_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)" \
  IR_LIBS="$(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*" \
  IR_SETRC=$(CHECK_PLATFORM)/setRC.tcl IR_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules \
  IR_SUPPLY=0.7 IR_LIMIT_PCT=2.5 IR_SOURCE_UM=0.2 IR_TOP_MW=$(IR_TOP_MW) IR_PARTITIONS="$(IR_PARTITIONS)"

# $(call ir_run,NAME,SETTINGS): one run into $(IR_BUILD)/NAME, with its drop lines and verdict
ir_run = mkdir -p $(IR_BUILD)/$(1); \
  $(IR_SETTINGS) IR_OUT=$(IR_BUILD)/$(1) $(2) $(IR_TOOL) flow/scripts/ir_spread.tcl > $(IR_BUILD)/$(1).log 2>&1; \
  status=$$?; grep -E "^drop " $(IR_BUILD)/$(1).log; (exit $$status); $(call verdict,IR SPREAD,$(IR_BUILD)/$(1).log)

.PHONY: check-ir-spread check-ir-spread-whole check-ir-spread-case
check-ir-spread: $(IR_LAYOUT)
	@echo "static drop, partitions spread over their pins"
	@$(call ir_run,spread,IR_BUMPS=signoff/umbrail_hsb.bumps.toml IR_PIECE_UM=$(IR_PIECE_UM) IR_CELL_POWER=$(IR_CELL_POWER))

# The same with the partitions' pins whole, which sets the check up as the sign-off's item: each
# partition is loaded at the centre of its pin rectangles. It reads about 0.04% under that item on
# the layouts of run records 034 and 036, so it cannot stand for the item.
check-ir-spread-whole: $(IR_LAYOUT)
	@echo "static drop, partitions' pins whole"
	@$(call ir_run,whole,IR_BUMPS=signoff/umbrail_hsb.bumps.toml IR_PIECE_UM=0 IR_CELL_POWER=$(IR_CELL_POWER))

# Fed from the bumps of the die's centre column alone, the spread layout must fail on both rails.
# The case shares the top's power by activity, so that it needs no sign-off run.
check-ir-spread-case: $(IR_LAYOUT)
	@echo "static drop, failing case"
	@! ( $(call ir_run,case,IR_BUMPS=tests/cases/ir_spread/centre_column.bumps.toml IR_PIECE_UM=$(IR_PIECE_UM) IR_CELL_POWER=) )
	grep -E "^IR SPREAD FAIL: VDD [0-9.]+%, VSS [0-9.]+% against 2.5%$$" $(IR_BUILD)/case.log
