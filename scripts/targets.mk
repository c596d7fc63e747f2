include tools/targets.mk

TARGETS_WORK := build/targets
TARGET_INPUTS := $(TARGETS_WORK)/inputs
TARGET_POWER := $(TARGETS_WORK)/power
TARGET_TILE_RESULTS := build/audio_tile/results/asap7/audio_tile/base
TARGET_TOP_RESULTS := build/audio_array/results/asap7/audio_array/base
PYTHON ?= python3

# the most advanced layout of a level, with its extracted parasitics once it is final
# A stage older than the placement is left from an earlier run, because a new placement does not
# remove the stages after it.
target_layout = $(shell for stage in $(2); do \
	  [ -f $(1)/$$stage ] && [ ! $(1)/$$stage -ot $(1)/3_place.odb.def ] && { echo $(1)/$$stage; break; }; \
	done)
TARGET_TILE_DEF ?= $(call target_layout,$(TARGET_TILE_RESULTS),6_final.def 5_route.odb.def 3_place.odb.def)
TARGET_TOP_DEF ?= $(call target_layout,$(TARGET_TOP_RESULTS),6_final.def 5_route.odb.def 4_cts.odb.def 3_place.odb.def)
TARGET_TILE_SPEF ?= $(if $(filter %/6_final.def,$(TARGET_TILE_DEF)),$(wildcard $(TARGET_TILE_RESULTS)/6_final.spef))
TARGET_TOP_SPEF ?= $(if $(filter %/6_final.def,$(TARGET_TOP_DEF)),$(wildcard $(TARGET_TOP_RESULTS)/6_final.spef))
TARGET_TILE_PLACED ?= $(TARGET_TILE_RESULTS)/3_place.odb.def
TARGET_TILE_NETLIST ?= $(TARGET_TILE_RESULTS)/1_2_yosys.v
TARGET_TILE_VIEW_LEF ?= $(TILE_LEF)
TARGET_TILE_VIEW_LIB ?= $(TILE_SLOW_LIB)

.PHONY: targets target-inputs target-slvt target-clock-gating target-memory-enables target-power target-floorplan

# every target, each run whatever the others give, on one copy of the layouts
TARGET_CHECKS := slvt clock_gating memory_enables power floorplan

targets: target-inputs
	@rm -f $(TARGETS_WORK)/*.figures $(TARGETS_WORK)/*.status
	@for check in $(subst _,-,$(TARGET_CHECKS)); do \
	  $(MAKE) --no-print-directory target-$$check TARGET_KEEP_INPUTS=1; \
	done; \
	status=0; \
	for check in $(TARGET_CHECKS); do \
	  code=$$(cat $(TARGETS_WORK)/$$check.status 2> /dev/null || echo 2); \
	  case $$code in 0) verdict=met;; 1) verdict=missed;; *) verdict="not judged"; code=2;; esac; \
	  echo "targets: $$check $$verdict"; \
	  [ $$code -gt $$status ] && status=$$code; \
	done; \
	echo "targets: figures in $(TARGETS_WORK)/figures.txt"; \
	exit $$status

# the figures of every check that has run, and this check's verdict: 0 met, 1 missed, 2 not judged
target_finish = [ $$status -gt 2 ] && status=2; echo $$status > $(TARGETS_WORK)/$(1).status; \
	{ sed 's/^/\# /' $(TARGET_INPUTS)/sources.txt 2> /dev/null; cat $(TARGETS_WORK)/*.figures; } > $(TARGETS_WORK)/figures.txt; \
	exit $$status

# copies of the layouts, so that a flow run cannot change them under a check
target-inputs:
ifneq ($(TARGET_KEEP_INPUTS),1)
	@test -n "$(TARGET_TILE_DEF)" || { echo "ERROR no tile layout in $(TARGET_TILE_RESULTS)"; exit 2; }
	@test -n "$(TARGET_TOP_DEF)" || { echo "ERROR no top layout in $(TARGET_TOP_RESULTS)"; exit 2; }
	@test -f "$(TARGET_TILE_VIEW_LEF)" || { echo "ERROR no tile view for the top: '$(TARGET_TILE_VIEW_LEF)'"; exit 2; }
	@rm -rf $(TARGET_INPUTS)
	@mkdir -p $(TARGET_INPUTS)
	cp $(TARGET_TILE_DEF) $(TARGET_INPUTS)/tile.def
	cp $(TARGET_TOP_DEF) $(TARGET_INPUTS)/top.def
	cp $(TARGET_TILE_VIEW_LEF) $(TARGET_INPUTS)/audio_tile.lef
	cp $(TARGET_TILE_VIEW_LIB) $(TARGET_INPUTS)/audio_tile.lib
	$(if $(TARGET_TILE_SPEF),cp $(TARGET_TILE_SPEF) $(TARGET_INPUTS)/tile.spef)
	$(if $(wildcard $(TARGET_TILE_PLACED)),cp $(TARGET_TILE_PLACED) $(TARGET_INPUTS)/tile_placed.def)
	$(if $(wildcard $(TARGET_TILE_NETLIST)),cp $(TARGET_TILE_NETLIST) $(TARGET_INPUTS)/tile_synthesized.v)
	$(if $(TARGET_TOP_SPEF),cp $(TARGET_TOP_SPEF) $(TARGET_INPUTS)/top.spef)
	@{ echo "tile layout $(TARGET_TILE_DEF) of $$(date -r $(TARGET_TILE_DEF) '+%F %T')"; \
	   echo "tile parasitics $(if $(TARGET_TILE_SPEF),extracted $(TARGET_TILE_SPEF),estimated from placement)"; \
	   echo "top layout $(TARGET_TOP_DEF) of $$(date -r $(TARGET_TOP_DEF) '+%F %T')"; \
	   echo "top parasitics $(if $(TARGET_TOP_SPEF),extracted $(TARGET_TOP_SPEF),estimated from placement)"; \
	   echo "tile placed layout $(TARGET_TILE_PLACED) of $$(date -r $(TARGET_TILE_PLACED) '+%F %T' 2> /dev/null)"; \
	   echo "tile view at the top $(TARGET_TILE_VIEW_LEF)"; } > $(TARGET_INPUTS)/sources.txt
	@cat $(TARGET_INPUTS)/sources.txt
else
	@test -f $(TARGET_INPUTS)/sources.txt
endif

# a layout script at both levels: $(call target_levels,NAME,SCRIPT)
# a level that prints no figure has not been checked
define target_levels
	@status=0; \
	for level in tile top; do \
	  log=$(TARGETS_WORK)/$(1).$$level.log; \
	  LEVEL=$$level LAYOUT_DEF=$(TARGET_INPUTS)/$$level.def \
	    EXTRA_LEF="$$([ $$level = top ] && echo $(abspath $(TARGET_INPUTS))/audio_tile.lef)" \
	    $(call target_layout_script,$(2),$$log); code=$$?; \
	  grep -E '^(FIGURE|MISS|ERROR|[a-z ]+:|  )' $$log; \
	  grep -q '^FIGURE' $$log || { echo "ERROR $(1): no figures for the $$level in $$log"; code=2; }; \
	  [ $$code -gt $$status ] && status=$$code; \
	done; \
	grep -h '^FIGURE' $(TARGETS_WORK)/$(1).tile.log $(TARGETS_WORK)/$(1).top.log > $(TARGETS_WORK)/$(1).figures; \
	$(call target_finish,$(1))
endef

target-slvt: target-inputs
	$(call target_levels,slvt,scripts/slvt.tcl)

# The target holds for the array, the eight tiles and the top together. A level below it only
# prints its share, and the array's share decides.
target-clock-gating: target-inputs
	@status=0; \
	for level in tile top; do \
	  log=$(TARGETS_WORK)/clock_gating.$$level.log; \
	  LEVEL=$$level LAYOUT_DEF=$(TARGET_INPUTS)/$$level.def \
	    EXTRA_LEF="$$([ $$level = top ] && echo $(abspath $(TARGET_INPUTS))/audio_tile.lef)" \
	    $(call target_layout_script,scripts/clock_gating.tcl,$$log); code=$$?; \
	  grep -E '^(FIGURE|ERROR|[a-z ]+:|  )' $$log; \
	  [ $$code -le 1 ] && grep -q '^FIGURE' $$log || { echo "ERROR clock gating: no figures for the $$level in $$log"; status=2; }; \
	done; \
	grep -h '^FIGURE' $(TARGETS_WORK)/clock_gating.tile.log $(TARGETS_WORK)/clock_gating.top.log > $(TARGETS_WORK)/clock_gating.figures; \
	if [ $$status -eq 0 ]; then \
	  awk '$$2 == "tile_flops" {tf = $$3} $$2 == "tile_gated_flops" {tg = $$3} \
	       $$2 == "top_flops" {of = $$3} $$2 == "top_gated_flops" {og = $$3} \
	       END {if (tf == "" || tg == "" || of == "" || og == "") exit 2; \
	            share = 100 * (8 * tg + og) / (8 * tf + of); \
	            printf "FIGURE array_clock_gated_pct %.2f\n", share; \
	            if (share < 90) {printf "MISS array_clock_gated_pct %.2f below 90\n", share; exit 1}}' \
	    $(TARGETS_WORK)/clock_gating.figures > $(TARGETS_WORK)/clock_gating.array.log; status=$$?; \
	  cat $(TARGETS_WORK)/clock_gating.array.log; \
	  grep '^FIGURE' $(TARGETS_WORK)/clock_gating.array.log >> $(TARGETS_WORK)/clock_gating.figures; \
	fi; \
	$(call target_finish,clock_gating)

# the harness counts each SRAM's enabled cycles in the RTL
target-memory-enables:
	@mkdir -p $(TARGETS_WORK)
	@set -o pipefail; \
	$(PYTHON) scripts/memory_enables.py --work $(TARGETS_WORK)/memory_enables --threads $(TARGET_THREADS) \
	  | tee $(TARGETS_WORK)/memory_enables.log; status=$$?; \
	grep '^FIGURE' $(TARGETS_WORK)/memory_enables.log > $(TARGETS_WORK)/memory_enables.figures \
	  || { echo "ERROR memory enables: no figures"; status=2; }; \
	$(call target_finish,memory_enables)

# floorplan figures of both levels, from their own checks
target-floorplan: target-inputs
	@set -o pipefail; status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(TARGET_INPUTS)/tile_placed.def \
	  --netlist $(TARGET_INPUTS)/tile_synthesized.v --config flow/audio_tile/config.mk \
	  > $(TARGETS_WORK)/floorplan.tile.log || status=$$?; \
	DEF=$(TARGET_INPUTS)/top.def TILE_LEF=$(abspath $(TARGET_INPUTS))/audio_tile.lef \
	  $(call target_layout_script,scripts/check_top_floorplan.tcl,$(TARGETS_WORK)/floorplan.top.log) || status=$$?; \
	grep -qE '^(all checks passed|[0-9]+ checks failed)$$' $(TARGETS_WORK)/floorplan.top.log \
	  || { echo "ERROR floorplan: the top check ended early"; tail -3 $(TARGETS_WORK)/floorplan.top.log; status=2; }; \
	grep -hE '^(FIGURE|FAIL)' $(TARGETS_WORK)/floorplan.tile.log $(TARGETS_WORK)/floorplan.top.log; \
	grep -h '^FIGURE' $(TARGETS_WORK)/floorplan.tile.log $(TARGETS_WORK)/floorplan.top.log \
	  > $(TARGETS_WORK)/floorplan.figures || status=2; \
	$(call target_finish,floorplan)

# power of gate-level runs of the bench in four loads, over frame 1 of each
TARGET_SCENARIOS := workload half idle spread
TARGET_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TARGET_GATE_FILES = $(addprefix $(TARGET_POWER)/,cells_R.v cells_L.v cells_SL.v tile.v top.v) \
	sim/fakeram_256x64.sv sim/fakeram7_256x32.sv rtl/audio_pkg.sv tb/audio_array_tb.sv tb/frame_probe.sv
TARGET_TILE_SCOPES = $(foreach tile,0 1 2 3 4 5 6 7,audio_array_tb/dut/u_tile_$(tile))
target_from = $$(sed -n 1p $(TARGET_POWER)/$*.window)
target_to = $$(sed -n 2p $(TARGET_POWER)/$*.window)
target_plusargs = $(if $(filter spread,$(1)),+test=half +pattern=spread,+test=$(1)) +period_ns=1.111 +verbose

target-power: target-inputs
	@rm -rf $(TARGET_POWER)
	@mkdir -p $(TARGET_POWER)
	@set -o pipefail; \
	$(MAKE) --no-print-directory -k $(patsubst %,$(TARGET_POWER)/%.done,$(TARGET_SCENARIOS)); \
	$(PYTHON) scripts/power_summary.py --work $(TARGET_POWER) --sources $(TARGET_INPUTS)/sources.txt \
	  | tee $(TARGETS_WORK)/power.log; status=$$?; \
	grep '^FIGURE' $(TARGETS_WORK)/power.log > $(TARGETS_WORK)/power.figures || status=2; \
	$(call target_finish,power)

# netlists of both levels without taps and fill, and the kit's cell models, which it gives for RVT
# alone: the LVT and SLVT cells have the same function, so the copies only rename them
$(TARGET_POWER)/netlists.done:
	LAYOUT_DEF=$(TARGET_INPUTS)/tile.def NETLIST=$(TARGET_POWER)/tile.v \
	  $(call target_layout_script,scripts/write_netlist.tcl,$(TARGET_POWER)/netlist.tile.log)
	LAYOUT_DEF=$(TARGET_INPUTS)/top.def NETLIST=$(TARGET_POWER)/top.v EXTRA_LEF=$(abspath $(TARGET_INPUTS))/audio_tile.lef \
	  $(call target_layout_script,scripts/write_netlist.tcl,$(TARGET_POWER)/netlist.top.log)
	cat $(wildcard $(TARGET_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) > $(TARGET_POWER)/cells_R.v
	for flavour in L SL; do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $(TARGET_POWER)/cells_R.v \
	    | sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R /\1$$flavour /" > $(TARGET_POWER)/cells_$$flavour.v; \
	done
	touch $@

# the environment of the power scripts at each level: $(call target_power_tile,LOAD) and
# $(call target_power_top,LOAD)
target_power_tile = LEVEL=tile LAYOUT_DEF=$(TARGET_INPUTS)/tile.def SDC=constraints/audio_tile/func.sdc \
	SPEF=$(wildcard $(TARGET_INPUTS)/tile.spef) LAYER_PARASITICS=flow/audio_tile/load.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_ROOT=$(CURDIR) \
	SAIF=$(TARGET_POWER)/$(1).pins.saif SCOPES="$(TARGET_TILE_SCOPES)" REPORTS=$(TARGET_POWER)/$(1)
target_power_top = LEVEL=top LAYOUT_DEF=$(TARGET_INPUTS)/top.def SDC=constraints/audio_array/func.sdc \
	EXTRA_LEF=$(abspath $(TARGET_INPUTS))/audio_tile.lef EXTRA_LIB=$(abspath $(TARGET_INPUTS))/audio_tile.lib \
	SPEF=$(wildcard $(TARGET_INPUTS)/top.spef) LAYER_PARASITICS=flow/audio_array/parasitics.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	SAIF=$(TARGET_POWER)/$(1).pins.saif SCOPES=audio_array_tb/dut REPORTS=$(TARGET_POWER)/$(1)

# one load: the whole bench for its verdict and pulse times, then the same run again with activity
# from frame_sync 1 to frame_sync 2, and the power of each tile and of the top over that window,
# in total and by unit
$(TARGET_POWER)/%.done: $(TARGET_POWER)/netlists.done
	$(call target_gate_run,$(TARGET_POWER)/$*.bench.log,$(TARGET_GATE_FILES),$(call target_plusargs,$*)) \
	  || { tail -5 $(TARGET_POWER)/$*.bench.log; exit 1; }
	tail -1 $(TARGET_POWER)/$*.bench.log | grep -qx 'BENCH PASS'
	sed -n 's/^FRAME_SYNC \([0-9]*\) ps$$/\1/p' $(TARGET_POWER)/$*.bench.log | sed -n '2p;3p' > $(TARGET_POWER)/$*.window
	test $$(wc -l < $(TARGET_POWER)/$*.window) -eq 2
	$(call target_gate_activity,$(TARGET_POWER)/$*.activity.log,$(TARGET_POWER)/$*.saif,audio_array_tb.dut,$(target_from),$(target_to),\
	  $(TARGET_GATE_FILES),$(call target_plusargs,$*))
	$(PYTHON) scripts/activity_pins.py --saif $(TARGET_POWER)/$*.saif --out $(TARGET_POWER)/$*.pins.saif \
	  $(foreach scope,$(TARGET_TILE_SCOPES),--scope $(scope) $(TARGET_POWER)/tile.v) \
	  --scope audio_array_tb/dut $(TARGET_POWER)/top.v
	rm $(TARGET_POWER)/$*.saif
	mkdir -p $(TARGET_POWER)/$*
	$(call target_power_tile,$*) $(call target_layout_script,scripts/power.tcl,$(TARGET_POWER)/$*.power.tile.log)
	$(call target_power_top,$*) $(call target_layout_script,scripts/power.tcl,$(TARGET_POWER)/$*.power.top.log)
	$(call target_power_tile,$*) $(call target_layout_script,scripts/power_units.tcl,$(TARGET_POWER)/$*.units.tile.log) \
	  || { grep '^ERROR' $(TARGET_POWER)/$*.units.tile.log; exit 1; }
	$(call target_power_top,$*) $(call target_layout_script,scripts/power_units.tcl,$(TARGET_POWER)/$*.units.top.log) \
	  || { grep '^ERROR' $(TARGET_POWER)/$*.units.top.log; exit 1; }
	rm $(TARGET_POWER)/$*.pins.saif
	touch $@

# nets across the spine's middle and each channel between the lower tiles, on the placed top
.PHONY: spine-cuts
spine-cuts:
	@mkdir -p $(TARGETS_WORK)
	@test -f $(TARGET_TOP_RESULTS)/3_place.odb.def || { echo "ERROR no placed top in $(TARGET_TOP_RESULTS)"; exit 2; }
	LAYOUT_DEF=$(TARGET_TOP_RESULTS)/3_place.odb.def EXTRA_LEF=$(abspath build/audio_array/tile/audio_tile.lef) \
	  $(call target_layout_script,scripts/spine_cuts.tcl,$(TARGETS_WORK)/spine_cuts.log); status=$$?; \
	grep -E '^(cut|  |FIGURE|ERROR)' $(TARGETS_WORK)/spine_cuts.log; exit $$status
