COV_DIR := build/coverage
COV_JOBS ?= 4
COV_RUNS ?= $(SIM_RUNS)

.PHONY: coverage coverage-build

# VERILATOR WITH LINE AND BRANCH POINTS
# This file is read before sim.mk, so the prerequisites are named here and
# the recipe takes sim.mk's lists when it runs.
$(COV_DIR)/obj/bench: design.json tb/bench.f $(wildcard rtl/*.sv rtl/macros/*.v tb/*.sv)
	@mkdir -p $(COV_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --coverage-line -j $(COV_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(SIM_TOP) -Mdir $(COV_DIR)/obj -o bench $(SIM_RTL) $(SIM_BENCH) > $(COV_DIR)/build.log 2>&1

coverage-build: $(COV_DIR)/obj/bench

# RUNS, MERGE AND REPORT
coverage: $(COV_DIR)/obj/bench
	@rm -f $(COV_DIR)/runs/*.dat
	@mkdir -p $(COV_DIR)/runs
	@for run in $(COV_RUNS); do \
	  log=$(COV_DIR)/runs/$$run.log; \
	  $(COV_DIR)/obj/bench +verilator+seed+1 +verilator+coverage+file+$(COV_DIR)/runs/$$run.dat \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then echo "coverage $$run: pass"; \
	  else echo "coverage $$run: FAIL, see $$log"; exit 1; fi; \
	done
	verilator_coverage --write $(COV_DIR)/merged.dat $(COV_DIR)/runs/*.dat
	@rm -rf $(COV_DIR)/annotated
	verilator_coverage --annotate $(COV_DIR)/annotated --annotate-min 1 $(COV_DIR)/merged.dat > /dev/null
	python3 tb/coverage/report.py --data $(COV_DIR)/merged.dat --exclude tb/coverage/exclusions.toml \
	  --uncovered $(COV_DIR)/uncovered.txt $(filter rtl/%,$(SIM_RTL))

# BAD INPUTS
# The ahb run alone stays under the bar, and an exclusion that matches
# nothing must fail the report even where the figures pass.
COV_NEGATIVE := $(COV_DIR)/negative

.PHONY: coverage-negative

coverage-negative: coverage
	@rm -rf $(COV_NEGATIVE)
	@mkdir -p $(COV_NEGATIVE)
	@if python3 tb/coverage/report.py --data $(COV_DIR)/runs/ahb.dat --exclude tb/coverage/exclusions.toml \
	    --uncovered $(COV_NEGATIVE)/ahb_uncovered.txt $(filter rtl/%,$(SIM_RTL)) > $(COV_NEGATIVE)/bar.log 2>&1; then \
	  echo "coverage-negative: the ahb run alone passed the bar"; exit 1; \
	elif grep -q '^coverage under' $(COV_NEGATIVE)/bar.log; then \
	  echo "coverage-negative: the ahb run alone fails the bar: pass"; \
	else echo "coverage-negative: the report failed for another reason, see $(COV_NEGATIVE)/bar.log"; exit 1; fi
	@cp tb/coverage/exclusions.toml $(COV_NEGATIVE)/stale.toml
	@printf '\n[[exclude]]\nmodule = "top_tap"\ntext = ["no line holds this"]\nreason = "stale entry"\n' >> $(COV_NEGATIVE)/stale.toml
	@if python3 tb/coverage/report.py --data $(COV_DIR)/merged.dat --exclude $(COV_NEGATIVE)/stale.toml \
	    --uncovered $(COV_NEGATIVE)/stale_uncovered.txt $(filter rtl/%,$(SIM_RTL)) > $(COV_NEGATIVE)/stale.log 2>&1; then \
	  echo "coverage-negative: a stale exclusion passed"; exit 1; \
	elif grep -q '^exclusion matches nothing' $(COV_NEGATIVE)/stale.log && ! grep -q '^coverage under' $(COV_NEGATIVE)/stale.log; then \
	  echo "coverage-negative: a stale exclusion fails the report: pass"; \
	else echo "coverage-negative: the report failed for another reason, see $(COV_NEGATIVE)/stale.log"; exit 1; fi
