# Umbrail-HSB: protocol models, testbench, both partitions, the top, hand-off views and sign-off

.DEFAULT_GOAL := all
SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
# One job inside each level: the stock flow runs its stages as goals of one make call, which must
# not run side by side. Levels may still run side by side (make -j2 bank stream).
FLOW = $(MAKE) --no-print-directory -j1 -f tools/tools.mk
SIGNOFF = signoff run
SIGNOFF_JOBS ?= 4
CI = build/ci

include model/murphi/model.mk
include tools/sim.mk
include tools/equiv.mk
include tools/flat.mk
include flow/umbrail_hsb/checks.mk
include flow/checks.mk
include flow/views.mk

.PHONY: all bank stream top place views ci signoff

all: views

# partitions through their abstracts, then the top
bank:
	$(FLOW) LEVEL=hsb_bank floorplan place final abstract picture

stream:
	$(FLOW) LEVEL=hsb_stream floorplan place final abstract picture

top: bank stream
	$(FLOW) LEVEL=umbrail_hsb floorplan place build/umbrail_hsb/place.png final overview

# every level through placement
place:
	$(FLOW) LEVEL=hsb_bank place
	$(FLOW) LEVEL=hsb_stream place
	$(FLOW) LEVEL=umbrail_hsb place

# Hand-off views of every level in build/views: GDS and LEF, Liberty and SPEF at each corner, the
# routed netlist and the level's own constraints, with their list (flow/views.mk)
views: bank stream top
	$(FLOW) LEVEL=umbrail_hsb abstract
	$(MAKE) --no-print-directory views-copy views-list views-check

# Continuous integration. Make runs up to CI_JOBS steps at once, and each step pins its own threads.
# The steps form lanes that together keep about 15 cores busy: the top's function checks (4 jobs),
# the partitions' function checks (2), the flow (both partitions at 4 threads side by side, then the
# top at 8), and the partitions' early sign-off, equivalence and gate one after another. The top's
# early sign-off and the own checks start once it is placed, its gate, equivalence and the failing
# cases once it is routed. Each step writes its log to build/ci/logs and prints its verdict lines.
CI_JOBS = 6
CI_PARTITION_THREADS = 4
CI_TOP_THREADS = 8
CI_GATE_THREADS = 4
CI_TOP_FUNCTION_JOBS = 4
CI_SIGNOFF_JOBS = 2
CI_LOGS = $(CI)/logs
CI_MAKE = $(MAKE) --no-print-directory -j1
CI_FLOW = $(FLOW) -j1
CI_FUNCTION_TOP = lock,design,bench,coverage,mutants
CI_FUNCTION = lock,design,bench,coverage
CI_STEPS = ci-function ci-flow ci-early ci-checks ci-gate ci-equivalence

# The sign-off command starts builds of its own, which must not take this make's job slots.
CI_SIGNOFF = MAKEFLAGS= $(SIGNOFF)

# $(call ci_step,NAME,COMMANDS): the commands, joined by &&, with their output in the step's log
ci_step = @mkdir -p $(CI_LOGS); start=$$(date +%s); echo "$(1): started"; \
  ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; echo $$status > $(CI_LOGS)/$(1).status; \
  grep -h -E "^(SIGNOFF|PASS|FAIL|N/A) |^[A-Z ]+ (PASS|FAIL)|as expected|Verdict" $(CI_LOGS)/$(1).log \
    | sed "s/^/$(1):   /"; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] || { tail -40 $(CI_LOGS)/$(1).log; exit $$status; }

.PHONY: $(CI_STEPS) ci-function-top ci-function-bank ci-function-stream ci-bank-place ci-bank \
        ci-stream-place ci-stream ci-top-place ci-top ci-early-bank ci-early-stream ci-early-top \
        ci-equiv-bank ci-equiv-stream ci-equiv-top ci-gate-bank ci-gate-stream ci-gate-top \
        ci-checks-placed ci-cases ci-lanes8 ci-rates

ci:
	rm -rf $(CI_LOGS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_STEPS); status=$$?; \
	  echo "ci: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  echo "$$(grep -lx 0 $(CI_LOGS)/*.status | wc -l) passed, $$(grep -Lx 0 $(CI_LOGS)/*.status | wc -l) failed"; \
	  exit $$status

# function checks of every level, beside the flow
ci-function: ci-function-top ci-function-bank ci-function-stream ci-lanes8 ci-rates

# the 8-lane build's own runs in the simulator (make bench-lanes8)
ci-lanes8: ci-function-stream
	$(call ci_step,lanes8,$(CI_MAKE) bench-lanes8 CHECK_THREADS=2)

# the combine rate swept over E at 16 and at 8 lanes in the simulator (make bench-rates), after the 8-lane runs
ci-rates: ci-lanes8
	$(call ci_step,rates,$(CI_MAKE) bench-rates CHECK_THREADS=2)

ci-function-top:
	$(call ci_step,function-top,$(CI_SIGNOFF) signoff/umbrail_hsb.toml --only $(CI_FUNCTION_TOP) \
	  -j $(CI_TOP_FUNCTION_JOBS) --out $(CI)/umbrail_hsb.function)

ci-function-bank:
	$(call ci_step,function-bank,$(CI_SIGNOFF) signoff/hsb_bank.toml --only $(CI_FUNCTION) \
	  -j $(CI_SIGNOFF_JOBS) --out $(CI)/hsb_bank.function)

ci-function-stream: ci-function-bank
	$(call ci_step,function-stream,$(CI_SIGNOFF) signoff/hsb_stream.toml --only $(CI_FUNCTION) \
	  -j $(CI_SIGNOFF_JOBS) --out $(CI)/hsb_stream.function)

# every level at full size: the partitions to their abstracts, then the top to GDS
ci-flow: ci-top

ci-bank-place:
	$(call ci_step,bank-place,$(CI_FLOW) LEVEL=hsb_bank THREADS=$(CI_PARTITION_THREADS) floorplan place)

ci-bank: ci-bank-place
	$(call ci_step,bank,$(CI_FLOW) LEVEL=hsb_bank THREADS=$(CI_PARTITION_THREADS) final abstract picture)

ci-stream-place:
	$(call ci_step,stream-place,$(CI_FLOW) LEVEL=hsb_stream THREADS=$(CI_PARTITION_THREADS) floorplan place)

ci-stream: ci-stream-place
	$(call ci_step,stream,$(CI_FLOW) LEVEL=hsb_stream THREADS=$(CI_PARTITION_THREADS) final abstract picture)

ci-top-place: ci-bank ci-stream
	$(call ci_step,top-place,$(CI_FLOW) LEVEL=umbrail_hsb THREADS=$(CI_TOP_THREADS) floorplan place \
	  build/umbrail_hsb/place.png)

ci-top: ci-top-place
	$(call ci_step,top,$(CI_FLOW) LEVEL=umbrail_hsb THREADS=$(CI_TOP_THREADS) final overview)

# early sign-off of each placed level
ci-early: ci-early-bank ci-early-stream ci-early-top

ci-early-bank: ci-bank-place
	$(call ci_step,early-bank,$(CI_SIGNOFF) signoff/hsb_bank.toml --early build/hsb_bank/place.def \
	  -j $(CI_SIGNOFF_JOBS) --out $(CI)/hsb_bank.early)

ci-early-stream: ci-stream-place ci-gate-bank
	$(call ci_step,early-stream,$(CI_SIGNOFF) signoff/hsb_stream.toml --early build/hsb_stream/place.def \
	  -j $(CI_SIGNOFF_JOBS) --out $(CI)/hsb_stream.early)

ci-early-top: ci-top-place ci-checks-placed
	$(call ci_step,early-top,$(CI_SIGNOFF) signoff/umbrail_hsb.toml --early build/umbrail_hsb/place.def \
	  -j $(CI_SIGNOFF_JOBS) --out $(CI)/umbrail_hsb.early)

# The last netlist of every level proved equal to its RTL, and the check seen to fail on a changed
# gate in the bank and in the top. The top's proof is guided by what its synthesis recorded.
ci-equivalence: ci-equiv-bank ci-equiv-stream ci-equiv-top

ci-equiv-bank: ci-bank ci-early-bank
	$(call ci_step,equiv-bank,$(CI_MAKE) equiv-bank equiv-bank-case)

ci-equiv-stream: ci-stream ci-early-stream
	$(call ci_step,equiv-stream,$(CI_MAKE) equiv-stream)

ci-equiv-top: ci-top
	$(call ci_step,equiv-top,$(CI_MAKE) equiv-top equiv-top-case)

# Each level's last stage held to the gate: constraints, macros, supplies, routing, DRC and slack. The
# top's ECO stage is seen to fail on a route with markers and a net without its wire. The bank's gate
# and its failing case share the bank's flow folder, so they run one after the other.
ci-gate: ci-gate-bank ci-gate-stream ci-gate-top

ci-gate-bank: ci-equiv-bank
	$(call ci_step,gate-bank,$(CI_FLOW) LEVEL=hsb_bank THREADS=$(CI_GATE_THREADS) STAGE=final gate \
	  && $(CI_FLOW) THREADS=$(CI_GATE_THREADS) gate-case)

ci-gate-stream: ci-equiv-stream
	$(call ci_step,gate-stream,$(CI_FLOW) LEVEL=hsb_stream THREADS=$(CI_GATE_THREADS) STAGE=final gate)

ci-gate-top: ci-top
	$(call ci_step,gate-top,$(CI_FLOW) LEVEL=umbrail_hsb THREADS=$(CI_GATE_THREADS) STAGE=final gate \
	  && $(CI_FLOW) LEVEL=umbrail_hsb THREADS=$(CI_GATE_THREADS) eco-case)

# The own checks on the placed top and the routed partitions, then the failing cases, whose drop case
# needs the routed top. Both share the cell models in build/checks, so they do not overlap.
ci-checks: ci-checks-placed ci-cases

ci-checks-placed: ci-top-place ci-gate-stream
	$(call ci_step,checks-placed,$(CI_MAKE) check-top-floorplan check-top-floorplan-case \
	  check-partition-floorplans check-scan check-reset-x check-slvt check-channels)

ci-cases: ci-top ci-checks-placed
	$(call ci_step,cases,$(CI_MAKE) check-cases)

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

# The whole sign-off of every level and the own checks, outside CI. The partitions go first, since the
# top needs their final views. The own checks read the routed top here, where CI reads it as placed,
# and each of them runs even when one before it fails.
ROUTED_TOP = TOP_NETLIST=build/umbrail_hsb/final.v TOP_LAYOUT=build/umbrail_hsb/final
signoff: views
	$(SIGNOFF) signoff/hsb_bank.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) signoff/hsb_stream.toml -j $(SIGNOFF_JOBS)
	$(FLOW) LEVEL=umbrail_hsb cts route final
	$(SIGNOFF) signoff/umbrail_hsb.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory -k flat-timing checks check-cases equiv-bank equiv-stream equiv-top $(ROUTED_TOP)
