# Own checks that the sign-off command does not make: hold-buffer area, SLVT share and channel
# widths, each with a failing case. make -k checks check-cases

CHECK_BUILD = build/checks
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS = $(addprefix --lef $(CHECK_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
CHECK_TECH_LEF = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef

# inputs: the partitions' routed layouts; the top as placed until it is routed
BANK_LAYOUT ?= build/hsb_bank/final
STREAM_LAYOUT ?= build/hsb_stream/final
TOP_LAYOUT ?= build/umbrail_hsb/place
TOP_HOLD_LAYOUT ?= build/umbrail_hsb/final
PARTITION_LEFS = build/hsb_bank/hsb_bank.lef build/hsb_stream/hsb_stream.lef

.PHONY: checks check-cases check-hold-area check-slvt check-channels check-hold-area-case check-slvt-case \
        check-channels-case check-utilization-case

checks: check-hold-area check-slvt check-channels
check-cases: check-hold-area-case check-slvt-case check-channels-case check-utilization-case

# the last verdict line of a log: $(call verdict,WORD,LOG), right after the command that wrote LOG
verdict = status=$$?; last=$$(grep -E "^$(1) (PASS|FAIL)" $(2) | tail -1); \
  echo "$${last:-$(1) FAIL: no verdict in $(2)} (exit $$status)"; \
  [ $$status -eq 0 ] && [ "$$last" = "$(1) PASS" ] || { grep -m 5 -E "^ERROR|error" $(2); false; }

# Hold buffers under 7% of the cell area, from each level's database after hold repair
HOLD_AREA_LIMIT = 7
hold_run = DB_IN=$(abspath $(1)) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) $(call layout_script,flow/scripts/hold_buffer_area.tcl) \
    > $(2) 2>&1; status=$$?; grep "^hold buffers: [0-9]* cells" $(2); (exit $$status); $(call verdict,HOLD AREA,$(2))

check-hold-area:
	mkdir -p $(CHECK_BUILD)
	failed=0; \
	( $(call hold_run,$(BANK_LAYOUT).odb,$(CHECK_BUILD)/hold_area_bank.log) ) || failed=1; \
	( $(call hold_run,$(STREAM_LAYOUT).odb,$(CHECK_BUILD)/hold_area_stream.log) ) || failed=1; \
	( $(call hold_run,$(TOP_HOLD_LAYOUT).odb,$(CHECK_BUILD)/hold_area_top.log) ) || failed=1; \
	exit $$failed

check-hold-area-case:
	mkdir -p build/cases/hold_area
	CASE_LEFS="$(CHECK_TECH_LEF) $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
	CASE_DEF=tests/cases/hold_area/hold_heavy.def CASE_DB=$(abspath build/cases/hold_area/hold_heavy.odb) \
	  $(call layout_script,flow/scripts/check_case_db.tcl) > build/cases/hold_area/db.log 2>&1
	! ( $(call hold_run,build/cases/hold_area/hold_heavy.odb,build/cases/hold_area/hold.log) )
	grep -x "HOLD AREA FAIL: hold buffers take 8.13% of the cell area, the limit is 7%" build/cases/hold_area/hold.log

# SLVT at most 25% of the standard cells of each level
SLVT_CHECK = python3 flow/scripts/check_slvt_share.py $(CHECK_CELL_LEFS)
check-slvt:
	failed=0; \
	$(SLVT_CHECK) --level bank --def $(BANK_LAYOUT).def --lef $(CHECK_PLATFORM)/lef/fakeram_256x64.lef || failed=1; \
	$(SLVT_CHECK) --level stream --def $(STREAM_LAYOUT).def || failed=1; \
	$(SLVT_CHECK) --level top --def $(TOP_LAYOUT).def $(addprefix --lef ,$(PARTITION_LEFS)) || failed=1; \
	exit $$failed

check-slvt-case:
	mkdir -p $(CHECK_BUILD)
	! $(SLVT_CHECK) --level case --def tests/cases/slvt/slvt_heavy.def > $(CHECK_BUILD)/slvt_case.log
	grep -x "SLVT FAIL: case: 30.0% of the cells, limit 25%" $(CHECK_BUILD)/slvt_case.log

# channels between stacked partitions at the top, 12 um at most
CHANNEL_CHECK = python3 flow/scripts/check_channels.py --partition hsb_bank=8 --partition hsb_stream=4
check-channels: $(TOP_LAYOUT).def
	$(CHANNEL_CHECK) --def $< $(addprefix --lef ,$(PARTITION_LEFS))

check-channels-case:
	mkdir -p $(CHECK_BUILD)
	! $(CHANNEL_CHECK) --def tests/cases/channels/wide_channel.def --lef tests/cases/channels/partition_outlines.lef \
	  > $(CHECK_BUILD)/channels_case.log
	grep -x "CHANNELS FAIL: .*limit 12 um; u_bank2/u_bank1 14.012 um" $(CHECK_BUILD)/channels_case.log

# Utilization is judged by check-partition-floorplans and check-top-floorplan at the start of
# placement. This case fails it on 75% of a stream's rows, and for that reason alone.
check-utilization-case:
	mkdir -p $(CHECK_BUILD)
	! python3 flow/check_floorplan.py --level stream --config flow/hsb_stream/config.mk --stage start \
	  --def tests/cases/utilization/crowded_rows.def --lef $(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) \
	  > $(CHECK_BUILD)/utilization_case.log
	grep -x "FLOORPLAN FAIL: utilization" $(CHECK_BUILD)/utilization_case.log
