include tools/flow.mk

TILE_CONFIG := flow/audio_tile/config.mk
TILE_WORK := build/audio_tile
TILE_RESULTS = $(call layout_results,$(TILE_CONFIG),$(TILE_WORK))
TILE_NETLIST := $(TILE_WORK)/synth/audio_tile.v
TILE_SDC := constraints/audio_tile/flow.sdc

TILE_FLOORPLAN_SCRIPTS := $(TILE_CONFIG) $(addprefix flow/audio_tile/,floorplan.tcl scan_swap.tcl macro_place.tcl \
	taps.tcl pdn.tcl band.tcl load.tcl)
TILE_PLACE_SCRIPTS := $(addprefix flow/audio_tile/,scan_stitch.tcl pins.tcl report_place.tcl picture.tcl)

.PHONY: tile-synth tile-floorplan tile-place tile-abstract

# each stage starts from the database of the one before; a changed script or setting
# clears its stage first
tile-synth: $(TILE_WORK)/synth.done
tile-floorplan: $(TILE_WORK)/floorplan.done
tile-place: $(TILE_WORK)/place.done
tile-abstract: $(TILE_WORK)/abstract.done

$(TILE_NETLIST): rtl/audio_pkg.sv $(wildcard rtl/*.sv) $(wildcard constraints/audio_tile/*.sdc) tools/synthesis.tcl
	$(call synthesize,audio_tile,$@,rtl/audio_pkg.sv,$(TILE_SDC))

$(TILE_WORK)/synth.done: $(TILE_NETLIST)
	$(call layout_start,$(TILE_CONFIG),$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC))
	touch $@

$(TILE_WORK)/floorplan.done: $(TILE_WORK)/synth.done $(TILE_FLOORPLAN_SCRIPTS)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),clean_floorplan)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),floorplan)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),2_floorplan.odb.def)
	touch $@

$(TILE_WORK)/place.done: $(TILE_WORK)/floorplan.done $(TILE_PLACE_SCRIPTS)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),clean_place)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),place)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),3_place.odb.def)
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/report_place.tcl,3_report)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_RESULTS)/3_place.odb.def IMAGE_FILE=$(abspath $(TILE_WORK))/place.png \
	  openroad -no_splash -exit flow/audio_tile/picture.tcl > $(TILE_WORK)/picture.log 2>&1
	touch $@

# one session a corner, so that each view has its own corner's delays
$(TILE_WORK)/abstract.done: $(TILE_WORK)/place.done flow/audio_tile/abstract.tcl constraints/audio_tile/abstract.sdc
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/abstract.tcl,abstract_slow CORNERS=slow)
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/abstract.tcl,abstract_fast CORNERS=fast)
	touch $@
