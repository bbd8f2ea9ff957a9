GATE_STAGE     ?= 6_detail_place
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
	@test -s $(BUILD)/$*/$(GATE_STAGE).odb || { echo "FAIL unreadable: no $(BUILD)/$*/$(GATE_STAGE).odb"; exit 2; }
	@env NETLIST_DB=$(BUILD)/$*/$(GATE_STAGE).odb NETLIST_OUT=$@ \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/netlist.log checks/write_netlist.tcl > /dev/null
	@test -s $@ || { echo "FAIL unreadable: no netlist from $(GATE_STAGE), see $(@D)/netlist.log"; exit 2; }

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
	  status=$$?; $(call judge_negative,$(CLUSTER_GATE)/xprop_inject.log,^unknown hreadyout,an X on hsel and htrans)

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

# GROUPS
check-gate: check-scan-engine check-scan-cluster check-xprop check-bist-gate
check-gate-negative: check-scan-engine-broken check-scan-cluster-broken check-xprop-inject check-bist-gate-inject

.PHONY: check-scan-engine check-scan-cluster check-scan-engine-broken check-scan-cluster-broken \
	check-xprop check-xprop-inject check-bist-gate check-bist-gate-inject check-gate check-gate-negative
