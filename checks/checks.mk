# The latest stage whose database exists (the TAP ECO after the ECO stage),
# unless GATE_STAGE names one (CLUSTER_GATE_STAGE for the top).
latest_stage    = $(or $(if $(filter dbf_cluster,$(1)),$(CLUSTER_GATE_STAGE)),$(GATE_STAGE),$(lastword $(foreach stage,$(STAGES) 12_tap_eco,$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))))
ENGINE_GATE    := $(BUILD)/dbf_engine/gate
CLUSTER_GATE   := $(BUILD)/dbf_cluster/gate
BROKEN_CHAIN   ?= 3
INJECT_MACRO   ?= 37

ENGINE_GATE_FILES  = $(GATESIM_CELLS) rtl/macros/fakeregfile_64x64.v $(ENGINE_GATE)/netlist.v
CLUSTER_GATE_FILES = $(GATESIM_CELLS) rtl/macros/fakeregfile_64x64.v rtl/macros/fakeram_256x128.v \
                     $(ENGINE_GATE)/netlist.v $(CLUSTER_GATE)/netlist.v

# NETLISTS
# Written afresh from the layout for every check, so that no check reads a
# netlist older than its layout.
$(BUILD)/%/gate/netlist.v: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@test -s "$(BUILD)/$*/$(call latest_stage,$*).odb" || { echo "FAIL unreadable: no layout of $* at $(call latest_stage,$*)"; exit 2; }
	@echo "netlist of $* from $(call latest_stage,$*)"
	@env NETLIST_DB=$(BUILD)/$*/$(call latest_stage,$*).odb NETLIST_OUT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/netlist.log checks/write_netlist.tcl > /dev/null
	@test -s $@ || { echo "FAIL unreadable: no netlist written, see $(@D)/netlist.log"; exit 2; }

$(ENGINE_GATE)/scan_plan.f: $(ENGINE_GATE)/netlist.v FORCE
	@$(PYTHON) checks/scan_plan.py --chains $(BUILD)/dbf_engine/scan_chains.json --netlist $< --out $@ > $(@D)/scan_plan.log \
	  || { cat $(@D)/scan_plan.log; rm -f $@; exit 1; }

$(CLUSTER_GATE)/scan_plan.f: $(CLUSTER_GATE)/netlist.v $(ENGINE_GATE)/netlist.v FORCE
	@$(PYTHON) checks/scan_plan.py --chains $(BUILD)/dbf_cluster/scan_chains.json --netlist $< \
	  --engine-chains $(BUILD)/dbf_engine/scan_chains.json --engine-netlist $(ENGINE_GATE)/netlist.v --out $@ > $(@D)/scan_plan.log \
	  || { cat $(@D)/scan_plan.log; rm -f $@; exit 1; }

# $(call judge,LOG,WORD,WHAT): the run passed, with exit status in $$status
judge = grep -v -e '^- ' $(1) | tail -n 10; \
	if [ $$status -eq 0 ] && $(call gatesim_passed,$(1),$(2)); then echo "PASS $(3)"; \
	else echo "FAIL $(3) (exit $$status), see $(1)"; exit 1; fi

# $(call judge_negative,LOG,PATTERN,WHAT): the run failed as intended
judge_negative = grep -v -e '^- ' $(1) | tail -n 10; \
	if grep -q -e '$(2)' $(1); then echo "PASS negative test: $(3) was caught"; \
	else echo "FAIL negative test: $(3) was not caught (exit $$status), see $(1)"; exit 1; fi

# SCAN SHIFT
# Every chain is loaded and unloaded whole, so that every cell passes a
# pattern longer than its chain. The negative run leaves one flop out of
# chain $(BROKEN_CHAIN), which must then be the only chain that fails.
check-scan-engine: $(ENGINE_GATE)/scan_plan.f $(GATESIM_CELLS)
	@printf '%s\n' $(ENGINE_GATE_FILES) tb/gate/engine_scan_tb.sv > $(ENGINE_GATE)/scan.f
	@$(call gatesim,$(ENGINE_GATE)/scan.f,engine_scan_tb,$(ENGINE_GATE)/scan.log,$$(cat $<) $(SCAN_ARGS)); \
	  status=$$?; $(call judge,$(ENGINE_GATE)/scan.log,SCAN,scan shift of dbf_engine)

check-scan-cluster: $(CLUSTER_GATE)/scan_plan.f $(GATESIM_CELLS)
	@printf '%s\n' $(CLUSTER_GATE_FILES) tb/gate/cluster_scan_tb.sv > $(CLUSTER_GATE)/scan.f
	@$(call gatesim,$(CLUSTER_GATE)/scan.f,cluster_scan_tb,$(CLUSTER_GATE)/scan.log,$$(cat $<) $(SCAN_ARGS)); \
	  status=$$?; $(call judge,$(CLUSTER_GATE)/scan.log,SCAN,scan shift of dbf_cluster)

check-scan-engine-broken: $(ENGINE_GATE)/scan_plan.f $(GATESIM_CELLS)
	@$(PYTHON) tb/gate/break_chain.py --netlist $(ENGINE_GATE)/netlist.v --chains $(BUILD)/dbf_engine/scan_chains.json \
	  --chain $(BROKEN_CHAIN) --out $(ENGINE_GATE)/netlist_broken.v
	@printf '%s\n' $(subst netlist.v,netlist_broken.v,$(ENGINE_GATE_FILES)) tb/gate/engine_scan_tb.sv > $(ENGINE_GATE)/scan_broken.f
	@$(call gatesim,$(ENGINE_GATE)/scan_broken.f,engine_scan_tb,$(ENGINE_GATE)/scan_broken.log,$$(cat $<)); \
	  status=$$?; $(call judge_negative,$(ENGINE_GATE)/scan_broken.log,^SCAN FAIL: 1 chains wrong,a broken link in engine chain $(BROKEN_CHAIN))
	@grep -q '^chain $(BROKEN_CHAIN): .*, [1-9][0-9]* wrong' $(ENGINE_GATE)/scan_broken.log \
	  || { echo "FAIL negative test: the failing chain is not chain $(BROKEN_CHAIN)"; exit 1; }

check-scan-cluster-broken: $(CLUSTER_GATE)/scan_plan.f $(GATESIM_CELLS)
	@$(PYTHON) tb/gate/break_chain.py --netlist $(CLUSTER_GATE)/netlist.v --chains $(BUILD)/dbf_cluster/scan_chains.json \
	  --chain $(BROKEN_CHAIN) --out $(CLUSTER_GATE)/netlist_broken.v
	@printf '%s\n' $(subst $(CLUSTER_GATE)/netlist.v,$(CLUSTER_GATE)/netlist_broken.v,$(CLUSTER_GATE_FILES)) \
	  tb/gate/cluster_scan_tb.sv > $(CLUSTER_GATE)/scan_broken.f
	@$(call gatesim,$(CLUSTER_GATE)/scan_broken.f,cluster_scan_tb,$(CLUSTER_GATE)/scan_broken.log,$$(cat $<)); \
	  status=$$?; $(call judge_negative,$(CLUSTER_GATE)/scan_broken.log,^SCAN FAIL: 1 chains wrong,a broken link in cluster chain $(BROKEN_CHAIN))
	@grep -q '^chain $(BROKEN_CHAIN): .*, [1-9][0-9]* wrong' $(CLUSTER_GATE)/scan_broken.log \
	  || { echo "FAIL negative test: the failing chain is not chain $(BROKEN_CHAIN)"; exit 1; }

# UNKNOWN CONTROL OUTPUTS
# The negative run drives X onto hsel and htrans for one hclk cycle.
check-xprop: $(ENGINE_GATE)/netlist.v $(CLUSTER_GATE)/netlist.v $(GATESIM_CELLS)
	@printf '%s\n' $(CLUSTER_GATE_FILES) tb/gate/cluster_xprop_tb.sv > $(CLUSTER_GATE)/xprop.f
	@$(call gatesim,$(CLUSTER_GATE)/xprop.f,cluster_xprop_tb,$(CLUSTER_GATE)/xprop.log,); \
	  status=$$?; $(call judge,$(CLUSTER_GATE)/xprop.log,XPROP,no unknown control output after reset)

check-xprop-inject: $(ENGINE_GATE)/netlist.v $(CLUSTER_GATE)/netlist.v $(GATESIM_CELLS)
	@printf '%s\n' $(CLUSTER_GATE_FILES) tb/gate/cluster_xprop_tb.sv > $(CLUSTER_GATE)/xprop.f
	@$(call gatesim,$(CLUSTER_GATE)/xprop.f,cluster_xprop_tb,$(CLUSTER_GATE)/xprop_inject.log,+inject_x); \
	  status=$$?; $(call judge_negative,$(CLUSTER_GATE)/xprop_inject.log,^unknown h\(readyout\|resp\|rdata\) ,an X on hsel and htrans)

# TAP-DRIVEN BIST
# The negative run marks macro $(INJECT_MACRO), which must then be reported.
check-bist-gate: $(ENGINE_GATE)/netlist.v $(CLUSTER_GATE)/netlist.v $(GATESIM_CELLS)
	@printf '%s\n' $(CLUSTER_GATE_FILES) tb/gate/cluster_bist_tb.sv > $(CLUSTER_GATE)/bist.f
	@$(call gatesim,$(CLUSTER_GATE)/bist.f,cluster_bist_tb,$(CLUSTER_GATE)/bist.log,$(BIST_ARGS)); \
	  status=$$?; $(call judge,$(CLUSTER_GATE)/bist.log,BIST,TAP-driven BIST on the cluster netlist)

check-bist-gate-inject: $(ENGINE_GATE)/netlist.v $(CLUSTER_GATE)/netlist.v $(GATESIM_CELLS)
	@printf '%s\n' $(CLUSTER_GATE_FILES) tb/gate/cluster_bist_tb.sv > $(CLUSTER_GATE)/bist.f
	@$(call gatesim,$(CLUSTER_GATE)/bist.f,cluster_bist_tb,$(CLUSTER_GATE)/bist_inject.log,+inject_macro=$(INJECT_MACRO)); \
	  status=$$?; $(call judge_negative,$(CLUSTER_GATE)/bist_inject.log,^macro $(INJECT_MACRO) reports 1,a failing macro $(INJECT_MACRO))

# The negative run gives the sequence a bound it cannot meet, and the bench
# must stop at that bound and say how many cycles had passed.
BIST_SHORT_LIMIT ?= 5000

check-bist-gate-bound: $(ENGINE_GATE)/netlist.v $(CLUSTER_GATE)/netlist.v $(GATESIM_CELLS)
	@printf '%s\n' $(CLUSTER_GATE_FILES) tb/gate/cluster_bist_tb.sv > $(CLUSTER_GATE)/bist.f
	@$(call gatesim,$(CLUSTER_GATE)/bist.f,cluster_bist_tb,$(CLUSTER_GATE)/bist_bound.log,+cycle_limit=$(BIST_SHORT_LIMIT)); \
	  status=$$?; $(call judge_negative,$(CLUSTER_GATE)/bist_bound.log,^BIST FAIL: TAP sequence still running after [0-9]* clk cycles$(comma) limit $(BIST_SHORT_LIMIT)$$,a sequence past $(BIST_SHORT_LIMIT) clk cycles)

# PHYSICAL TARGETS
# Skew and hold buffers need the clock tree, so both fail on a layout
# without one. Skew is read only from the extracted parasitics of the
# routed layout, so a level's skew check fails while its SPEF is missing,
# and the tree, utilization and hold buffers are judged all the same. The
# cluster's skew and the flat timing need the routed parasitics of both
# levels, each engine's read into its own instance, and fail without them.
ENGINE_SPEF   ?= $(BUILD)/dbf_engine/final.spef
CLUSTER_SPEF  ?= $(BUILD)/dbf_cluster/final.spef
FLAT_CORNERS  ?= SS FF
FLAT_REPORTS   = $(foreach corner,$(FLAT_CORNERS),$(CLUSTER_CHECKS)/flat_$(corner).rpt)
ENGINE_CHECKS := $(BUILD)/dbf_engine/checks
CLUSTER_CHECKS := $(BUILD)/dbf_cluster/checks

# $(call clock_arrivals,LEVEL,REPORT,SPEF): no SPEF gives a report without arrivals
define clock_arrivals
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@test -s "$(BUILD)/$(1)/$(call latest_stage,$(1)).odb" || { echo "FAIL unreadable: no layout of $(1) at $(call latest_stage,$(1))"; exit 2; }
	@echo "clock arrivals of $(1) at $(call latest_stage,$(1)), parasitics $(or $(3),none)"
	@env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(CONSTRAINTS)/$(1)_func.sdc \
	  STAGE_INPUT=$(BUILD)/$(1)/$(call latest_stage,$(1)).odb ARRIVAL_REPORT=$(2) ARRIVAL_SPEF=$(3) \
	  $(PNR_RUN) $(PNR_LOG) $(basename $(2)).log checks/clock_arrivals.tcl > /dev/null
	@test -s $(2) || { echo "FAIL unreadable: no arrival report, see $(basename $(2)).log"; exit 2; }
endef

$(BUILD)/%/checks/clock_arrivals.rpt: FORCE
	$(call clock_arrivals,$*,$@,$(wildcard $(if $(filter dbf_engine,$*),$(ENGINE_SPEF),$(CLUSTER_SPEF))))

$(CLUSTER_CHECKS)/flat_%.rpt: $(ENGINE_GATE)/netlist.v $(CLUSTER_GATE)/netlist.v FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@test -s $(ENGINE_SPEF) -a -s $(CLUSTER_SPEF) \
	  || { echo "FAIL flat timing $*: waits for routed parasitics $(ENGINE_SPEF) and $(CLUSTER_SPEF)"; exit 1; }
	@env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$* SDC_FILE=$(CONSTRAINTS)/dbf_cluster_func.sdc \
	  FLAT_ENGINE_NETLIST=$(ENGINE_GATE)/netlist.v FLAT_TOP_NETLIST=$(CLUSTER_GATE)/netlist.v \
	  FLAT_ENGINE_SPEF=$(ENGINE_SPEF) FLAT_TOP_SPEF=$(CLUSTER_SPEF) FLAT_REPORT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/flat_$*.log checks/flat_timing.tcl > /dev/null
	@test -s $@ || { echo "FAIL unreadable: no flat timing report, see $(@D)/flat_$*.log"; exit 2; }

check-physical-engine: $(ENGINE_CHECKS)/clock_arrivals.rpt
	@$(PYTHON) checks/physical.py --level dbf_engine --build $(BUILD) \
	  --def $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).def --arrivals $<

# The flat reports are made first, and physical.py fails a missing one.
check-physical-cluster: $(CLUSTER_CHECKS)/clock_arrivals.rpt $(ENGINE_CHECKS)/clock_arrivals.rpt
	@-$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(FLAT_REPORTS)
	@$(PYTHON) checks/physical.py --level dbf_cluster --build $(BUILD) \
	  --def $(BUILD)/dbf_cluster/$(call latest_stage,dbf_cluster).def --arrivals $(CLUSTER_CHECKS)/clock_arrivals.rpt \
	  --engine-def $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).def --engine-arrivals $(ENGINE_CHECKS)/clock_arrivals.rpt \
	  $(foreach report,$(FLAT_REPORTS),--flat $(report)) --pending signoff/pending

check-physical: check-physical-engine check-physical-cluster

# The negative run reads the cluster's flat reports with an empty pending
# list, so that a flat slack miss must fail. It needs a layout that misses.
check-physical-cluster-unlisted: $(CLUSTER_CHECKS)/clock_arrivals.rpt $(ENGINE_CHECKS)/clock_arrivals.rpt
	@-$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(FLAT_REPORTS)
	@mkdir -p $(CLUSTER_CHECKS)/unlisted
	@: > $(CLUSTER_CHECKS)/unlisted/pending
	@$(PYTHON) checks/physical.py --level dbf_cluster --build $(BUILD) \
	  --def $(BUILD)/dbf_cluster/$(call latest_stage,dbf_cluster).def --arrivals $(CLUSTER_CHECKS)/clock_arrivals.rpt \
	  --engine-def $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).def --engine-arrivals $(ENGINE_CHECKS)/clock_arrivals.rpt \
	  $(foreach report,$(FLAT_REPORTS),--flat $(report)) --pending $(CLUSTER_CHECKS)/unlisted/pending \
	  > $(CLUSTER_CHECKS)/unlisted/physical.log; \
	  status=$$?; grep -e '^FAIL flat' -e '^PENDING' $(CLUSTER_CHECKS)/unlisted/physical.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL flat \(setup\|hold\)' $(CLUSTER_CHECKS)/unlisted/physical.log \
	    && ! grep -q '^PENDING' $(CLUSTER_CHECKS)/unlisted/physical.log; \
	  then echo "PASS negative test: a flat slack miss off the pending list was failed"; \
	  else echo "FAIL negative test: a flat slack miss off the pending list was not failed (exit $$status)"; exit 1; fi

# The negative run sets the engine's limits below its figures. Where the
# layout has no tree, the tree's own miss stands for the skew.
check-physical-engine-limits: $(ENGINE_CHECKS)/clock_arrivals.rpt
	@$(PYTHON) checks/physical.py --level dbf_engine --build $(BUILD) \
	  --def $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).def --arrivals $< \
	  --skew-limit-ps 20 --hold-buffer-limit 0.01 --utilization 0.50 > $(ENGINE_CHECKS)/limits.log; \
	  status=$$?; cat $(ENGINE_CHECKS)/limits.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL engine utilization' $(ENGINE_CHECKS)/limits.log \
	    && grep -q '^FAIL hold buffers dbf_engine' $(ENGINE_CHECKS)/limits.log \
	    && grep -q -e '^FAIL clock skew dbf_engine' -e '^FAIL clock tree' $(ENGINE_CHECKS)/limits.log; \
	  then echo "PASS negative test: crossed limits were caught"; \
	  else echo "FAIL negative test: crossed limits were not all caught (exit $$status)"; exit 1; fi

# The negative run reads the engine's layout without its parasitics, and
# the skew check must then fail rather than fall back to an estimate. It
# needs a layout with its clock tree, since skew is judged only there.
check-physical-engine-unrouted: FORCE
	$(call clock_arrivals,dbf_engine,$(ENGINE_CHECKS)/unrouted/clock_arrivals.rpt,)
	@$(PYTHON) checks/physical.py --level dbf_engine --build $(BUILD) \
	  --def $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).def --arrivals $(ENGINE_CHECKS)/unrouted/clock_arrivals.rpt \
	  > $(ENGINE_CHECKS)/unrouted/physical.log; \
	  status=$$?; cat $(ENGINE_CHECKS)/unrouted/physical.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL clock skew dbf_engine clk: no routed parasitics' $(ENGINE_CHECKS)/unrouted/physical.log; \
	  then echo "PASS negative test: skew without routed parasitics was failed"; \
	  else echo "FAIL negative test: skew without routed parasitics was not failed (exit $$status)"; exit 1; fi

# FLOORPLAN AND SCAN TARGETS, ROUTED
# CI's floorplan check, on the layout that the other checks read: Vt mix,
# chains and their balance, layers, pin sides and keep-outs, after the
# tree, repair and ECO have changed the placed design.
check-routed-%: FORCE
	@test -s "$(BUILD)/$*/$(call latest_stage,$*).def" || { echo "FAIL unreadable: no layout of $* at $(call latest_stage,$*)"; exit 2; }
	@echo "floorplan and scan targets of $* at $(call latest_stage,$*)"
	@$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $* --build $(BUILD) --flow $(FLOW_DIR) --def $(BUILD)/$*/$(call latest_stage,$*).def \
	  --pending signoff/pending

check-routed: check-routed-dbf_engine check-routed-dbf_cluster

# The negative run reads the top with an empty pending list, so that the
# arbiter registers' listed miss must fail. It needs a layout that misses.
check-routed-cluster-unlisted: FORCE
	@mkdir -p $(CLUSTER_CHECKS)/unlisted
	@: > $(CLUSTER_CHECKS)/unlisted/pending
	@$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level dbf_cluster --build $(BUILD) --flow $(FLOW_DIR) \
	  --def $(BUILD)/dbf_cluster/$(call latest_stage,dbf_cluster).def --pending $(CLUSTER_CHECKS)/unlisted/pending \
	  > $(CLUSTER_CHECKS)/unlisted/floorplan.log; \
	  status=$$?; grep -e '^FAIL arbiter' -e '^PENDING' $(CLUSTER_CHECKS)/unlisted/floorplan.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL arbiter registers' $(CLUSTER_CHECKS)/unlisted/floorplan.log \
	    && ! grep -q '^PENDING' $(CLUSTER_CHECKS)/unlisted/floorplan.log; \
	  then echo "PASS negative test: an arbiter register miss off the pending list was failed"; \
	  else echo "FAIL negative test: an arbiter register miss off the pending list was not failed (exit $$status)"; exit 1; fi

# SURVIVING MUTATIONS
# Mutations that the sign-off's mutation check leaves alive, each proved at
# the level of its own module to change no output: SEQ_IDLE never matching
# in the state logic of sequencer gen_engine_seq[1] of top_bist_ctrl, and
# bit 1 of the head mux of out_data[2] stuck at 1 in the write-back skid
# queue (top_head_queue at WIDTH 282). Each negative run forces a bit that
# reaches an output instead, so its proof must end with unproven cells.
SURVIVORS     := $(BUILD)/checks/survivors
SURVIVOR_WALL ?= 600
YOSYS         ?= yosys

# $(call survivor_proof,SCRIPT,VARIANT): the log is $(SURVIVORS)/SCRIPT_VARIANT/proof.log
define survivor_proof
	@mkdir -p $(SURVIVORS)/$(1)_$(2)
	@rm -f $(SURVIVORS)/$(1)_$(2)/proof.log
	@start=$$(date +%s); \
	  env SURVIVOR_DIR=$(SURVIVORS)/$(1)_$(2) SURVIVOR_VARIANT=$(2) timeout $(SURVIVOR_WALL) \
	    $(YOSYS) -q -l $(SURVIVORS)/$(1)_$(2)/proof.log -c checks/mutants/$(1).tcl > /dev/null 2>&1; \
	  status=$$?; echo "$(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -h -e '^forced ' -e 'Equivalence successfully proven' -e "unproven \$$equiv cells in 'equiv_status" \
	    $(SURVIVORS)/$(1)_$(2)/proof.log; \
	  $(if $(filter survivor,$(2)),$(call judge_survivor,$(1),$(2)),$(call judge_survivor_negative,$(1),$(2)))
endef

judge_survivor = if [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $(SURVIVORS)/$(1)_$(2)/proof.log; \
	then echo "PASS $(1): the surviving mutation changes no output"; \
	else echo "FAIL $(1): no proof, see $(SURVIVORS)/$(1)_$(2)/proof.log"; exit 1; fi

judge_survivor_negative = if [ $$status -ne 0 ] && grep -q '^forced ' $(SURVIVORS)/$(1)_$(2)/proof.log \
	  && grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(SURVIVORS)/$(1)_$(2)/proof.log; \
	then echo "PASS negative test: $(1) with a bit that reaches an output was not proved"; \
	else echo "FAIL negative test: $(1) with a bit that reaches an output, see $(SURVIVORS)/$(1)_$(2)/proof.log"; exit 1; fi

check-survivor-bist-seq:
	$(call survivor_proof,bist_seq_idle,survivor)

check-survivor-head-queue:
	$(call survivor_proof,head_queue_mux,survivor)

check-survivor-bist-seq-bad:
	$(call survivor_proof,bist_seq_idle,bad)

check-survivor-head-queue-bad:
	$(call survivor_proof,head_queue_mux,bad)

check-survivors: check-survivor-bist-seq check-survivor-head-queue
check-survivors-negative: check-survivor-bist-seq-bad check-survivor-head-queue-bad

# GROUPS
check-gate: check-scan-engine check-scan-cluster check-xprop check-bist-gate
check-gate-negative: check-scan-engine-broken check-scan-cluster-broken check-xprop-inject check-bist-gate-inject check-bist-gate-bound
check-negative: check-gate-negative check-physical-engine-limits check-physical-engine-unrouted check-physical-cluster-unlisted \
	check-routed-cluster-unlisted
checks: check-gate check-physical check-routed

.PHONY: check-physical check-physical-engine check-physical-cluster check-physical-cluster-unlisted check-routed-cluster-unlisted check-physical-engine-limits check-physical-engine-unrouted check-scan-engine check-scan-cluster check-scan-engine-broken check-scan-cluster-broken \
	check-xprop check-xprop-inject check-bist-gate check-bist-gate-inject check-bist-gate-bound check-routed check-gate check-gate-negative check-negative checks \
	check-survivors check-survivors-negative check-survivor-bist-seq check-survivor-head-queue check-survivor-bist-seq-bad check-survivor-head-queue-bad
