SIM_TOP := dbf_cluster_tb
SIM_RUNS := workload r1 tall pictures edges slice rst_core rst_ahb rst_tap ahb bist random
SIM_DIR := build/tb
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.6803
SIM_JOBS ?= 2
# the rst_tap run's sweep of rst_n against the end of a BIST run, at its
# fine step (the bench's default, as sign-off runs it, is 0.75 tck)
SIM_PLUSARGS ?= +end_step_tck=0.25
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# FILES
# design.json's RTL list once it exists, else every RTL and macro model file
SIM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(SIM_RTL)),)
SIM_RTL := $(wildcard rtl/*.sv) $(wildcard rtl/macros/*.v)
endif
SIM_RTL += $(if $(shell grep -l '_ASAP7_75t_' $(filter %.sv %.v,$(SIM_RTL)) 2>/dev/null),$(SIM_KIT_CELLS))
SIM_BENCH := $(shell cat tb/bench.f)

# a run passes when its last line, FIGURE and simulator lines aside, is BENCH PASS
sim_passed = grep -v -e '^FIGURE ' -e '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: sim-rtl sim-poppy sim-verilator sim-verilator-build sim-cases

sim-rtl: sim-poppy sim-verilator

# CASES
sim-cases:
	python3 model/test_dbf_ref.py
	python3 model/gen_cases.py

# POPPY, FOUR-STATE
sim-poppy:
	@mkdir -p $(SIM_DIR)/poppy
	@printf '%s\n' $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/poppy.f
	@for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  poppy sim -f $(SIM_DIR)/poppy.f --top $(SIM_TOP) --seed $(SIM_SEED) --cache $(SIM_DIR)/poppy/cache \
	    --build-threads $(SIM_JOBS) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $$log 2>&1; \
	  if $(call sim_passed,$$log); then echo "poppy $$run: pass"; \
	  else echo "poppy $$run: FAIL, see $$log"; exit 1; fi; \
	done

# VERILATOR, WITH THE SIGN-OFF BUILD OPTIONS
$(SIM_DIR)/verilator/bench: $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -o bench $(SIM_RTL) $(SIM_BENCH)

sim-verilator-build: $(SIM_DIR)/verilator/bench

sim-verilator: $(SIM_DIR)/verilator/bench
	@for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/bench +verilator+seed+1 +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) $(SIM_PLUSARGS) > $$log 2>&1; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call sim_passed,$$log); then echo "verilator $$run: pass, $$took s"; \
	  else echo "verilator $$run: FAIL after $$took s, see $$log"; exit 1; fi; \
	done

# NEGATIVE RUNS OF THE CLUSTER BENCH
# Each pairs a check of the ports with a run that exercises it. The run
# spoils that check's expected value or input with +break_expected=CHECK,
# and passes only where the bench then fails on that check.
SIM_NEGATIVE := ready_register:edges ready_fall:workload reset_ready:rst_core picture_hold:pictures \
	enable_hold:rst_ahb bist_hold:bist wb_reset:rst_core ahb_first_cycle:rst_ahb picture_order:pictures \
	pic_id_reuse:pictures picture_drain:pictures start_after_reset:rst_tap status_after_reset:rst_tap status_at_run_end:rst_tap \
	bist_restart:bist tck_pause:bist

.PHONY: sim-rtl-negative

sim-rtl-negative: $(SIM_DIR)/verilator/bench
	@for pair in $(SIM_NEGATIVE); do \
	  check=$${pair%%:*}; run=$${pair#*:}; \
	  log=$(SIM_DIR)/verilator/negative_$$check.log; \
	  $(SIM_DIR)/verilator/bench +verilator+seed+1 +test=$$run +seed=$(SIM_SEED) +break_expected=$$check +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && grep -q "^ERROR: $$check: " $$log; then echo "verilator $$run, $$check spoiled: caught"; \
	  else echo "verilator $$run, $$check spoiled: NOT CAUGHT, see $$log"; exit 1; fi; \
	done

# UNIT BENCHES
# One target a file list in tb/unit and tb/top_unit, whose bench top is the
# list's name after tb_. Its negative run spoils one expected value with
# +break_expected, and passes only where the bench then reaches its own
# FAIL verdict.
SIM_UNIT_LISTS := $(wildcard tb/unit/*.f tb/top_unit/*.f)
SIM_UNITS      := $(basename $(notdir $(SIM_UNIT_LISTS)))
SIM_UNIT_DIR   := $(SIM_DIR)/unit
SIM_UNIT_WALL_S ?= 300

unit_list  = $(filter %/$(1).f,$(SIM_UNIT_LISTS))
unit_cells = $(if $(shell grep -l '_ASAP7_75t_' $(filter rtl/%,$(shell cat $(call unit_list,$(1)))) 2>/dev/null),$(SIM_KIT_CELLS))

# $(call sim_unit,NAME,LOG,PLUSARGS), with the exit status in $$status
sim_unit = timeout $(SIM_UNIT_WALL_S) poppy sim -f $(call unit_list,$(1)) $(call unit_cells,$(1)) --top tb_$(1) \
	--seed $(SIM_SEED) --cache $(SIM_UNIT_DIR)/cache/$(notdir $(basename $(2))) --build-threads $(SIM_JOBS) $(3) > $(2) 2>&1; \
	status=$$?

# the verdict lines of both bench styles
unit_passed = grep -qx -e 'PASS' -e 'tb_$(2) PASSED' $(1) && ! grep -q -e 'FAIL' $(1)
unit_failed = grep -q -e '^FATAL: .*: FAIL$$' -e '^ERROR: .*: tb_$(2) FAILED$$' $(1)

.PHONY: sim-unit sim-unit-negative $(addprefix sim-unit-,$(SIM_UNITS)) $(addsuffix -negative,$(addprefix sim-unit-,$(SIM_UNITS)))

sim-unit: $(addprefix sim-unit-,$(SIM_UNITS))
	@test -n "$(SIM_UNITS)" || { echo "unit benches: FAIL, no file list in tb/unit or tb/top_unit"; exit 1; }
sim-unit-negative: $(addsuffix -negative,$(addprefix sim-unit-,$(SIM_UNITS)))

$(addprefix sim-unit-,$(SIM_UNITS)): sim-unit-%:
	@mkdir -p $(SIM_UNIT_DIR)
	@$(call sim_unit,$*,$(SIM_UNIT_DIR)/$*.log,); \
	  if [ $$status -eq 0 ] && $(call unit_passed,$(SIM_UNIT_DIR)/$*.log,$*); then echo "unit $*: pass"; \
	  else echo "unit $*: FAIL (exit $$status), see $(SIM_UNIT_DIR)/$*.log"; exit 1; fi

$(addsuffix -negative,$(addprefix sim-unit-,$(SIM_UNITS))): sim-unit-%-negative:
	@mkdir -p $(SIM_UNIT_DIR)
	@$(call sim_unit,$*,$(SIM_UNIT_DIR)/$*_negative.log,+break_expected); \
	  if [ $$status -ne 0 ] && $(call unit_failed,$(SIM_UNIT_DIR)/$*_negative.log,$*); then echo "unit $* on a spoiled expectation: caught"; \
	  else echo "unit $* on a spoiled expectation: NOT CAUGHT (exit $$status), see $(SIM_UNIT_DIR)/$*_negative.log"; exit 1; fi
