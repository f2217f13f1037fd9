# Umbrail-HSB: protocol models, testbench, both partitions, the top, hand-off views and sign-off

.DEFAULT_GOAL := all
SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
FLOW = $(MAKE) --no-print-directory -f tools/tools.mk
SIGNOFF = signoff run
SIGNOFF_JOBS ?= 4
CI = build/ci

include model/murphi/model.mk
include tools/sim.mk
include tools/flat.mk
include flow/umbrail_hsb/checks.mk

.PHONY: all bank stream top place views ci ci-function ci-flow ci-early ci-checks signoff

all: views

# partitions through their abstracts, then the top
bank:
	$(FLOW) LEVEL=hsb_bank floorplan place final abstract picture

stream:
	$(FLOW) LEVEL=hsb_stream floorplan place final abstract picture

top: bank stream
	$(FLOW) LEVEL=umbrail_hsb floorplan place build/umbrail_hsb/place.png

# every level through placement
place:
	$(FLOW) LEVEL=hsb_bank place
	$(FLOW) LEVEL=hsb_stream place
	$(FLOW) LEVEL=umbrail_hsb place

# hand-off views: GDS, LEF, Liberty, netlists and constraints of each partition
views: bank stream top
	mkdir -p build/views
	cp build/hsb_bank/hsb_bank.gds build/hsb_bank/hsb_bank.lef build/hsb_bank/hsb_bank_*.lib build/views/
	cp build/hsb_stream/hsb_stream.gds build/hsb_stream/hsb_stream.lef build/hsb_stream/hsb_stream_*.lib build/views/
	cp build/hsb_bank/synth.v build/views/hsb_bank.synth.v
	cp build/hsb_stream/synth.v build/views/hsb_stream.synth.v
	cp build/umbrail_hsb/synth.v build/views/umbrail_hsb.synth.v
	cp constraints/*.sdc build/views/

# continuous integration: functional checks, the flow at full size as far as it goes, early sign-off
ci: ci-function ci-flow ci-early ci-checks

ci-function:
	$(SIGNOFF) signoff/umbrail_hsb.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI)/umbrail_hsb.function
	$(SIGNOFF) signoff/hsb_bank.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/hsb_bank.function
	$(SIGNOFF) signoff/hsb_stream.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/hsb_stream.function

ci-flow: top

ci-early: ci-flow
	$(SIGNOFF) signoff/hsb_bank.toml --early build/hsb_bank/place.def -j $(SIGNOFF_JOBS) --out $(CI)/hsb_bank.early
	$(SIGNOFF) signoff/hsb_stream.toml --early build/hsb_stream/place.def -j $(SIGNOFF_JOBS) --out $(CI)/hsb_stream.early
	$(SIGNOFF) signoff/umbrail_hsb.toml --early build/umbrail_hsb/place.def -j $(SIGNOFF_JOBS) --out $(CI)/umbrail_hsb.early

ci-checks: ci-flow check-top-floorplan check-top-floorplan-case check-partition-floorplans

# the partitions held to their floorplan and scan targets, at the start of placement and once placed
CELL_LEFS = $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
PARTITION_CHECK = python3 flow/check_floorplan.py
.PHONY: check-partition-floorplans
check-partition-floorplans:
	$(PARTITION_CHECK) --level bank --config flow/hsb_bank/config.mk --stage start --def build/hsb_bank/floorplan.def \
	  $(CELL_LEFS) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
	$(PARTITION_CHECK) --level bank --config flow/hsb_bank/config.mk --stage placed --stitched --def build/hsb_bank/place.def \
	  $(CELL_LEFS) --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
	$(PARTITION_CHECK) --level stream --config flow/hsb_stream/config.mk --stage start --def build/hsb_stream/floorplan.def $(CELL_LEFS)
	$(PARTITION_CHECK) --level stream --config flow/hsb_stream/config.mk --stage placed --stitched --def build/hsb_stream/place.def $(CELL_LEFS)

# the whole sign-off of every level, outside CI
signoff: views
	$(SIGNOFF) signoff/hsb_bank.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) signoff/hsb_stream.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) signoff/umbrail_hsb.toml -j $(SIGNOFF_JOBS)
