BUILD       := build
CONSTRAINTS := constraints
FLOW_DIR    := flow
PYTHON      := python3

ENGINE_JSON  := designs/dbf_engine.json
CLUSTER_JSON := design.json

ENGINE_DIR  := $(BUILD)/dbf_engine
CLUSTER_DIR := $(BUILD)/dbf_cluster

ENGINE_MODES  := func shift capture bist
CLUSTER_MODES := func shift capture bist jtag
ENGINE_SDC    := $(foreach mode,$(ENGINE_MODES),$(CONSTRAINTS)/dbf_engine_$(mode).sdc) $(CONSTRAINTS)/dbf_engine_common.sdc
CLUSTER_SDC   := $(foreach mode,$(CLUSTER_MODES),$(CONSTRAINTS)/dbf_cluster_$(mode).sdc) $(CONSTRAINTS)/dbf_cluster_common.sdc

ENGINE_NETLIST  := $(ENGINE_DIR)/synth.v
CLUSTER_NETLIST := $(CLUSTER_DIR)/synth.v

# The last netlist of the flow, proved against the RTL. It is the routed
# netlist where the layout has written one, else the synthesized netlist.
ENGINE_LAST_NETLIST  ?= $(firstword $(wildcard $(ENGINE_DIR)/final.v) $(ENGINE_NETLIST))
CLUSTER_LAST_NETLIST ?= $(firstword $(wildcard $(CLUSTER_DIR)/final.v) $(CLUSTER_NETLIST))

# The final layout that sign-off reads, as signoff/*.toml name it.
ENGINE_FINAL  := $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.gds
CLUSTER_FINAL := $(CLUSTER_DIR)/final.def $(CLUSTER_DIR)/final.gds

.DEFAULT_GOAL := test

include tools/*.mk
include $(FLOW_DIR)/flow.mk
include $(FLOW_DIR)/views.mk
include checks/checks.mk

json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SIMULATION
test: sim-rtl sim-rtl-negative sim-unit sim-unit-negative sim-engine

# The engine alone at two and four filter units, with its bad inputs
ENGINE_BENCH_DIR  := $(BUILD)/tb_engine
ENGINE_BENCH_JOBS ?= 3

sim-engine:
	sh tb/engine/tests.sh $(ENGINE_BENCH_DIR) $(ENGINE_BENCH_JOBS)

# MODELS
model:
	bash model/murphi/run_models.sh

# SYNTHESIS
ENGINE_SYNTH_INPUTS  = $(ENGINE_JSON) $(call json_files,$(ENGINE_JSON)) tools/synth.tcl tools/tools.mk \
	$(CONSTRAINTS)/dbf_engine_func.sdc $(CONSTRAINTS)/dbf_engine_common.sdc
CLUSTER_SYNTH_INPUTS = $(CLUSTER_JSON) $(call json_files,$(CLUSTER_JSON)) tools/synth.tcl tools/tools.mk \
	$(CONSTRAINTS)/dbf_cluster_func.sdc $(CONSTRAINTS)/dbf_cluster_common.sdc

$(ENGINE_DIR)/synth.sha256: FORCE
	$(call content_stamp,$(ENGINE_SYNTH_INPUTS))

$(CLUSTER_DIR)/synth.sha256: FORCE
	$(call content_stamp,$(CLUSTER_SYNTH_INPUTS))

$(ENGINE_NETLIST): $(ENGINE_DIR)/synth.sha256
	$(call run_synthesis,$(ENGINE_JSON),$(@D),$(CONSTRAINTS)/dbf_engine_func.sdc,)
	@sed -n 2,6p $(@D)/results.txt

# The engine is a hardened block at the top, so it stays a box here.
$(CLUSTER_NETLIST): $(CLUSTER_DIR)/synth.sha256
	$(call run_synthesis,$(CLUSTER_JSON),$(@D),$(CONSTRAINTS)/dbf_cluster_func.sdc,dbf_engine)
	@sed -n 2,6p $(@D)/results.txt

synth-engine: $(ENGINE_NETLIST)
synth-cluster: $(CLUSTER_NETLIST)

# EQUIVALENCE
# The RTL ties scan_out low and the layout stitches the chains to it, so the
# proof holds scan_en low and leaves the scan outputs out on both sides. The
# RTL also ties the engines' scan inputs low, which the top's chains drive
# after stitching; the top's netlist copy ties them low again.
SCAN_OUTPUTS ?= scan_out
ENGINE_SCAN_INPUTS ?= u_engine?/scan_in

equiv-engine: $(ENGINE_LAST_NETLIST)
	$(call run_equivalence,$(ENGINE_JSON),dbf_engine,$(ENGINE_LAST_NETLIST),$(ENGINE_DIR)/hints,$(ENGINE_DIR)/equiv,clk,rst: 1,,$(SCAN_OUTPUTS))

equiv-cluster: $(CLUSTER_LAST_NETLIST)
	$(call run_equivalence,$(CLUSTER_JSON),dbf_cluster,$(CLUSTER_LAST_NETLIST),$(CLUSTER_DIR)/hints,$(CLUSTER_DIR)/equiv,clk hclk tck,rst_n: 0$(comma) hresetn: 0$(comma) trst_n: 0,dbf_engine,$(SCAN_OUTPUTS),$(ENGINE_SCAN_INPUTS))

# LAYOUT
# The floorplan stage reads the synthesized netlist, so it waits for synthesis.
$(ENGINE_DIR)/1_floorplan.sum: $(ENGINE_NETLIST)
$(CLUSTER_DIR)/1_floorplan.sum: $(CLUSTER_NETLIST)

place-engine: place-dbf_engine
place-cluster: place-dbf_cluster
clock-engine: clock-dbf_engine
clock-cluster: clock-dbf_cluster
route-engine: route-dbf_engine
route-cluster: route-dbf_cluster
final-engine: final-dbf_engine abstract-dbf_engine
final-cluster: final-dbf_cluster
gate-engine: gate-dbf_engine
gate-cluster: gate-dbf_cluster
census-engine: census-dbf_engine
census-cluster: census-dbf_cluster

# MACRO VIEWS
# Sign-off reads these copies of the kit's macro Liberty, without its power.
MACRO_VIEW_DIR := $(BUILD)/macro_views
MACRO_VIEWS    := $(MACRO_VIEW_DIR)/fakeregfile_64x64.lib $(MACRO_VIEW_DIR)/fakeram_256x128.lib
KIT_MACRO_LIB   = $(PLATFORM_DIR)/lib/NLDM/$(1).lib

$(MACRO_VIEW_DIR)/%.lib: $(call KIT_MACRO_LIB,%) $(FLOW_DIR)/macro_views.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/macro_views.py --lib $< --out $@

macro-views: $(MACRO_VIEWS)

# A copy with one changed delay, and the kit's file with its power, must fail.
macro-views-negative: $(MACRO_VIEW_DIR)/fakeregfile_64x64.lib
	@mkdir -p $(BUILD)/macro_views_bad
	sed '0,/"0.218, 0.218"/s//"0.219, 0.218"/' $< > $(BUILD)/macro_views_bad/changed_delay.lib
	! $(PYTHON) $(FLOW_DIR)/macro_views.py --lib $(call KIT_MACRO_LIB,fakeregfile_64x64) --check $(BUILD)/macro_views_bad/changed_delay.lib
	! $(PYTHON) $(FLOW_DIR)/macro_views.py --lib $(call KIT_MACRO_LIB,fakeregfile_64x64) --check $(call KIT_MACRO_LIB,fakeregfile_64x64)

# SIGN-OFF
# Early checks read the placed DEF where the flow has made one, else the
# synthesized netlist.
early: early-engine early-cluster

early-engine: $(ENGINE_NETLIST) $(MACRO_VIEWS)
	signoff run signoff/dbf_engine.toml --early $(firstword $(wildcard $(ENGINE_DIR)/6_detail_place.def) $(ENGINE_NETLIST))

early-cluster: $(CLUSTER_NETLIST) abstract-dbf_engine $(MACRO_VIEWS)
	signoff run signoff/dbf_cluster.toml --early $(firstword $(wildcard $(CLUSTER_DIR)/6_detail_place.def) $(CLUSTER_NETLIST))

check-bench: $(MACRO_VIEWS)
	signoff run signoff/dbf_engine.toml --only lock,design,bench
	signoff run signoff/dbf_cluster.toml --only lock,design,bench

# The whole sign-off at both levels judges the filtering load, and then power
# and IR are judged under the BIST load at both levels (ir-cluster-bist runs
# the engine's first). The project's own checks follow on the same final
# layouts (GATE_STAGE is the final stage): flat timing and skew, utilization,
# hold buffers, the floorplan and scan targets with the Vt mix and chain
# balance, and the gate-level scan shift, unknown outputs after reset and
# TAP-driven BIST. A failing level or check does not stop the rest, and any
# failure fails the target.
SIGNOFF_FINAL := $(ENGINE_FINAL) $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef \
                 $(CLUSTER_FINAL) $(CLUSTER_DIR)/final.v $(CLUSTER_DIR)/final.spef

# Each step is a line of its own, so that make -n prints the sign-off runs
# rather than starting them with the recursive make.
SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt

signoff: $(ENGINE_NETLIST) $(CLUSTER_NETLIST) $(SIGNOFF_FINAL) abstract-dbf_engine $(MACRO_VIEWS)
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/dbf_engine.toml || echo "sign-off of dbf_engine" >> $(SIGNOFF_FAILED)
	signoff run signoff/dbf_cluster.toml || echo "sign-off of dbf_cluster" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ir-cluster-bist || echo "power and IR under the BIST load" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k checks GATE_STAGE=$(FINAL_STAGE) CLUSTER_GATE_STAGE=$(CLUSTER_FINAL_STAGE) || echo "project checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

signoff-engine: $(ENGINE_NETLIST) $(ENGINE_FINAL) $(MACRO_VIEWS)
	signoff run signoff/dbf_engine.toml

signoff-cluster: signoff-engine $(CLUSTER_NETLIST) $(CLUSTER_FINAL) $(MACRO_VIEWS)
	signoff run signoff/dbf_cluster.toml

# POWER AND IR
# One run for each level and load (filter or bist), each in its own folder. The
# top counts each engine copy with the engine's run of the same load.
IR_LOADS   := filter bist
IR_ENGINE  := $(foreach load,$(IR_LOADS),ir-engine-$(load))
IR_CLUSTER := $(foreach load,$(IR_LOADS),ir-cluster-$(load))

ir: $(IR_ENGINE) $(IR_CLUSTER)

# The top takes an engine's power only from a run that has read the engine's
# GDS, and power and ir alone never read it, so the engine's run adds lvs.
# Without it every engine counts 0 mW at the top. The top's run is refused
# unless the engine's report holds the digest of the GDS in the build.
$(IR_ENGINE): ir-engine-%: $(ENGINE_NETLIST) $(ENGINE_FINAL) $(MACRO_VIEWS)
	signoff run signoff/dbf_engine.toml -D load=$* --only power,ir,lvs --out $(BUILD)/signoff/ir_engine_$*

$(IR_CLUSTER): ir-cluster-%: ir-engine-% $(CLUSTER_NETLIST) $(CLUSTER_FINAL) $(MACRO_VIEWS)
	@grep -q -F "\"$(ENGINE_DIR)/final.gds\": \"$$(sha256sum < $(ENGINE_DIR)/final.gds | cut -d ' ' -f 1)\"" \
	  $(BUILD)/signoff/ir_engine_$*/report.json \
	  || { echo "ir-cluster-$*: FAIL, $(BUILD)/signoff/ir_engine_$*/report.json has not read $(ENGINE_DIR)/final.gds"; exit 1; }
	signoff run signoff/dbf_cluster.toml -D load=$* -D engine_report=$(BUILD)/signoff/ir_engine_$* \
		--only power,ir --out $(BUILD)/signoff/ir_cluster_$*

# The bump feed points follow the grid settings and the cluster's die.
bumps: $(CLUSTER_DIR)/2_pdn.odb
	$(PYTHON) $(FLOW_DIR)/bump_sources.py --grid $(CLUSTER_DIR)/2_pdn.def

# DOCUMENTS
# Every reStructuredText document and README is built with any warning
# failing the target. Markdown goes through the Markdown reader of the same
# package. The negative run feeds in the broken documents of tests/cases.
DOC_SOURCES  := $(filter-out $(BUILD)/%,$(wildcard README.md README.rst */README.md */README.rst doc/*.rst runs/*.rst))
DOC_BAD      := $(wildcard tests/cases/docs_*.rst tests/cases/docs_*.md)
DOC_DIR      := $(BUILD)/docs
RST_TO_HTML  ?= rst2html
MD_TO_HTML   ?= myst-docutils-html5

# $(call doc_build,SOURCE,HTML,LOG), with the exit status in $$status
doc_build = case $(1) in *.md) reader=$(MD_TO_HTML);; *) reader=$(RST_TO_HTML);; esac; \
	$$reader --exit-status=warning --report=warning $(1) $(2) > $(3) 2>&1; status=$$?

docs:
	@test -n "$(DOC_SOURCES)" || { echo "docs: FAIL, no document found"; exit 1; }
	@mkdir -p $(DOC_DIR)
	@failed=0; for source in $(DOC_SOURCES); do \
	  name=$$(echo $$source | tr / _); \
	  $(call doc_build,$$source,$(DOC_DIR)/$$name.html,$(DOC_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ ! -s $(DOC_DIR)/$$name.log ]; then echo "doc $$source: pass"; \
	  else echo "doc $$source: FAIL (exit $$status)"; cat $(DOC_DIR)/$$name.log; failed=1; fi; \
	done; exit $$failed

docs-negative:
	@test -n "$(DOC_BAD)" || { echo "docs on bad inputs: FAIL, no broken document in tests/cases"; exit 1; }
	@mkdir -p $(DOC_DIR)/bad
	@failed=0; for source in $(DOC_BAD); do \
	  name=$$(basename $$source); \
	  $(call doc_build,$$source,$(DOC_DIR)/bad/$$name.html,$(DOC_DIR)/bad/$$name.log); \
	  if [ $$status -ne 0 ] && grep -q -e '(WARNING/2)' -e '(ERROR/3)' -e '(SEVERE/4)' $(DOC_DIR)/bad/$$name.log; then \
	    echo "doc $$source: caught, $$(grep -m 1 -o '(\(WARNING\|ERROR\|SEVERE\)/[0-9]) .*' $(DOC_DIR)/bad/$$name.log)"; \
	  else echo "doc $$source: NOT CAUGHT (exit $$status)"; cat $(DOC_DIR)/bad/$$name.log; failed=1; fi; \
	done; exit $$failed

# CI
ci:
	bash .ci/run

.PHONY: FORCE test sim-engine model synth-engine synth-cluster equiv-engine equiv-cluster place-engine place-cluster \
	clock-engine clock-cluster route-engine route-cluster final-engine final-cluster \
	gate-engine gate-cluster census-engine census-cluster early early-engine early-cluster check-bench signoff signoff-engine signoff-cluster ci \
	ir $(IR_ENGINE) $(IR_CLUSTER) bumps macro-views macro-views-negative views views-negative docs docs-negative
