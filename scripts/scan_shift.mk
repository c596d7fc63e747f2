include tools/sim.mk

SCAN_WORK ?= build/scan_shift
SCAN_TILE_RESULTS := build/audio_tile/results/asap7/audio_tile/base
SCAN_TOP_RESULTS := build/audio_array/results/asap7/audio_array/base
SCAN_TILE_NETLIST ?= $(SCAN_TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(addprefix $(SCAN_WORK)/cells/cells_,R.v L.v SL.v) sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
PYTHON ?= python3

.PHONY: scan-shift scan-shift-tile scan-shift-top

# every chain of both levels; the top fails until its final netlist exists
scan-shift: scan-shift-tile scan-shift-top

# A netlist older than its level's placement is left from an earlier run, since a new placement
# does not remove the stages after it.
scan_current = test -f $(1) || { echo "ERROR scan-shift: no netlist at $(1)"; exit 2; }; \
	if [ -f $(2)/3_place.odb.def ] && [ $(1) -ot $(2)/3_place.odb.def ]; then \
	  echo "ERROR scan-shift: $(1) is older than the placement in $(2)"; exit 2; fi

# the figures of a run, one per chain, and no mismatch
define scan_verdict
	grep -E '^(scan shift|FIGURE)' $(1)
	test $$(grep -c '^FIGURE scan_chain_length_' $(1)) -eq $(2)
	grep -qx 'scan shift: $(2) passed, 0 failed' $(1)
endef

# LVT and SLVT models renamed from the kit's RVT ones, which have the same functions
$(SCAN_WORK)/cells/cells_R.v:
	@test -n "$(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)" \
	  || { echo "ERROR scan-shift: no cell models in '$(SCAN_CELL_MODELS)'"; exit 2; }
	mkdir -p $(@D)
	cat $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) > $@.new
	mv $@.new $@
	for flavour in L SL; do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $@ \
	    | sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R /\1$$flavour /" > $(@D)/cells_$$flavour.v; \
	done

$(SCAN_WORK)/cells/cells_L.v $(SCAN_WORK)/cells/cells_SL.v: $(SCAN_WORK)/cells/cells_R.v

# copies, so that a flow run cannot change the netlists under the simulation
scan-shift-tile: $(SCAN_WORK)/cells/cells_R.v
	@$(call scan_current,$(SCAN_TILE_NETLIST),$(SCAN_TILE_RESULTS))
	mkdir -p $(SCAN_WORK)/tile
	cp $(SCAN_TILE_NETLIST) $(SCAN_WORK)/tile/audio_tile.v
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_WORK)/tile/audio_tile.v --top audio_tile \
	  --out $(SCAN_WORK)/tile/chains.txt
	$(call gate_simulation,scan_shift_tile_tb,$(SCAN_WORK)/tile/shift.log,\
	  $(SCAN_CELLS) $(SCAN_WORK)/tile/audio_tile.v tb/scan_shift_driver.sv tb/scan_shift_tile_tb.sv,\
	  +chains=$(SCAN_WORK)/tile/chains.txt)
	$(call scan_verdict,$(SCAN_WORK)/tile/shift.log,2)

# the tiles' chains are traced in the tile netlist, which the top netlist instantiates
scan-shift-top: scan-shift-tile
	@$(call scan_current,$(SCAN_TOP_NETLIST),$(SCAN_TOP_RESULTS))
	mkdir -p $(SCAN_WORK)/top
	cp $(SCAN_TOP_NETLIST) $(SCAN_WORK)/top/audio_array.v
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_WORK)/top/audio_array.v --top audio_array \
	  --block audio_tile=$(SCAN_WORK)/tile/chains.txt --block-ports audio_tile=$(SCAN_WORK)/tile/audio_tile.v \
	  --out $(SCAN_WORK)/top/chains.txt
	$(call gate_simulation,scan_shift_top_tb,$(SCAN_WORK)/top/shift.log,\
	  $(SCAN_CELLS) $(SCAN_WORK)/tile/audio_tile.v $(SCAN_WORK)/top/audio_array.v \
	  tb/scan_shift_driver.sv tb/scan_shift_top_tb.sv,+chains=$(SCAN_WORK)/top/chains.txt)
	$(call scan_verdict,$(SCAN_WORK)/top/shift.log,17)
