# HAND-OFF VIEWS
# Each level's views are copied from the layout into build/views/LEVEL and
# then read back by the tools that consume them. A view that does not read
# back fails the target, and so does a report that is missing or cut short.
VIEWS_DIR     := $(BUILD)/views
VIEW_CORNERS  := ss tt ff
VIEW_LEVELS   := dbf_engine dbf_cluster
VIEW_MACRO_LEF = $(if $(filter dbf_engine,$(1)),fakeregfile_64x64,fakeram_256x128)

view_modes     = $(if $(filter dbf_engine,$(1)),$(ENGINE_MODES),$(CLUSTER_MODES))
view_sdc       = $(foreach mode,$(call view_modes,$(1)) common,$(VIEWS_DIR)/$(1)/constraints/$(1)_$(mode).sdc)
view_spef      = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef)
view_timing    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/readback/timing_$(corner)_func.rpt) \
                 $(foreach mode,$(filter-out func,$(call view_modes,$(1))),$(VIEWS_DIR)/$(1)/readback/timing_ss_$(mode).rpt)
ENGINE_ABSTRACT = $(VIEWS_DIR)/dbf_engine/dbf_engine.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dbf_engine/dbf_engine_$(corner).lib)
view_files     = $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).v $(call view_spef,$(1)) $(call view_sdc,$(1)) \
                 $(VIEWS_DIR)/$(1)/scan_chains.json $(VIEWS_DIR)/$(1)/scan_chains.txt \
                 $(if $(filter dbf_engine,$(1)),$(ENGINE_ABSTRACT))

# COPIES
# The kit's extraction has one rule set, so the three SPEF files of a level
# hold the same wires. A corner differs only in the cell and partition
# timing views that are read with them.
$(VIEWS_DIR)/%.gds: $$(BUILD)/$$(*F)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.v: $$(BUILD)/$$(*F)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(level)/$(level)_$(corner).spef)): \
  $(VIEWS_DIR)/%.spef: $$(BUILD)/$$(firstword $$(subst /, ,$$*))/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dbf_engine/dbf_engine.lef: $(BUILD)/dbf_engine/dbf_engine.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dbf_engine/dbf_engine_$(corner).lib): \
  $(VIEWS_DIR)/dbf_engine/dbf_engine_%.lib: $(BUILD)/dbf_engine/dbf_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: $$(CONSTRAINTS)/$$(*F).sdc
	@mkdir -p $(@D)
	cp $< $@

# The stitching stage writes each level's chain file.
$(foreach level,$(VIEW_LEVELS),$(BUILD)/$(level)/scan_chains.json): $(BUILD)/%/scan_chains.json: $(BUILD)/%/5_scan_stitch.odb
	@test -s $@

$(VIEWS_DIR)/%/scan_chains.json: $(BUILD)/%/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# SCAN CHAIN DEFINITIONS
# Written from the chain files of the stitched layout, after each chain is
# traced in the final netlist from its scan input to its scan output.
$(VIEWS_DIR)/dbf_engine/scan_chains.txt: $(BUILD)/dbf_engine/scan_chains.json $(VIEWS_DIR)/dbf_engine/dbf_engine.v \
  $(FLOW_DIR)/scan_definitions.py $(ENGINE_SDC)
	$(PYTHON) $(FLOW_DIR)/scan_definitions.py --level dbf_engine --chains $< --netlist $(VIEWS_DIR)/dbf_engine/dbf_engine.v \
	  --constraints $(CONSTRAINTS) --out $@

$(VIEWS_DIR)/dbf_cluster/scan_chains.txt: $(BUILD)/dbf_cluster/scan_chains.json $(VIEWS_DIR)/dbf_cluster/dbf_cluster.v \
  $(BUILD)/dbf_engine/scan_chains.json $(VIEWS_DIR)/dbf_engine/dbf_engine.v $(FLOW_DIR)/scan_definitions.py $(CLUSTER_SDC)
	$(PYTHON) $(FLOW_DIR)/scan_definitions.py --level dbf_cluster --chains $< --netlist $(VIEWS_DIR)/dbf_cluster/dbf_cluster.v \
	  --engine-chains $(BUILD)/dbf_engine/scan_chains.json --engine-netlist $(VIEWS_DIR)/dbf_engine/dbf_engine.v \
	  --constraints $(CONSTRAINTS) --out $@

# READ-BACK
# The stream reader opens each GDS. The timer reads each level's netlist and
# SPEF with the func constraints at every corner and with every other mode's
# at SS, and at the top the engine's LEF and Liberty of that corner as well.
view_macro_lefs = $(PLATFORM_DIR)/lef/$(call VIEW_MACRO_LEF,$(1)).lef
view_macro_libs = $(PLATFORM_DIR)/lib/NLDM/$(call VIEW_MACRO_LEF,$(1)).lib

# $(call view_command,LEVEL,CORNER,NETLIST,SPEF,LEF,LIB,REPORT,VIEW_DIR,MODE)
view_command = env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LEVEL=$(1) VIEW_DIR=$(8) VIEW_CORNER=$(2) VIEW_MODE=$(or $(9),func) \
	VIEW_NETLIST=$(3) VIEW_SPEF=$(4) VIEW_MACRO_LEFS="$(call view_macro_lefs,$(1))" \
	VIEW_MACRO_LIBS="$(call view_macro_libs,$(1))" VIEW_REPORT=$(7) \
	$(if $(5),VIEW_PARTITION=dbf_engine VIEW_LEF=$(5) VIEW_LIB=$(6)) \
	$(PNR_RUN) $(PNR_LOG) $(7:.rpt=.log) $(FLOW_DIR)/views.tcl > /dev/null \
	|| { echo "FAIL unreadable: the timer stopped reading $(1) at $(2), see $(7:.rpt=.log)"; rm -f $(7); exit 2; }

# $(call view_session,LEVEL,CORNER,NETLIST,SPEF,LEF,LIB,REPORT,MODE)
define view_session
	@mkdir -p $(dir $(7))
	@rm -f $(7)
	@$(call view_command,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(VIEWS_DIR)/$(1),$(8))
endef

# Every mode is read at SS, and func at every corner.
view_reports = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(call view_modes,$(1)),$(VIEWS_DIR)/$(1)/readback/timing_$(corner)_$(mode).rpt))
view_corner  = $(word 1,$(subst _, ,$(1)))
view_mode    = $(word 2,$(subst _, ,$(1)))

$(call view_reports,dbf_engine): $(VIEWS_DIR)/dbf_engine/readback/timing_%.rpt: $(VIEWS_DIR)/dbf_engine/dbf_engine.v \
  $$(VIEWS_DIR)/dbf_engine/dbf_engine_$$(call view_corner,$$*).spef $(call view_sdc,dbf_engine) $(FLOW_DIR)/views.tcl
	@echo "timer read-back of dbf_engine at $(call view_corner,$*) in $(call view_mode,$*)"
	$(call view_session,dbf_engine,$(call view_corner,$*),$<,$(VIEWS_DIR)/dbf_engine/dbf_engine_$(call view_corner,$*).spef,,,$@,$(call view_mode,$*))

$(call view_reports,dbf_cluster): $(VIEWS_DIR)/dbf_cluster/readback/timing_%.rpt: $(VIEWS_DIR)/dbf_cluster/dbf_cluster.v \
  $$(VIEWS_DIR)/dbf_cluster/dbf_cluster_$$(call view_corner,$$*).spef $(VIEWS_DIR)/dbf_engine/dbf_engine.lef \
  $$(VIEWS_DIR)/dbf_engine/dbf_engine_$$(call view_corner,$$*).lib $(call view_sdc,dbf_cluster) $(FLOW_DIR)/views.tcl
	@echo "timer read-back of dbf_cluster at $(call view_corner,$*) in $(call view_mode,$*)"
	$(call view_session,dbf_cluster,$(call view_corner,$*),$<,$(VIEWS_DIR)/dbf_cluster/dbf_cluster_$(call view_corner,$*).spef,$(VIEWS_DIR)/dbf_engine/dbf_engine.lef,$(VIEWS_DIR)/dbf_engine/dbf_engine_$(call view_corner,$*).lib,$@,$(call view_mode,$*))

# $(call view_stream,LEVEL,GDS)
view_stream = $(KLAYOUT_PYTHON) $(FLOW_DIR)/views_check.py gds --gds $(2) --top $(1) --netlist $(VIEWS_DIR)/$(1)/$(1).v \
	--allow-empty '$(EMPTY_CELLS)' $(foreach gds,$(CELL_GDS),--library $(gds))

$(addprefix views-,$(VIEW_LEVELS)): views-%: $$(call view_files,%) $$(call view_timing,%) $(FLOW_DIR)/views_check.py FORCE
	@echo "read-back of the views of $*"
	@$(call view_stream,$*,$(VIEWS_DIR)/$*/$*.gds)
	@$(PYTHON) $(FLOW_DIR)/views_check.py timing $(call view_timing,$*)
	@echo "PASS views of $*: $(notdir $(call view_files,$*))$(if $(filter dbf_engine,$*), (the LEF and Liberty are read back at the top))"

views: $(addprefix views-,$(VIEW_LEVELS))

# NEGATIVE TEST
# Each read-back is given one damaged copy, which must fail it: a GDS with
# one cell emptied, a GDS with one cell drawn twice, an engine LEF without one pin, an engine Liberty with
# one pin renamed, an engine SPEF with one net renamed, and an engine
# netlist with one flop cut out of chain $(BROKEN_CHAIN).
VIEWS_BAD   := $(VIEWS_DIR)/negative
VIEW_DAMAGE := tests/cases/views/damage.py
VIEW_BAD_PIN ?= pix_valid

# $(call view_caught,COMMAND,STATUS,PATTERN,WHAT)
view_caught = ( $(1) ) > $(VIEWS_BAD)/last.out 2>&1; status=$$?; \
	if echo $$status | grep -q -x -e '$(2)' && grep -q -e '$(3)' $(VIEWS_BAD)/last.out; then echo "PASS negative test: $(4) was caught"; \
	else cat $(VIEWS_BAD)/last.out; echo "FAIL negative test: $(4) was not caught (exit $$status)"; exit 1; fi

views-negative: $(call view_files,dbf_engine) $(call view_files,dbf_cluster) $(VIEW_DAMAGE) FORCE
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)

	$(KLAYOUT_PYTHON) $(VIEW_DAMAGE) gds $(VIEWS_DIR)/dbf_engine/dbf_engine.gds $(VIEWS_BAD)/dbf_engine.gds
	@$(call view_caught,$(call view_stream,dbf_engine,$(VIEWS_BAD)/dbf_engine.gds),1,has no layout,a GDS cell without layout)

	$(KLAYOUT_PYTHON) $(VIEW_DAMAGE) double $(VIEWS_DIR)/dbf_cluster/dbf_cluster.gds $(VIEWS_BAD)/dbf_cluster.gds
	@$(call view_caught,$(call view_stream,dbf_cluster,$(VIEWS_BAD)/dbf_cluster.gds),1,shapes$(comma) its library,a GDS cell drawn twice)

	$(PYTHON) $(VIEW_DAMAGE) lef $(VIEWS_DIR)/dbf_engine/dbf_engine.lef $(VIEWS_BAD)/dbf_engine.lef --pin $(VIEW_BAD_PIN)
	@$(call view_caught,$(call view_command,dbf_cluster,ss,$(VIEWS_DIR)/dbf_cluster/dbf_cluster.v,$(VIEWS_DIR)/dbf_cluster/dbf_cluster_ss.spef,$(VIEWS_BAD)/dbf_engine.lef,$(VIEWS_DIR)/dbf_engine/dbf_engine_ss.lib,$(VIEWS_BAD)/lef.rpt,$(VIEWS_DIR)/dbf_cluster) \
	  && $(PYTHON) $(FLOW_DIR)/views_check.py timing $(VIEWS_BAD)/lef.rpt,[12],$(VIEW_BAD_PIN),an engine LEF without pin $(VIEW_BAD_PIN))

	$(PYTHON) $(VIEW_DAMAGE) lib $(VIEWS_DIR)/dbf_engine/dbf_engine_ss.lib $(VIEWS_BAD)/dbf_engine_ss.lib --pin $(VIEW_BAD_PIN)
	@$(call view_caught,$(call view_command,dbf_cluster,ss,$(VIEWS_DIR)/dbf_cluster/dbf_cluster.v,$(VIEWS_DIR)/dbf_cluster/dbf_cluster_ss.spef,$(VIEWS_DIR)/dbf_engine/dbf_engine.lef,$(VIEWS_BAD)/dbf_engine_ss.lib,$(VIEWS_BAD)/lib.rpt,$(VIEWS_DIR)/dbf_cluster) \
	  && $(PYTHON) $(FLOW_DIR)/views_check.py timing $(VIEWS_BAD)/lib.rpt,1,pin_without_timing $(VIEW_BAD_PIN),an engine Liberty without pin $(VIEW_BAD_PIN))

	$(PYTHON) $(VIEW_DAMAGE) spef $(VIEWS_DIR)/dbf_engine/dbf_engine_ss.spef $(VIEWS_BAD)/dbf_engine_ss.spef
	@$(call view_caught,$(call view_command,dbf_engine,ss,$(VIEWS_DIR)/dbf_engine/dbf_engine.v,$(VIEWS_BAD)/dbf_engine_ss.spef,,,$(VIEWS_BAD)/spef.rpt,$(VIEWS_DIR)/dbf_engine) \
	  && $(PYTHON) $(FLOW_DIR)/views_check.py timing $(VIEWS_BAD)/spef.rpt,1,messages reading the spef,an engine SPEF with a renamed net)

	$(PYTHON) tb/gate/break_chain.py --netlist $(VIEWS_DIR)/dbf_engine/dbf_engine.v --chains $(BUILD)/dbf_engine/scan_chains.json \
	  --chain $(BROKEN_CHAIN) --out $(VIEWS_BAD)/broken.v
	@$(call view_caught,$(PYTHON) $(FLOW_DIR)/scan_definitions.py --level dbf_engine --chains $(BUILD)/dbf_engine/scan_chains.json \
	  --netlist $(VIEWS_BAD)/broken.v --out $(VIEWS_BAD)/scan_chains.txt,1,^FAIL scan definitions: chain$(BROKEN_CHAIN),a flop cut out of engine chain $(BROKEN_CHAIN))

.PHONY: views views-negative $(addprefix views-,$(VIEW_LEVELS))
