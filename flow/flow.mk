FLOW_DIR       ?= flow
BUILD          ?= build
CONSTRAINTS    ?= constraints
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF       ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS       ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS    ?= ^fake(regfile|ram)_.*$$
PICTURE_LEFS   ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

FINAL_STAGE    ?= 11_eco
# The top may end on the TAP's functional ECO instead (see below).
CLUSTER_FINAL_STAGE ?= $(FINAL_STAGE)
final_stage     = $(if $(filter dbf_cluster,$(1)),$(CLUSTER_FINAL_STAGE),$(FINAL_STAGE))
ECO_SPEF_DIR   ?=
STAGES         := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
                  7_clock_tree 8_global_route 9_detail_route 10_final 11_eco
# The top is timed by the engine's views at every stage, so each of its
# stages follows them.
LEVEL_SCRIPTS   = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings_$(1).tcl $(FLOW_DIR)/extraction.tcl \
                  $(CONSTRAINTS)/$(1)_func.sdc $(CONSTRAINTS)/$(1)_common.sdc \
                  $(if $(filter dbf_cluster,$(1)),$(ENGINE_VIEWS))
ENGINE_VIEWS    = $(BUILD)/dbf_engine/dbf_engine.lef $(BUILD)/dbf_engine/dbf_engine_ss.lib \
                  $(BUILD)/dbf_engine/dbf_engine_ff.lib $(BUILD)/dbf_engine/dbf_engine_ss.insertion \
                  $(BUILD)/dbf_engine/dbf_engine_ff.insertion

# STAGE INPUTS
inputs_1_floorplan    = $(BUILD)/$(1)/synth.v $(FLOW_DIR)/floorplan_$(1).tcl $(FLOW_DIR)/area.tcl $(FLOW_DIR)/pins.tcl \
                        $(if $(filter dbf_cluster,$(1)),$(ENGINE_VIEWS) $(PNR_HOOK))
inputs_2_pdn          = $(BUILD)/$(1)/1_floorplan.def $(FLOW_DIR)/pdn_$(1).tcl $(FLOW_DIR)/taps.tcl
inputs_3_scan_swap    = $(BUILD)/$(1)/2_pdn.def $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/area.tcl
inputs_4_global_place = $(BUILD)/$(1)/3_scan_swap.def $(FLOW_DIR)/global_place.tcl \
                        $(wildcard $(FLOW_DIR)/regions_$(1).tcl)
inputs_5_scan_stitch  = $(BUILD)/$(1)/4_global_place.def $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/chain_file.tcl $(FLOW_DIR)/area.tcl \
                        $(if $(filter dbf_cluster,$(1)),$(BUILD)/dbf_engine/scan_chains.json)
inputs_6_detail_place = $(BUILD)/$(1)/5_scan_stitch.def $(FLOW_DIR)/detail_place.tcl
inputs_7_clock_tree   = $(BUILD)/$(1)/6_detail_place.def $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_taps.tcl \
                        $(if $(filter dbf_cluster,$(1)),$(FLOW_DIR)/clock_trunk.tcl) $(FLOW_DIR)/reports.tcl
inputs_8_global_route = $(BUILD)/$(1)/7_clock_tree.def $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/reports.tcl
inputs_9_detail_route = $(BUILD)/$(1)/8_global_route.def $(FLOW_DIR)/detail_route.tcl
inputs_10_final       = $(BUILD)/$(1)/9_detail_route.def $(FLOW_DIR)/final.tcl $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/reports.tcl
inputs_11_eco         = $(BUILD)/$(1)/10_final.def $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_taps.tcl \
                        $(if $(filter dbf_cluster,$(1)),$(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/reset_tree.tcl $(ECO_HOOK)) \
                        $(wildcard $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)

previous_1_floorplan    = $(if $(filter dbf_cluster,$(1)),$(ENGINE_VIEWS))
previous_2_pdn          = $(BUILD)/$(1)/1_floorplan.odb
previous_3_scan_swap    = $(BUILD)/$(1)/2_pdn.odb
previous_4_global_place = $(BUILD)/$(1)/3_scan_swap.odb
previous_5_scan_stitch  = $(BUILD)/$(1)/4_global_place.odb
previous_6_detail_place = $(BUILD)/$(1)/5_scan_stitch.odb
previous_7_clock_tree   = $(BUILD)/$(1)/6_detail_place.odb
previous_8_global_route = $(BUILD)/$(1)/7_clock_tree.odb
previous_9_detail_route = $(BUILD)/$(1)/8_global_route.odb
previous_10_final       = $(BUILD)/$(1)/9_detail_route.odb
previous_11_eco         = $(BUILD)/$(1)/10_final.odb

script_1_floorplan    = floorplan_$(1).tcl
script_2_pdn          = pdn_$(1).tcl
script_3_scan_swap    = scan_swap.tcl
script_4_global_place = global_place.tcl
script_5_scan_stitch  = scan_stitch.tcl
script_6_detail_place = detail_place.tcl
script_7_clock_tree   = clock_tree.tcl
script_8_global_route = global_route.tcl
script_9_detail_route = detail_route.tcl
script_10_final       = final.tcl
script_11_eco         = eco.tcl

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs change, so a stage
# whose inputs are unchanged is not run again even if their dates moved.
# The tool and its command line come from the tool include (PNR_RUN, PNR_LOG).
define stamp_rules
$(BUILD)/%/$(1).sum: $$$$(call previous_$(1),$$$$*) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@md5sum $$(call inputs_$(1),$$*) $$(call LEVEL_SCRIPTS,$$*) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).sum
	@echo "stage $(1) of $$*"
	@env LEVEL=$$* LEVEL_DIR=$(BUILD)/$$* FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOK=$(PNR_HOOK) ECO_HOOK=$(ECO_HOOK) \
	  SDC_FILE=$(CONSTRAINTS)/$$*_func.sdc $$(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(ECO_SPEF_DIR)) \
	  $$(if $$(call previous_$(1),$$*),$$(if $$(filter %.odb,$$(call previous_$(1),$$*)),STAGE_INPUT=$$(call previous_$(1),$$*))) \
	  /usr/bin/time -f "$(1) %e s %M kB" -o $(BUILD)/$$*/logs/$(1).time \
	  $(PNR_RUN) $(PNR_LOG) $(BUILD)/$$*/logs/$(1).log $(FLOW_DIR)/$$(call script_$(1),$$*) > /dev/null
	@test -s $$@ -a -s $$(@:.odb=.def)
	@cat $(BUILD)/$$*/logs/$(1).time
endef

.SECONDEXPANSION:
$(foreach stage,$(STAGES),$(eval $(call stamp_rules,$(stage))))

.PRECIOUS: $(foreach stage,$(STAGES),$(BUILD)/%/$(stage).sum $(BUILD)/%/$(stage).odb) $(BUILD)/%/layout.png $(BUILD)/%/routed.png \
  $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.gds $(BUILD)/%/final.spef
FORCE:

# ENGINE ABSTRACT
# The views are taken from the routed and filled engine, with extracted
# wires and its built tree.
ABSTRACT_STAGE ?= $(FINAL_STAGE)

# The views are written from the func constraints without set_driving_cell,
# because the port's driver would otherwise be counted into every arc. The
# scan enable is left free, so that the views keep the arcs to the chain
# ends, which the top's modes hold at their pins. The rule fails unless
# exactly that one case line was dropped.
$(BUILD)/dbf_engine/abstract.sdc: $(CONSTRAINTS)/dbf_engine_func.sdc
	@mkdir -p $(@D)
	grep -v -e '^[[:space:]]*set_driving_cell' -e '^[[:space:]]*set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@test $$(grep -c set_case_analysis $@) -eq $$(($$(grep -c set_case_analysis $<) - 1)) \
	  || { rm -f $@; echo "no scan_en case line in $<"; exit 1; }

$(BUILD)/dbf_engine/abstract.sum: $(BUILD)/dbf_engine/$(ABSTRACT_STAGE).odb $(BUILD)/dbf_engine/abstract.sdc FORCE
	@md5sum $(BUILD)/dbf_engine/$(ABSTRACT_STAGE).def $(if $(filter 10_final 11_eco,$(ABSTRACT_STAGE)),$(BUILD)/dbf_engine/$(ABSTRACT_STAGE).spef) \
	  $(BUILD)/dbf_engine/abstract.sdc $(FLOW_DIR)/abstract.tcl $(ABSTRACT_HOOK) $(call LEVEL_SCRIPTS,dbf_engine) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/dbf_engine/dbf_engine_%.lib: $(BUILD)/dbf_engine/abstract.sum
	env LEVEL=dbf_engine LEVEL_DIR=$(BUILD)/dbf_engine FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(BUILD)/dbf_engine/abstract.sdc STAGE_INPUT=$(BUILD)/dbf_engine/$(ABSTRACT_STAGE).odb \
	  VIEW_CORNER=$* ABSTRACT_HOOK=$(ABSTRACT_HOOK) \
	  $(PNR_RUN) $(PNR_LOG) $(BUILD)/dbf_engine/logs/abstract_$*.log $(FLOW_DIR)/abstract.tcl > /dev/null
	@test -s $@

$(BUILD)/dbf_engine/dbf_engine.lef: $(BUILD)/dbf_engine/dbf_engine_ss.lib
	@test -s $@

$(BUILD)/dbf_engine/dbf_engine_%.insertion: $(BUILD)/dbf_engine/dbf_engine_%.lib
	@test -s $@

# FINAL FILES
# Sign-off reads the final DEF and GDS, which are those of the ECO stage.
# That stage repairs on its own extraction, or on sign-off's parasitics
# where ECO_SPEF_DIR names the parasitics folder of a run made on the
# layout before it (FINAL_STAGE=10_final). The netlist, without fill, and
# the parasitics that the physical checks read are written by the last
# stage.
$(BUILD)/%/final.def: $(BUILD)/%/$$(call final_stage,$$*).odb
	cp $(BUILD)/$*/$(call final_stage,$*).def $@

$(BUILD)/%/final.v: $(BUILD)/%/$$(call final_stage,$$*).odb
	@test -s $@

$(BUILD)/%/final.spef: $(BUILD)/%/$$(call final_stage,$$*).odb
	cp $(BUILD)/$*/$(call final_stage,$*).spef $@

$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(FLOW_DIR)/stream.py
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/stream.py --def $< --top $* --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(EMPTY_CELLS)' \
	  $(foreach lef,$(TECH_LEF) $(PICTURE_LEFS) $(if $(filter dbf_cluster,$*),$(BUILD)/dbf_engine/dbf_engine.lef),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(if $(filter dbf_cluster,$*),$(BUILD)/dbf_engine/final.gds),--gds $(gds)) \
	  > $(BUILD)/$*/logs/stream.log 2>&1 || { tail -20 $(BUILD)/$*/logs/stream.log; exit 1; }

# PICTURES AND CHECKS
$(BUILD)/%/layout.png: $(BUILD)/%/6_detail_place.odb $(FLOW_DIR)/picture.py
	$(PYTHON) $(FLOW_DIR)/picture.py --def $(BUILD)/$*/6_detail_place.def --out $@ \
	  $(foreach lef,$(PICTURE_LEFS) $(if $(filter dbf_cluster,$*),$(BUILD)/dbf_engine/dbf_engine.lef),--lef $(lef))

$(BUILD)/%/routed.png: $(BUILD)/%/final.def $(FLOW_DIR)/picture.py
	$(PYTHON) $(FLOW_DIR)/picture.py --def $< --out $@ \
	  $(foreach lef,$(PICTURE_LEFS) $(if $(filter dbf_cluster,$*),$(BUILD)/dbf_engine/dbf_engine.lef),--lef $(lef))

check-floorplan-%: $(BUILD)/%/6_detail_place.odb
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --level $* --build $(BUILD) --flow $(FLOW_DIR)

place-%: $(BUILD)/%/6_detail_place.odb ;
clock-%: $(BUILD)/%/7_clock_tree.odb ;
route-%: $(BUILD)/%/9_detail_route.odb ;
eco-%: $(BUILD)/%/11_eco.odb ;
final-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/final.v $(BUILD)/%/final.spef ;

# FUNCTIONAL ECO OF THE TOP
# A repair of the TAP, which touches only tck logic, is carried into a
# routed top instead of a new layout (Dillon-DBF integration notes, Layout
# of the top). TAP_ECO_BASE is the build folder of that top: its
# 11_eco.odb, 11_eco.def and final.v. The edits copy the changed
# registers' cones from the top's synthesized netlist (flow/functional_eco.py)
# and the stage applies them (flow/functional_eco.tcl). With
# CLUSTER_FINAL_STAGE=12_tap_eco, final-dbf_cluster then takes this stage.
TAP_ECO_BASE      ?= $(BUILD)/eco_base/dbf_cluster
TAP_ECO_REGISTERS ?= ^u_tap\.(status_shift|held_flags|flags_held|confirm_count)\b
TAP_ECO_REFERENCE ?= u_tap.flags_held$$_DFFE_NN0P_
TAP_ECO_INPUTS     = $(TAP_ECO_BASE)/11_eco.def $(TAP_ECO_BASE)/final.v $(BUILD)/dbf_cluster/eco/tap_edits.tcl \
                     $(FLOW_DIR)/functional_eco.tcl $(FLOW_DIR)/eco_routing.tcl $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/reports.tcl

$(TAP_ECO_BASE)/11_eco.odb $(TAP_ECO_BASE)/11_eco.def $(TAP_ECO_BASE)/final.v:
	@echo "no base layout for the TAP ECO: $@ is missing (set TAP_ECO_BASE)"; exit 1

$(BUILD)/dbf_cluster/eco/tap_edits.tcl: $(BUILD)/dbf_cluster/synth.v $(TAP_ECO_BASE)/final.v $(FLOW_DIR)/functional_eco.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/functional_eco.py --new $(BUILD)/dbf_cluster/synth.v --old $(TAP_ECO_BASE)/final.v \
	  --registers '$(TAP_ECO_REGISTERS)' --reset-reference '$(TAP_ECO_REFERENCE)' --prefix eco_tap_ --out $@

$(BUILD)/dbf_cluster/12_tap_eco.sum: $(TAP_ECO_BASE)/11_eco.odb $(BUILD)/dbf_cluster/eco/tap_edits.tcl FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@md5sum $(TAP_ECO_INPUTS) $(call LEVEL_SCRIPTS,dbf_cluster) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/dbf_cluster/12_tap_eco.odb: $(BUILD)/dbf_cluster/12_tap_eco.sum
	@echo "stage 12_tap_eco of dbf_cluster"
	@env LEVEL=dbf_cluster LEVEL_DIR=$(BUILD)/dbf_cluster FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PNR_HOOK=$(PNR_HOOK) ECO_HOOK=$(ECO_HOOK) SDC_FILE=$(CONSTRAINTS)/dbf_cluster_func.sdc \
	  STAGE_INPUT=$(TAP_ECO_BASE)/11_eco.odb ECO_EDITS=$(BUILD)/dbf_cluster/eco/tap_edits.tcl ECO_STAGE=12_tap_eco ECO_MODULE=u_tap \
	  /usr/bin/time -f "12_tap_eco %e s %M kB" -o $(BUILD)/dbf_cluster/logs/12_tap_eco.time \
	  $(PNR_RUN) $(PNR_LOG) $(BUILD)/dbf_cluster/logs/12_tap_eco.log $(FLOW_DIR)/functional_eco.tcl > /dev/null
	@test -s $@ -a -s $(@:.odb=.def)
	@cat $(BUILD)/dbf_cluster/logs/12_tap_eco.time

tap-eco-cluster:
	$(MAKE) final-dbf_cluster CLUSTER_FINAL_STAGE=12_tap_eco

.PRECIOUS: $(BUILD)/dbf_cluster/12_tap_eco.sum $(BUILD)/dbf_cluster/12_tap_eco.odb
.PHONY: tap-eco-cluster
abstract-dbf_engine: $(ENGINE_VIEWS) $(BUILD)/dbf_engine/dbf_engine_tt.lib $(BUILD)/dbf_engine/dbf_engine_ff.lib ;
picture-%: $(BUILD)/%/layout.png ;
picture-routed-%: $(BUILD)/%/routed.png ;

.PHONY: FORCE abstract-dbf_engine

# FLOW GATE
# Run on the last database that a level reached, in every mode. The first
# mode's session also judges the layout. A router DRC violation or negative
# slack passes only where the pending list has the level's drc or slack row.
GATE_PENDING ?= signoff/pending
gate_modes    = $(if $(filter dbf_engine,$(1)),$(ENGINE_MODES),$(CLUSTER_MODES))
gate_drc      = $(BUILD)/$(1)/reports/$(if $(filter 11_eco,$(2)),eco_,$(if $(filter 12_tap_eco,$(2)),12_tap_eco_))route_drc.rpt

# $(call gate_sessions,LEVEL,DATABASE,OUT,SDC_DIR,MODES)
define gate_sessions
	@test -s $(2) || { echo "FAIL unreadable: no layout of $(1) at $(2)"; exit 2; }
	@rm -rf $(3)
	@mkdir -p $(3)
	@echo "gate of $(1) on $(2)"
	@layout=1; for mode in $(5); do \
	  env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=/dev/null \
	    STAGE_INPUT=$(2) GATE_MODE=$$mode GATE_SDC=$(4)/$(1)_$$mode.sdc GATE_LAYOUT=$$layout \
	    GATE_DIR=$(3) GATE_REPORT=$(3)/$$mode.rpt \
	    /usr/bin/time -f "gate $$mode %e s %M kB" -o $(3)/$$mode.time \
	    $(PNR_RUN) $(PNR_LOG) $(3)/$$mode.log $(FLOW_DIR)/gate.tcl > /dev/null \
	    || echo "session of mode $$mode failed, see $(3)/$$mode.log"; \
	  layout=0; \
	done
endef

# $(call gate_judge,LEVEL,OUT,MODES,PENDING,DRC_REPORT)
gate_judge = $(PYTHON) $(FLOW_DIR)/gate.py --level $(1) --pending $(4) --drc $(5) $(foreach mode,$(3),$(2)/$(mode).rpt)

$(addprefix gate-,dbf_engine dbf_cluster): gate-%: FORCE
	$(call gate_sessions,$*,$(BUILD)/$*/$(call latest_stage,$*).odb,$(BUILD)/$*/flow_gate,$(CONSTRAINTS),$(call gate_modes,$*))
	@$(call gate_judge,$*,$(BUILD)/$*/flow_gate,$(call gate_modes,$*),$(GATE_PENDING),$(call gate_drc,$*,$(call latest_stage,$*)))

# NEGATIVE TEST
# The engine's last database is copied with one macro unplaced, one power
# pin taken off its net, the power rails cut from their straps and one signal
# net without wires. The good database is then read with an SDC that names a
# missing port and one with a 100 ps clock and no port delays, against a
# pending list without the engine's rows and a router report with one
# violation. Last, the judge is given a missing pending list, a report cut
# short and a DRC report with an unknown line. Every fault must fail its own
# check, and the routed engine is needed for the net without wires.
GATE_CASES := tests/cases/gate
GATE_BAD   := $(BUILD)/dbf_engine/flow_gate_bad

# $(call gate_caught,OUTPUT,PATTERN,NAME,WHAT): a line that matches PATTERN holds NAME
gate_caught = grep -e "$(2)" $(1) | grep -q -F -e "$(3)" && echo "PASS negative test: $(4) was caught" \
	|| { echo "FAIL negative test: $(4) was not caught, see $(1)"; exit 1; }

gate-negative: FORCE
	@rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)/database
	@test -s $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).odb \
	  || { echo "FAIL unreadable: no layout of dbf_engine"; exit 2; }
	@env DEFECT_INPUT=$(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).odb \
	  DEFECT_OUTPUT=$(GATE_BAD)/database/$(call latest_stage,dbf_engine).odb DEFECT_LIST=$(GATE_BAD)/defects.txt \
	  $(PNR_RUN) $(PNR_LOG) $(GATE_BAD)/defects.log $(GATE_CASES)/defects.tcl > /dev/null
	@cat $(GATE_BAD)/defects.txt
	@test $$(wc -l < $(GATE_BAD)/defects.txt) -eq 4

	$(call gate_sessions,dbf_engine,$(GATE_BAD)/database/$(call latest_stage,dbf_engine).odb,$(GATE_BAD)/layout,$(CONSTRAINTS),func)
	@$(call gate_judge,dbf_engine,$(GATE_BAD)/layout,func,$(GATE_PENDING),$(call gate_drc,dbf_engine,$(call latest_stage,dbf_engine))) \
	  > $(GATE_BAD)/layout.out; test $$? -eq 1 || { cat $(GATE_BAD)/layout.out; echo "FAIL negative test: the judge did not fail"; exit 1; }
	@grep FAIL $(GATE_BAD)/layout.out
	@$(call gate_caught,$(GATE_BAD)/layout.out,^FAIL macros: .* status UNPLACED,$$(sed -n 's/^macro //p' $(GATE_BAD)/defects.txt),an unplaced macro)
	@$(call gate_caught,$(GATE_BAD)/layout.out,^FAIL supply: .* unconnected,$$(sed -n 's/^supply //p' $(GATE_BAD)/defects.txt) unconnected,a power pin off its net)
	@$(call gate_caught,$(GATE_BAD)/layout.out,^FAIL supply: ,VDD grid not connected,a cut in the power grid)
	@$(call gate_caught,$(GATE_BAD)/layout.out,^FAIL routing: 1 nets without wires: ,$$(sed -n 's/^net //p' $(GATE_BAD)/defects.txt),a net without wires)

	$(call gate_sessions,dbf_engine,$(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).odb,$(GATE_BAD)/constraints,$(GATE_CASES),func bare)
	@grep -v -e '^flow_slack_dbf_engine' -e '^flow_drc_dbf_engine' $(GATE_PENDING) > $(GATE_BAD)/pending
	@$(call gate_judge,dbf_engine,$(GATE_BAD)/constraints,func bare,$(GATE_BAD)/pending,$(GATE_CASES)/route_drc.rpt) \
	  > $(GATE_BAD)/constraints.out; test $$? -eq 1 || { cat $(GATE_BAD)/constraints.out; echo "FAIL negative test: the judge did not fail"; exit 1; }
	@grep FAIL $(GATE_BAD)/constraints.out
	@$(call gate_caught,$(GATE_BAD)/constraints.out,^FAIL sdc/func: ,port 'pix_parity' not found,an SDC line on a missing port)
	@$(call gate_caught,$(GATE_BAD)/constraints.out,^FAIL constrained/bare: [0-9]* unconstrained endpoints,,an unconstrained endpoint)
	@$(call gate_caught,$(GATE_BAD)/constraints.out,^FAIL slack: .*setup/bare/ss -,flow_slack_dbf_engine is not in the pending list,negative slack without its pending row)
	@$(call gate_caught,$(GATE_BAD)/constraints.out,^FAIL drc: 1 violations ,flow_drc_dbf_engine is not in the pending list,a router violation without its pending row)

	@$(call gate_judge,dbf_engine,$(GATE_BAD)/constraints,func bare,$(GATE_BAD)/no_such_pending,$(GATE_CASES)/route_drc.rpt) \
	  > $(GATE_BAD)/unreadable.out; test $$? -eq 2 || { cat $(GATE_BAD)/unreadable.out; echo "FAIL negative test: the judge read it"; exit 1; }
	@$(call gate_caught,$(GATE_BAD)/unreadable.out,^FAIL unreadable: pending list,,a missing pending list)
	@sed '$$d' $(GATE_BAD)/constraints/bare.rpt > $(GATE_BAD)/cut.rpt
	@$(call gate_judge,dbf_engine,$(GATE_BAD)/constraints,func,$(GATE_PENDING),$(GATE_CASES)/route_drc.rpt) $(GATE_BAD)/cut.rpt \
	  > $(GATE_BAD)/unreadable.out; test $$? -eq 2 || { cat $(GATE_BAD)/unreadable.out; echo "FAIL negative test: the judge read it"; exit 1; }
	@$(call gate_caught,$(GATE_BAD)/unreadable.out,^FAIL unreadable: gate report .*: the session did not finish,cut.rpt,a report cut short)
	@$(call gate_judge,dbf_engine,$(GATE_BAD)/constraints,func,$(GATE_BAD)/pending,$(GATE_CASES)/route_drc_unknown.rpt) \
	  > $(GATE_BAD)/unreadable.out; test $$? -eq 2 || { cat $(GATE_BAD)/unreadable.out; echo "FAIL negative test: the judge read it"; exit 1; }
	@$(call gate_caught,$(GATE_BAD)/unreadable.out,^FAIL unreadable: router DRC report .* unparsed,,an unknown line in the DRC report)

.PHONY: gate-dbf_engine gate-dbf_cluster gate-negative

# INSTANCE CENSUS
# Every instance of one stage's database is counted once by its source, and
# repeaters by the class of the nets they drive. CENSUS_STAGE names the
# stage, else the latest one that the level reached is read.
census_stage = $(or $(CENSUS_STAGE),$(call latest_stage,$(1)))

# $(call census_session,LEVEL,DATABASE,REPORT,LOG)
census_session = env LEVEL=$(1) STAGE_INPUT=$(2) CENSUS_REPORT=$(3) $(PNR_RUN) $(PNR_LOG) $(4) $(FLOW_DIR)/census.tcl > /dev/null

$(addprefix census-,dbf_engine dbf_cluster): census-%: FORCE
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	@rm -f $(BUILD)/$*/reports/census.rpt
	@$(call census_session,$*,$(BUILD)/$*/$(call census_stage,$*).odb,$(BUILD)/$*/reports/census.rpt,$(BUILD)/$*/logs/census.log) \
	  || { tail -n 3 $(BUILD)/$*/logs/census.log; exit 1; }
	@cat $(BUILD)/$*/reports/census.rpt

# A missing stage and a database cut short must each fail the census.
CENSUS_BAD := $(BUILD)/census_bad

# $(call census_caught,NAME,DATABASE,WHAT)
define census_caught
	@if $(call census_session,dbf_engine,$(2),$(CENSUS_BAD)/$(1).rpt,$(CENSUS_BAD)/$(1).log); then \
	  echo "FAIL negative test: the census read $(3)"; exit 1; fi
	@grep -q "FAIL unreadable" $(CENSUS_BAD)/$(1).log && echo "PASS negative test: $(3) was caught" \
	  || { echo "FAIL negative test: $(3) failed for another reason, see $(CENSUS_BAD)/$(1).log"; exit 1; }
endef

census-negative: FORCE
	@rm -rf $(CENSUS_BAD)
	@mkdir -p $(CENSUS_BAD)
	$(call census_caught,missing,$(CENSUS_BAD)/6_detail_place.odb,a missing database)
	@test -s $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).odb \
	  || { echo "FAIL unreadable: no layout of dbf_engine"; exit 2; }
	@head -c 1000000 $(BUILD)/dbf_engine/$(call latest_stage,dbf_engine).odb > $(CENSUS_BAD)/cut.odb
	$(call census_caught,cut,$(CENSUS_BAD)/cut.odb,a database cut short)

.PHONY: census-dbf_engine census-dbf_cluster census-negative
