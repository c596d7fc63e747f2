include tools/flow.mk
include tools/equivalence.mk

TILE_CONFIG := flow/audio_tile/config.mk
TILE_WORK := build/audio_tile
TILE_RESULTS = $(call layout_results,$(TILE_CONFIG),$(TILE_WORK))
TILE_NETLIST := $(TILE_WORK)/synth/audio_tile.v
TILE_SDC := constraints/audio_tile/flow.sdc
TILE_MODE_SDC := $(addprefix constraints/audio_tile/,func.sdc shift.sdc bist.sdc flow.sdc)
TILE_RTL := rtl/audio_pkg.sv $(filter-out rtl/audio_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TILE_FLOORPLAN_SCRIPTS := $(TILE_CONFIG) $(addprefix flow/audio_tile/,floorplan.tcl scan_swap.tcl macro_place.tcl \
	taps.tcl pdn.tcl band.tcl load.tcl)
TILE_PLACE_SCRIPTS := $(addprefix flow/audio_tile/,scan_stitch.tcl pins.tcl report_place.tcl picture.tcl)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract tile-checks \
	tile-equivalence tile-check-floorplan early-tile early-array FORCE

# content stamps
# A fresh checkout has new file dates throughout. Each stage depends on a stamp that holds the
# sha256 of its inputs and of the layout settings given on the command line, and that is rewritten
# only when these change.
TILE_SETTINGS = $(sort $(filter-out THREADS=% SIGNOFF_CORES=% PYTHON=% TILE_%,$(MAKEOVERRIDES)))
define tile_stamp
$(TILE_WORK)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) tools/flow.mk; echo '$$(TILE_SETTINGS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

$(eval $(call tile_stamp,synth,$(TILE_RTL) $(wildcard constraints/audio_tile/*.sdc) tools/synthesis.tcl))
$(eval $(call tile_stamp,floorplan,$(TILE_FLOORPLAN_SCRIPTS)))
$(eval $(call tile_stamp,place,$(TILE_PLACE_SCRIPTS)))
$(eval $(call tile_stamp,cts,flow/audio_tile/cts_prepare.tcl flow/audio_tile/cts.tcl flow/audio_tile/report_timing.tcl))
$(eval $(call tile_stamp,grt,))
$(eval $(call tile_stamp,route,flow/audio_tile/picture.tcl))
$(eval $(call tile_stamp,eco,flow/audio_tile/eco_route.tcl))
$(eval $(call tile_stamp,final,flow/audio_tile/report_timing.tcl))
$(eval $(call tile_stamp,abstract,flow/audio_tile/abstract.tcl constraints/audio_tile/abstract.sdc))
$(eval $(call tile_stamp,equivalence,flow/audio_tile/netlist.tcl tools/equivalence.mk))

# each stage starts from the database of the one before; a changed script or setting
# clears its stage first
tile-synth: $(TILE_WORK)/synth.done
tile-floorplan: $(TILE_WORK)/floorplan.done
tile-place: $(TILE_WORK)/place.done
tile-cts: $(TILE_WORK)/cts.done
tile-grt: $(TILE_WORK)/grt.done
tile-route: $(TILE_WORK)/route.done
tile-eco: $(TILE_WORK)/eco.done
tile-final: $(TILE_WORK)/final.done
tile-abstract: $(TILE_WORK)/abstract.done

$(TILE_NETLIST): $(TILE_WORK)/stamps/synth
	$(call synthesize,audio_tile,$@,rtl/audio_pkg.sv,$(TILE_SDC))

$(TILE_WORK)/synth.done: $(TILE_NETLIST)
	$(call layout_start,$(TILE_CONFIG),$(TILE_WORK),$(TILE_NETLIST),$(TILE_SDC))
	touch $@

$(TILE_WORK)/floorplan.done: $(TILE_WORK)/synth.done $(TILE_WORK)/stamps/floorplan
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),clean_floorplan)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),floorplan)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),2_floorplan.odb.def)
	touch $@

$(TILE_WORK)/place.done: $(TILE_WORK)/floorplan.done $(TILE_WORK)/stamps/place
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),clean_place)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),place)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),3_place.odb.def)
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/report_place.tcl,3_report)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_RESULTS)/3_place.odb.def IMAGE_FILE=$(abspath $(TILE_WORK))/place.png \
	  openroad -no_splash -exit flow/audio_tile/picture.tcl > $(TILE_WORK)/picture.log 2>&1
	touch $@

$(TILE_WORK)/cts.done: $(TILE_WORK)/place.done $(TILE_WORK)/stamps/cts
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),clean_cts)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),cts)
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/report_timing.tcl,4_report \
	  REPORT_STAGE=4_cts REPORT_PARASITICS=placement)
	touch $@

# global route alone, to be judged (overflow and timing) before the detailed route
$(TILE_WORK)/grt.done: $(TILE_WORK)/cts.done $(TILE_WORK)/stamps/grt
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),clean_route)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),grt)
	touch $@

$(TILE_WORK)/route.done: $(TILE_WORK)/grt.done $(TILE_WORK)/stamps/route
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),route)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),5_route.odb.def)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_RESULTS)/5_route.odb.def IMAGE_FILE=$(abspath $(TILE_WORK))/route.png \
	  PICTURE_WIRES=1 openroad -no_splash -exit flow/audio_tile/picture.tcl > $(TILE_WORK)/picture_route.log 2>&1
	touch $@

# The routing ECO starts from the router's own 5_2_route.odb, which it leaves as it is, and
# writes 5_route.odb with fill, from which the final steps go on. The DEF of 5_route.odb is
# removed first because the flow's rule for it does not look at the database's date. Its hold
# step times the fast corner alone, as sign-off does.
$(TILE_WORK)/eco.done: $(TILE_WORK)/route.done $(TILE_WORK)/stamps/eco
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/eco_route.tcl,5_4_eco CORNERS=fast)
	rm -f $(TILE_RESULTS)/5_route.odb.def
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),5_route.odb.def)
	touch $@

# GDS, DEF and netlist with scan, and the timing of the final layout at each corner
$(TILE_WORK)/final.done: $(TILE_WORK)/eco.done $(TILE_WORK)/stamps/final
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),clean_finish)
	$(call layout,$(TILE_CONFIG),$(TILE_WORK),finish)
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/report_timing.tcl,6_report_corners \
	  REPORT_STAGE=6_final REPORT_PARASITICS=extracted)
	touch $@

# one session a corner, so that each view has its own corner's delays
$(TILE_WORK)/abstract.done: $(TILE_WORK)/final.done $(TILE_WORK)/stamps/abstract
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/abstract.tcl,abstract_slow CORNERS=slow)
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/abstract.tcl,abstract_typical CORNERS=typical)
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/abstract.tcl,abstract_fast CORNERS=fast)
	touch $@

# checks of the placed tile
# one session a mode, since each SDC replaces the one before; the first also checks the layout.
# TILE_CHECK_DEF and TILE_CHECK_SDC put another layout or other constraints to the same checks.
TILE_CHECK_SDC ?= $(TILE_MODE_SDC)
tile-checks: $(TILE_WORK)/place.done
	status=0; layout=1; \
	for sdc in $(abspath $(TILE_CHECK_SDC)); do \
	  $(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/checks.tcl,3_checks CHECK_DB=3_place.odb \
	    CHECK_DEF=$(abspath $(TILE_CHECK_DEF)) CHECK_SDC=$$sdc CHECK_LAYOUT=$$layout) > /dev/null || status=1; \
	  grep -E '^(FAIL|tile checks|[a-z]+: [0-9]+ unconstrained|[0-9]+ macros)' $(TILE_WORK)/logs/asap7/audio_tile/base/3_checks.log; \
	  layout=0; \
	done; \
	exit $$status

tile-equivalence: $(TILE_WORK)/equivalence.done

$(TILE_WORK)/equivalence.done: $(TILE_WORK)/place.done $(TILE_WORK)/stamps/equivalence
	$(call layout_run,$(TILE_CONFIG),$(TILE_WORK),flow/audio_tile/netlist.tcl,3_netlist NETLIST_DB=3_place.odb)
	$(call equivalence,audio_tile,$(TILE_WORK)/equivalence,$(TILE_RESULTS)/3_place.functional.v,$(TILE_WORK)/synth/stages,$(TILE_RTL))
	touch $@

tile-check-floorplan: $(TILE_WORK)/place.done
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_RESULTS)/3_place.odb.def --netlist $(TILE_RESULTS)/1_2_yosys.v \
	  --config $(TILE_CONFIG)

# constraints and taps before routing; the best verdict here is SIGNOFF PARTIAL
early_verdict = set -o pipefail; signoff run $(1) --early $(2) -j $(SIGNOFF_CORES) 2>&1 | tee $(3) \
	&& grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' $(3)

early-tile: $(TILE_WORK)/place.done
	$(call early_verdict,signoff/audio_tile.toml,$(TILE_RESULTS)/3_place.odb.def,$(TILE_WORK)/early.log)

# The top is not placed in CI, so its synthesized netlist is judged. Its sign-off reads the views
# of the routed tile, which the top flow copies only if they exist when its rules are read: the
# tile and the top synthesis are made in make runs of their own, in that order.
early-array:
	$(MAKE) --no-print-directory tile-abstract
	$(MAKE) --no-print-directory top-synth
	$(call early_verdict,signoff/audio_array.toml,$(TOP_NETLIST),$(TOP_WORK)/early.log)
