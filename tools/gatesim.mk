# GATE-LEVEL SIMULATION
GATESIM_TOOL    ?= poppy
GATESIM_THREADS ?= 4
GATESIM_TIMEOUT ?= 1800
GATESIM_KIT     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_CELLS   ?= $(BUILD)/gate/asap7_cells.v

# A run-time copy of the kit's cell models, in every Vt that the netlists use.
$(GATESIM_CELLS): tb/gate/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tb/gate/cell_models.py --kit $(GATESIM_KIT) --out $@

# $(call gatesim,FILE_LIST,TOP,LOG,PLUSARGS)
# Four-state from X, without the cells' specify blocks.
gatesim = timeout $(GATESIM_TIMEOUT) $(GATESIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps \
	+incdir+tb/gate --seed 1 --cache $(BUILD)/gate/cache --build-threads $(GATESIM_THREADS) $(4) > $(3) 2>&1

# $(call gatesim_passed,LOG,WORD): the last line, simulator lines aside, is WORD PASS
gatesim_passed = grep -v -e '^- ' $(1) | tail -n 1 | grep -qx '$(2) PASS' && ! grep -q '$(2) FAIL' $(1)
