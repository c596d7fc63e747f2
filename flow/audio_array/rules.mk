include tools/flow.mk
include tools/top.mk

TOP_CONFIG := flow/audio_array/config.mk
TOP_WORK := build/audio_array
TOP_RESULTS = $(call layout_results,$(TOP_CONFIG),$(TOP_WORK))
TOP_NETLIST := $(TOP_WORK)/synth/audio_array.v
TOP_SDC := constraints/audio_array/flow.sdc
TOP_THREADS := 4

# tile views: a copy of the tile flow's abstract and GDS, taken as one set whenever the tile flow
# writes a newer one, so that a tile run never changes the views under a top run; before the
# first abstract, a placeholder of the estimated size
TILE_VIEWS := build/audio_tile/results/asap7/audio_tile/base
TILE_COPY := $(abspath $(TOP_WORK)/tile)
TILE_PLACEHOLDER := $(abspath $(TOP_WORK)/placeholder)
TILE_PLACEHOLDER_SIZE := 158.112 99.090
ifneq ($(wildcard $(TILE_VIEWS)/audio_tile.lef $(TILE_COPY)/audio_tile.lef),)
export TILE_LEF := $(TILE_COPY)/audio_tile.lef
export TILE_SLOW_LIB := $(TILE_COPY)/audio_tile_slow.lib
export TILE_FAST_LIB := $(TILE_COPY)/audio_tile_fast.lib
export TILE_TYPICAL_LIB := $(TILE_COPY)/audio_tile_typical.lib
export TILE_GDS := $(TILE_COPY)/audio_tile.gds
else
export TILE_LEF := $(TILE_PLACEHOLDER)/audio_tile.lef
export TILE_SLOW_LIB := $(TILE_PLACEHOLDER)/audio_tile.lib
export TILE_FAST_LIB := $(TILE_SLOW_LIB)
export TILE_TYPICAL_LIB := $(TILE_SLOW_LIB)
endif

$(TILE_COPY)/audio_tile.lef: $(wildcard $(TILE_VIEWS)/audio_tile.lef $(TILE_VIEWS)/audio_tile_*.lib $(TILE_VIEWS)/6_final.gds)
	mkdir -p $(TILE_COPY)
	rm -f $(TILE_COPY)/audio_tile_*.lib
	cp $(TILE_VIEWS)/audio_tile.lef $(TILE_VIEWS)/audio_tile_*.lib $(TILE_COPY)/
	cp $(TILE_VIEWS)/6_final.gds $(TILE_COPY)/audio_tile.gds
	touch $@

$(TILE_COPY)/audio_tile_slow.lib $(TILE_COPY)/audio_tile_fast.lib $(TILE_COPY)/audio_tile_typical.lib \
  $(TILE_COPY)/audio_tile.gds: $(TILE_COPY)/audio_tile.lef

$(TILE_PLACEHOLDER)/audio_tile.lef $(TILE_PLACEHOLDER)/audio_tile.lib: flow/audio_array/tile_placeholder.tcl rtl/audio_pkg.sv
	tclsh $< rtl/audio_pkg.sv $(TILE_PLACEHOLDER) $(TILE_PLACEHOLDER_SIZE)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-abstract top-check-floorplan

top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-abstract top-check-floorplan: \
  THREADS = $(TOP_THREADS)

top-synth: $(TOP_WORK)/1_synth.done

$(TOP_NETLIST): rtl/audio_pkg.sv $(wildcard rtl/*.sv) $(wildcard constraints/audio_array/*.sdc) \
  $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) tools/top.mk
	$(call top_synthesis,$@,$(TILE_SLOW_LIB),$(TOP_SDC),rtl/audio_pkg.sv,$(filter-out rtl/audio_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# the layout restarts from the netlist whenever a script or setting of the flow changes
$(TOP_WORK)/1_synth.done: $(TOP_NETLIST) $(wildcard flow/audio_array/*.tcl) $(TOP_CONFIG)
	$(call layout_start,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),$(TOP_SDC))
	touch $@

top-floorplan: top-synth
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),floorplan)
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),2_floorplan.odb.def)

top-place: top-floorplan
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),place)
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),3_place.odb.def)
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/report_place.tcl,3_report)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/3_place.odb.def IMAGE=$(abspath $(TOP_WORK))/place.png \
	  openroad -no_init -threads $(TOP_THREADS) -gui flow/audio_array/picture.tcl > $(TOP_WORK)/picture.log 2>&1

# each stage keeps its database and a DEF of it; the reports time the stage at both corners
top-cts: top-place
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),cts)
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),4_cts.odb.def)
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/report_timing.tcl,4_report \
	  REPORT_STAGE=4_cts REPORT_PARASITICS=placement)

# global route alone, to be judged (overflow, congestion and timing) before the detailed route
top-grt: top-cts
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),grt)
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/report_timing.tcl,5_report \
	  REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing)

top-route: top-grt
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),route)

# The timing ECO starts from the router's own 5_2_route.odb, which it leaves as it is, and
# writes 5_route.odb with fill, from which the final steps go on. The DEF of 5_route.odb is
# removed first because the flow's rule for it does not look at the database's date.
top-eco: top-route
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/eco_timing.tcl,5_4_eco)
	rm -f $(TOP_RESULTS)/5_route.odb.def
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),5_route.odb.def)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/5_route.odb.def IMAGE=$(abspath $(TOP_WORK))/route.png \
	  openroad -no_init -threads $(TOP_THREADS) -gui flow/audio_array/picture.tcl > $(TOP_WORK)/picture_route.log 2>&1

# GDS merged with the tile's, final DEF and netlist, and the timing of the extracted layout
top-final: top-eco
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),finish)
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/report_timing.tcl,6_report_corners \
	  REPORT_STAGE=6_final REPORT_PARASITICS=extracted)

# hand-off views of the final layout, one session a corner, so that each view has its own
# corner's delays; it reads the final database as it stands and remakes nothing before it
top-abstract:
	test -f $(TOP_RESULTS)/6_final.odb
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/abstract.tcl,abstract_slow CORNERS=slow)
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/abstract.tcl,abstract_typical CORNERS=typical)
	$(call layout_run,$(TOP_CONFIG),$(TOP_WORK),flow/audio_array/abstract.tcl,abstract_fast CORNERS=fast)

# the top's RTL against that of release 1.1 (commit 429022f), whose channel-set lookups lay
# inside the register file, the scheduler and the router; RTL_EQUIVALENCE_RTL puts another RTL
# folder to the same check
TOP_REFERENCE_COMMIT := 429022f
RTL_EQUIVALENCE_RTL ?= rtl
RTL_EQUIVALENCE_WORK := $(TOP_WORK)/rtl_equivalence
.PHONY: top-rtl-equivalence
top-rtl-equivalence:
	test -f $(TILE_SLOW_LIB)
	rm -rf $(RTL_EQUIVALENCE_WORK)
	mkdir -p $(RTL_EQUIVALENCE_WORK)/reference
	git archive $(TOP_REFERENCE_COMMIT) rtl | tar -x -C $(RTL_EQUIVALENCE_WORK)/reference
	$(call rtl_equivalence,$(RTL_EQUIVALENCE_WORK),$$(ls $(RTL_EQUIVALENCE_WORK)/reference/rtl/*.sv),$(RTL_EQUIVALENCE_RTL)/audio_pkg.sv,$(filter-out $(RTL_EQUIVALENCE_RTL)/audio_pkg.sv,$(sort $(wildcard $(RTL_EQUIVALENCE_RTL)/*.sv))),$(TILE_SLOW_LIB),$(TOP_SDC))

# the sign-off configuration's bump points against those the flow wrote for this layout
.PHONY: top-check-bumps
top-check-bumps:
	python3 scripts/check_bumps.py signoff/audio_array.toml $(TOP_RESULTS)/power_sources.toml

top-check-floorplan:
	DEF=$(TOP_RESULTS)/3_place.odb.def openroad -no_init -threads $(TOP_THREADS) -exit scripts/check_top_floorplan.tcl
