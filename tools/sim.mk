# The testbench in the simulator (Poppy, four-state) and in Verilator, make bench and make bench-verilator, the
# simulator's bench at 8 lanes, make bench-lanes8, the combine-rate sweep at both lane counts, make bench-rates, and
# the simulator and router commands of the own checks in flow/checks.mk.

SIM_TOOL = poppy
SIM_BUILD = build/bench
SIM_RTL = rtl/hsb_pkg.sv $(filter-out rtl/hsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_L.v
SIM_BENCH = model/hsb_ref_pkg.sv tb/hsb_tb.sv
SIM_PERIOD = +period_ns=0.69
SIM_RUNS = workload arith order evict ring banks random:2 random:3 random:5 reset reset_sweep reset:7

.PHONY: bench bench-verilator
bench:
	mkdir -p $(SIM_BUILD)
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) --top hsb_tb --seed $$seed \
	    +test=$$test +seed=$$seed $(SIM_PERIOD) > $(SIM_BUILD)/$$test.$$seed.log 2>&1; \
	  status=$$?; last=$$(grep -E "BENCH (PASS|FAIL)" $(SIM_BUILD)/$$test.$$seed.log | tail -1); \
	  echo "$$test seed $$seed: $${last:-no verdict} (exit $$status)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

bench-verilator:
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary -j $(CHECK_THREADS) --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -O3 -CFLAGS -O2 \
	  --Mdir $(SIM_BUILD)/verilator $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) --top-module hsb_tb -o sim > $(SIM_BUILD)/verilator.log 2>&1
	for run in $(SIM_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  $(SIM_BUILD)/verilator/sim +test=$$test +seed=$$seed $(SIM_PERIOD) > $(SIM_BUILD)/$$test.$$seed.verilator.log 2>&1; \
	  last=$$(grep -E "BENCH (PASS|FAIL)" $(SIM_BUILD)/$$test.$$seed.verilator.log | tail -1); \
	  echo "$$test seed $$seed: $${last:-no verdict}"; [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

# The bench at 8 lanes: RTL, model and bench built with HSB_LANES_8 and the 256x32 macro, on the runs whose layouts
# do not assume 128 pages. Every run goes, and the target fails if any one does.
LANES8_BUILD = build/bench_lanes8
LANES8_MODELS = tb/macros/fakeram7_256x32.v tb/cells/ICGx1_ASAP7_75t_L.v
LANES8_RUNS = lanes arith order banks random:2 reset

.PHONY: bench-lanes8
bench-lanes8:
	mkdir -p $(LANES8_BUILD)
	failed=0; for run in $(LANES8_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -D HSB_LANES_8 $(SIM_RTL) \
	    $(LANES8_MODELS) $(SIM_BENCH) --top hsb_tb --seed $$seed +test=$$test +seed=$$seed $(SIM_PERIOD) \
	    > $(LANES8_BUILD)/$$test.$$seed.log 2>&1; \
	  status=$$?; last=$$(grep -E "BENCH (PASS|FAIL)" $(LANES8_BUILD)/$$test.$$seed.log | tail -1); \
	  echo "8 lanes, $$test seed $$seed: $${last:-no verdict} (exit $$status)"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; [ $$failed -eq 0 ]

# The combine rate swept over E (+test=rates) at 16 lanes and at 8, each in its own build folder. Both go, and the
# target fails if either does.
RATES_BUILD = build/bench_rates
RATES_LANES8_BUILD = build/bench_rates_lanes8

.PHONY: bench-rates
bench-rates:
	mkdir -p $(RATES_BUILD) $(RATES_LANES8_BUILD)
	failed=0; for lanes in 16 8; do \
	  if [ $$lanes -eq 8 ]; then dir=$(RATES_LANES8_BUILD); opts="-D HSB_LANES_8 $(SIM_RTL) $(LANES8_MODELS)"; \
	  else dir=$(RATES_BUILD); opts="$(SIM_RTL) $(SIM_MODELS)"; fi; \
	  start=$$(date +%s); \
	  $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $$opts $(SIM_BENCH) --top hsb_tb \
	    --seed 1 +test=rates +seed=1 $(SIM_PERIOD) > $$dir/rates.1.log 2>&1; \
	  status=$$?; last=$$(grep -E "BENCH (PASS|FAIL)" $$dir/rates.1.log | tail -1); \
	  echo "$$lanes lanes, rates seed 1: $${last:-no verdict} (exit $$status) after $$(( $$(date +%s) - start )) s"; \
	  grep -E "^    (Qm|mixes)|combine rate over" $$dir/rates.1.log; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; [ $$failed -eq 0 ]

# Runs of the own checks in flow/checks.mk: four states, no timing, from an unknown start.
CHECK_THREADS ?= 3
sim_check = $(SIM_TOOL) sim --threads $(CHECK_THREADS) $(1) --top $(2) --seed 1 $(3)
sim_gates = $(SIM_TOOL) sim --threads $(CHECK_THREADS) -nospecify $(1) --top $(2) --seed 1 $(3)

# the router, for the checks that read its databases
LAYOUT_TOOL = /usr/local/bin/laypnr
layout_script = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit $(1)

# netlist of a saved layout, for the gate-level checks
build/%/place.v: build/%/place.odb flow/scripts/check_place_netlist.tcl
	mkdir -p build/$*/logs
	DB_IN=$(abspath $<) NETLIST_OUT=$(abspath $@) $(call layout_script,flow/scripts/check_place_netlist.tcl) \
	  > build/$*/logs/place_netlist.log 2>&1 || { tail -5 build/$*/logs/place_netlist.log; exit 1; }
