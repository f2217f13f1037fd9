# Tools and the make rules that run them, for any level: make synth|floorplan|place LEVEL=name.
# A level has designs/LEVEL.json (sources, macros, constraints) and flow/LEVEL/config.mk.

# tools
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SYNTH_TOOL = gatesyn
PNR_TOOL = /usr/local/bin/laypnr
PICTURE_TOOL = openroad
# the router's own settings for the top, which its hooks source (see the file)
ROUTER_SETTINGS = tools/router_settings.tcl
# the ECO's clock tree step on the routed top, in the router's own command (see the file)
ROUTER_ECO_TREE = tools/router_eco_tree.tcl
PYTHON = python3
# Threads of each level's layout steps, pinned, since a run repeats exactly only at the same count:
# 4 for a partition and 8 for the top, in a build and in CI alike.
THREADS = $(if $(filter umbrail_hsb,$(LEVEL)),8,4)

# level
LEVEL ?= hsb_bank
LEVEL_BUILD = build/$(LEVEL)
LEVEL_JSON = $(if $(filter umbrail_hsb,$(LEVEL)),design.json,designs/$(LEVEL).json)
LEVEL_CONFIG = flow/$(LEVEL)/config.mk
json = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(LEVEL_JSON)")); print(" ".join($(1)))')
LEVEL_FILES = $(call json,d["files"])
LEVEL_SDC = $(call json,d["flow"]["sdc"][:1])
LEVEL_MACROS = $(call json,d["macros"] or [])

# synthesis libraries: slow corner, LVT first, then SLVT, macros last
SYNTH_GROUPS = AO INVBUF OA SEQ SIMPLE
lib_of = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_SS_nldm_*.lib*))
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(foreach group,$(SYNTH_GROUPS),$(call lib_of,$(group),$(vt)))) \
             $(foreach macro,$(LEVEL_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/$(macro).lib build/$(macro)/$(macro)_slow.lib)))
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach macro,$(LEVEL_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef build/$(macro)/$(macro).lef)))
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
SYNTH_EFFORT ?= medium
SYNTH_TREE_LATENCY ?=
SYNTH_FIGURES ?=
# The top's paths between the table, the crossbar, the readout controller and the ports cross the
# die: synthesis built them to the full period with ripple adders and wide gates, and they missed by
# 40 to 90 ps once routed. A tenth of the period stays free on such paths.
ifeq ($(LEVEL),umbrail_hsb)
SYNTH_FIGURES = margin_die 0.1
endif
# The stream partition's inputs and outputs pass logic on the partition's side of the budget, which
# counts from the registers' mean clock arrival. It is synthesized at high effort with no clock tree
# estimated ahead of its registers, so that the port delays count as the constraints write them.
ifeq ($(LEVEL),hsb_stream)
SYNTH_EFFORT = high
SYNTH_TREE_LATENCY = 0
endif

# the stock flow, run by the router, from the synthesized netlist
ORFS_WORK = $(abspath $(LEVEL_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
       OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) ROUTER_SETTINGS_TCL=$(abspath $(ROUTER_SETTINGS)) \
       ROUTER_ECO_TREE_TCL=$(abspath $(ROUTER_ECO_TREE)) \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
FLOW_SCRIPTS = flow/scripts
FLOORPLAN_HOOKS = $(addprefix $(FLOW_SCRIPTS)/,scan_swap.tcl macro_place.tcl pdn.tcl)
PLACE_HOOKS = $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl pins.tcl)
CTS_HOOKS = $(addprefix $(FLOW_SCRIPTS)/,cts_pre.tcl cts_post.tcl)
ifeq ($(LEVEL),umbrail_hsb)
FLOORPLAN_HOOKS += $(addprefix $(FLOW_SCRIPTS)/,top_macro_place.tcl top_pdn.tcl)
PLACE_HOOKS += $(addprefix $(FLOW_SCRIPTS)/,top_hold.tcl top_place_skip_io_post.tcl top_scan_stitch.tcl \
  top_global_place_pre.tcl top_resize_pre.tcl top_resize_post.tcl)
CTS_HOOKS += $(addprefix $(FLOW_SCRIPTS)/,top_cts_pre.tcl top_post_cts.tcl top_cts_report.tcl) $(ROUTER_SETTINGS)
endif
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(foreach macro,$(LEVEL_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef build/$(macro)/$(macro).lef)))

# database to DEF, in the router that wrote it
to_def = DB_IN=$(abspath $(1)) DEF_OUT=$(abspath $(2)) SCRIPTS=$(abspath $(FLOW_SCRIPTS)) \
         $(PNR_TOOL) -threads $(THREADS) -exit $(FLOW_SCRIPTS)/write_def.tcl

.PHONY: synth floorplan place cts route eco final picture overview
synth: $(LEVEL_BUILD)/synth.v
floorplan: $(LEVEL_BUILD)/floorplan.def
place: $(LEVEL_BUILD)/place.def
cts: $(LEVEL_BUILD)/cts.def
route: $(LEVEL_BUILD)/route.def
eco: $(LEVEL_BUILD)/eco.odb
final: $(LEVEL_BUILD)/final.def $(LEVEL_BUILD)/final.gds $(LEVEL_BUILD)/final.v
picture: $(LEVEL_BUILD)/final.png $(LEVEL_BUILD)/overview.png
overview: $(LEVEL_BUILD)/overview.png

$(LEVEL_BUILD)/synth.v: $(LEVEL_FILES) $(LEVEL_SDC) $(LEVEL_JSON) tools/synth.tcl tools/tools.mk
	mkdir -p $(LEVEL_BUILD)/logs
	for macro in $(LEVEL_MACROS); do \
	  test -e $(PLATFORM_DIR)/lib/NLDM/$$macro.lib || test -e build/$$macro/$${macro}_slow.lib \
	    || { echo "the slow Liberty view of $$macro is missing; build its level first"; exit 1; }; \
	done
	SYNTH_TOP=$(LEVEL) SYNTH_OUT=$@ SYNTH_REPORTS=$(LEVEL_BUILD)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(LEVEL_FILES)" SYNTH_SDC=$(LEVEL_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TREE_LATENCY=$(SYNTH_TREE_LATENCY) SYNTH_FIGURES="$(SYNTH_FIGURES)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(LEVEL_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(LEVEL_BUILD)/logs/synth.log; exit 1; }
	grep -h "FLOW-040" $(LEVEL_BUILD)/logs/synth.log || true

$(ORFS_RESULTS)/1_2_yosys.v: $(LEVEL_BUILD)/synth.v
	mkdir -p $(ORFS_RESULTS)
	cp $(LEVEL_BUILD)/synth.v $@
	cp $(LEVEL_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

$(LEVEL_BUILD)/floorplan.odb: $(ORFS_RESULTS)/1_2_yosys.v $(LEVEL_CONFIG) $(FLOORPLAN_HOOKS) $(LEVEL_SDC)
	cp $(LEVEL_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

$(LEVEL_BUILD)/place.odb: $(LEVEL_BUILD)/floorplan.odb $(PLACE_HOOKS)
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@

$(LEVEL_BUILD)/cts.odb: $(LEVEL_BUILD)/place.odb $(CTS_HOOKS)
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@

# global and detailed route, then filler cells
$(LEVEL_BUILD)/route.odb: $(LEVEL_BUILD)/cts.odb $(FLOW_SCRIPTS)/route_layers.tcl
	$(ORFS) do-route
	cp $(ORFS_RESULTS)/5_route.odb $@

# Timing repair on the routed level's extracted parasitics and an incremental route, from the
# router's database, which route.odb keeps
ECO_DIR = $(abspath $(LEVEL_BUILD))/eco
$(LEVEL_BUILD)/eco.odb: $(LEVEL_BUILD)/route.odb $(FLOW_SCRIPTS)/top_eco.tcl $(LEVEL_CONFIG) $(ROUTER_SETTINGS) \
  $(ROUTER_ECO_TREE)
	rm -f $@ $@.tmp
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_DB_IN=$(abspath $<) ECO_SDC_IN=$(abspath $(LEVEL_SDC)) ECO_DB_OUT=$(abspath $@).tmp \
	  ECO_ROUTE_DRC_IN=$(ORFS_REPORTS)/5_route_drc.rpt \
	  ECO_DIR=$(ECO_DIR) > $(LEVEL_BUILD)/logs/eco.log 2>&1 || { tail -20 $(LEVEL_BUILD)/logs/eco.log; exit 1; }
	mv $@.tmp $@
	grep "^ECO " $(LEVEL_BUILD)/logs/eco.log

# The ECO's routing check must fail on a route stopped after its first pass and on a net stripped of
# its wire (the reset port's).
.PHONY: eco-case
eco-case: $(LEVEL_BUILD)/route.odb
	! $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_case \
	  ECO_DB_IN=$(abspath $<) ECO_SDC_IN=$(abspath $(LEVEL_SDC)) ECO_DB_OUT=$(ECO_DIR)_case/eco.odb \
	  ECO_DIR=$(ECO_DIR)_case ECO_ROUTE_ITERATIONS=0 ECO_CASE_UNROUTE=core_rst_n \
	  ECO_ROUTE_DRC_IN=$(ORFS_REPORTS)/5_route_drc.rpt \
	  > $(LEVEL_BUILD)/logs/eco_case.log 2>&1
	grep "^ECO FAIL: [0-9]* router DRC markers" $(LEVEL_BUILD)/logs/eco_case.log
	grep "^ECO FAIL: 1 unrouted nets, such as core_rst_n" $(LEVEL_BUILD)/logs/eco_case.log
	test ! -e $(ECO_DIR)_case/eco.odb
	@echo "eco case: failed as expected"

# final database, report and GDS; those of the levels in ECO_LEVELS from their ECO, which takes the
# router's place
ECO_LEVELS = umbrail_hsb hsb_stream
FINAL_SOURCE = $(LEVEL_BUILD)/$(if $(filter $(ECO_LEVELS),$(LEVEL)),eco,route).odb
$(LEVEL_BUILD)/final.odb: $(FINAL_SOURCE)
	cp $< $(ORFS_RESULTS)/5_route.odb
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $@
	echo "$$(git rev-parse --short=7 HEAD)$$(git diff --quiet HEAD -- || echo -dirty)" > $(LEVEL_BUILD)/final.commit

$(LEVEL_BUILD)/final.gds: $(LEVEL_BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.gds $@

# routed netlist, scan stitched, without fillers and taps
$(LEVEL_BUILD)/final.v: $(LEVEL_BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.v $@

# abstract for the level above: LEF, and a timing view and SPEF for each corner, each corner in a
# session of its own
ABSTRACT_CORNERS = slow fast typ
ABSTRACT_SETTINGS =
# The top's views go to chip integration. Its configuration loads no typical libraries, so the
# typical view names them here, the partitions' typical views among them.
ifeq ($(LEVEL),umbrail_hsb)
TOP_TYP_LIBS = $(foreach vt,LVT SLVT,$(foreach group,$(SYNTH_GROUPS), \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))) \
  $(foreach level,hsb_bank hsb_stream,$(abspath build/$(level)/$(level)_typ.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ABSTRACT_SETTINGS = ABSTRACT_LATENCY=0 TYP_LIB_FILES="$(strip $(TOP_TYP_LIBS))"
endif
.PHONY: abstract
abstract: $(LEVEL_BUILD)/$(LEVEL).lef $(LEVEL_BUILD)/$(LEVEL).gds \
          $(foreach corner,$(ABSTRACT_CORNERS),$(LEVEL_BUILD)/$(LEVEL)_$(corner).lib $(LEVEL_BUILD)/$(LEVEL)_$(corner).spef)
	grep -h "^clock latency" $(foreach corner,$(ABSTRACT_CORNERS),$(LEVEL_BUILD)/logs/abstract_$(corner).log)

$(LEVEL_BUILD)/$(LEVEL)_%.lib: $(LEVEL_BUILD)/final.odb $(LEVEL_SDC) $(LEVEL_CONFIG) $(FLOW_SCRIPTS)/abstract.tcl \
  $(FLOW_SCRIPTS)/abstract_bands.tcl $(FLOW_SCRIPTS)/clock_latency.tcl
	rm -f $(ORFS_RESULTS)/$(LEVEL)_$*.lib $(ORFS_RESULTS)/$(LEVEL)_$*.spef
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* \
	  $(ABSTRACT_SETTINGS) > $(LEVEL_BUILD)/logs/abstract_$*.log 2>&1 || { tail -20 $(LEVEL_BUILD)/logs/abstract_$*.log; exit 1; }
	cp $(ORFS_RESULTS)/$(LEVEL)_$*.lib $@
	cp $(ORFS_RESULTS)/$(LEVEL)_$*.spef $(LEVEL_BUILD)/$(LEVEL)_$*.spef

$(LEVEL_BUILD)/$(LEVEL)_%.spef: $(LEVEL_BUILD)/$(LEVEL)_%.lib
	test -s $@

$(LEVEL_BUILD)/$(LEVEL).lef: $(LEVEL_BUILD)/$(LEVEL)_slow.lib
	cp $(ORFS_RESULTS)/$(LEVEL).lef $@

$(LEVEL_BUILD)/$(LEVEL).gds: $(LEVEL_BUILD)/final.gds
	cp $< $@

$(LEVEL_BUILD)/%.def: $(LEVEL_BUILD)/%.odb
	$(call to_def,$<,$@) > $(LEVEL_BUILD)/logs/$*_def.log 2>&1 || { tail -20 $(LEVEL_BUILD)/logs/$*_def.log; exit 1; }
	grep "utilization" $(LEVEL_BUILD)/logs/$*_def.log

$(LEVEL_BUILD)/%.png: $(LEVEL_BUILD)/%.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$@ IMAGE_LEFS="$(IMAGE_LEFS)" \
	$(PICTURE_TOOL) -threads $(THREADS) -exit $(FLOW_SCRIPTS)/save_image.tcl > $(LEVEL_BUILD)/logs/$*_image.log 2>&1

# Overview of the final level without wiring, for the README: rows, cells and macros, and each
# partition drawn from its own final DEF. A partition is a macro that the kit has no LEF of.
LEVEL_PARTITIONS = $(foreach macro,$(LEVEL_MACROS),$(if $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef),,$(macro)))
OVERVIEW_PARTITION_DEFS ?= $(foreach partition,$(LEVEL_PARTITIONS),$(partition)=build/$(partition)/final.def)
OVERVIEW_WIDTH = 800
$(LEVEL_BUILD)/overview.png: $(LEVEL_BUILD)/final.def $(FLOW_SCRIPTS)/overview_image.py
	mkdir -p $(LEVEL_BUILD)/logs
	$(PYTHON) $(FLOW_SCRIPTS)/overview_image.py --def $< $(addprefix --lef ,$(IMAGE_LEFS)) \
	  $(addprefix --partition ,$(OVERVIEW_PARTITION_DEFS)) --width $(OVERVIEW_WIDTH) --out $@ \
	  > $(LEVEL_BUILD)/logs/overview.log 2>&1 || { cat $(LEVEL_BUILD)/logs/overview.log; exit 1; }
	cat $(LEVEL_BUILD)/logs/overview.log

# share of hold buffers in the cell area of a saved stage: make hold-area STAGE=cts|route|final
STAGE ?= final
HOLD_AREA_LIMIT = 7
.PHONY: hold-area
hold-area: $(LEVEL_BUILD)/$(STAGE).odb
	DB_IN=$(abspath $<) HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT) $(PNR_TOOL) -threads $(THREADS) -exit \
	  $(FLOW_SCRIPTS)/hold_buffer_area.tcl > $(LEVEL_BUILD)/logs/$(STAGE)_hold_area.log 2>&1 \
	  || { tail -5 $(LEVEL_BUILD)/logs/$(STAGE)_hold_area.log; exit 1; }
	grep "^hold buffers" $(LEVEL_BUILD)/logs/$(STAGE)_hold_area.log

# timing of the placed level, from the flow's own database
.PHONY: place-timing
place-timing: $(LEVEL_BUILD)/place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=3_timing \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_PROPAGATED=0 > $(LEVEL_BUILD)/logs/place_timing.log 2>&1
	grep -A3 "^all corners" $(LEVEL_BUILD)/logs/place_timing.log

# timing of the final level at both corners, from the extracted parasitics
.PHONY: final-timing
final-timing: $(LEVEL_BUILD)/final.odb
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=6_timing \
	  REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PROPAGATED=1 REPORT_SPEF=6_final.spef \
	  > $(LEVEL_BUILD)/logs/final_timing.log 2>&1
	grep -A3 "^all corners" $(LEVEL_BUILD)/logs/final_timing.log

# congestion of the placed level, from a trial global route
.PHONY: place-congestion
place-congestion: $(LEVEL_BUILD)/place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/congestion.tcl) RUN_LOG_NAME_STEM=3_congestion \
	  REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc > $(LEVEL_BUILD)/logs/place_congestion.log 2>&1
	grep -B2 -A14 "Final congestion report" $(LEVEL_BUILD)/logs/place_congestion.log

# Trial global route of the clock-tree database, with the flow's repair, and its timing on the
# router's parasitics. GROUTE_DB names another stage's database in ORFS_RESULTS, such as one
# copied from another build.
.PHONY: groute groute-timing
groute: $(LEVEL_BUILD)/cts.odb
	$(ORFS) do-5_1_grt > $(LEVEL_BUILD)/logs/groute.log 2>&1 || { tail -20 $(LEVEL_BUILD)/logs/groute.log; exit 1; }
	grep -h "GRT-9010\|GRT-9011\|GRT-0018" $(ORFS_WORK)/logs/asap7/$(LEVEL)/base/5_1_grt.log

GROUTE_DB ?= 5_1_grt
groute-timing:
	test -s $(ORFS_RESULTS)/$(GROUTE_DB).odb
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/groute_report.tcl) RUN_LOG_NAME_STEM=5_timing \
	  REPORT_DB=$(GROUTE_DB).odb REPORT_SDC=$(GROUTE_DB).sdc > $(LEVEL_BUILD)/logs/groute_timing.log 2>&1 \
	  || { tail -20 $(LEVEL_BUILD)/logs/groute_timing.log; exit 1; }
	grep -A3 "^all corners" $(LEVEL_BUILD)/logs/groute_timing.log
	$(if $(filter umbrail_hsb,$(LEVEL)),grep "^groute .*: latest sink\|^groute .* top:" $(LEVEL_BUILD)/logs/groute_timing.log)

# CI gate on a saved stage: make gate STAGE=final|place (final counts routing, SPEF and the router's DRC)
GATE_SDC ?= $(LEVEL_SDC)
GATE_LOG = $(LEVEL_BUILD)/logs/gate_$(STAGE).log
GATE_ODB = $(if $(filter final,$(STAGE)),6_final.odb,3_place.odb)
GATE_ROUTE_ARGS = $(if $(filter final,$(STAGE)),--route-log $(ORFS_WORK)/logs/asap7/$(LEVEL)/base/5_2_route.log)
.PHONY: gate
gate: $(LEVEL_BUILD)/$(STAGE).odb
	cp $(GATE_SDC) $(ORFS_RESULTS)/gate.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/flow_gate.tcl) RUN_LOG_NAME_STEM=gate_$(STAGE) \
	  GATE_DB=$(GATE_ODB) GATE_SDC=$(abspath $(GATE_SDC)) GATE_ROUTED=$(if $(filter final,$(STAGE)),1,0) \
	  GATE_SPEF=$(if $(filter final,$(STAGE)),$(ORFS_RESULTS)/6_final.spef) > $(GATE_LOG) 2>&1 \
	  || { tail -20 $(GATE_LOG); exit 1; }
	$(PYTHON) flow/check_flow_gate.py --level $(LEVEL) --log $(GATE_LOG) $(GATE_ROUTE_ARGS) --pending signoff/pending

# The gate must fail on constraints that leave the bank's outputs free and name a missing port.
.PHONY: gate-case
gate-case:
	! $(MAKE) --no-print-directory -f tools/tools.mk LEVEL=hsb_bank STAGE=final gate \
	  GATE_SDC=tests/cases/flow_gate/unconstrained.sdc GATE_LOG=build/hsb_bank/logs/gate_case.log \
	  > build/hsb_bank/logs/gate_case.out 2>&1
	grep -q "^FLOW GATE FAIL: unconstrained_endpoint" build/hsb_bank/logs/gate_case.out
	grep -q "^FLOW GATE FAIL: unmatched_constraint" build/hsb_bank/logs/gate_case.out
	@echo "gate case: failed as expected"
