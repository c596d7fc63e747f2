SIGNOFF_RECORD := build/signoff_all
SIGNOFF_TILE_OUT := build/signoff/audio_tile
SIGNOFF_TOP_OUT := build/signoff/audio_array
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_RUN_ARGS ?=

.PHONY: signoff ir-sum layout-compare

# Both levels from the committed files to GDS, the sign-off command on each, then every check of
# the project's own. Each step runs whatever the one before gave, and the summary names the misses.
signoff_step = echo "== $(1)"; start=$$SECONDS; \
	if $(2) > $(SIGNOFF_RECORD)/$(1).log 2>&1; then echo "   pass ($$((SECONDS - start)) s)"; \
	else echo "   FAIL ($$((SECONDS - start)) s), see $(SIGNOFF_RECORD)/$(1).log"; tail -3 $(SIGNOFF_RECORD)/$(1).log; \
	  failed="$$failed $(1)"; fi

signoff:
	@rm -rf $(SIGNOFF_RECORD)
	@mkdir -p $(SIGNOFF_RECORD)
	@failed=""; \
	$(call signoff_step,tile_layout,$(MAKE) --no-print-directory tile-abstract); \
	$(call signoff_step,tile_signoff,signoff run signoff/audio_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS)); \
	$(call signoff_step,top_layout,$(MAKE) --no-print-directory top-final); \
	$(call signoff_step,bumps,$(MAKE) --no-print-directory top-check-bumps); \
	$(call signoff_step,top_views,$(MAKE) --no-print-directory top-abstract); \
	$(call signoff_step,top_signoff,signoff run signoff/audio_array.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS)); \
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing); \
	$(call signoff_step,clock_arrivals,$(MAKE) --no-print-directory clock-arrivals); \
	$(call signoff_step,ir_sum,$(MAKE) --no-print-directory ir-sum); \
	$(call signoff_step,targets,$(MAKE) --no-print-directory targets); \
	$(call signoff_step,scan_shift,$(MAKE) --no-print-directory scan-shift); \
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck); \
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff); \
	echo; grep -h '^SIGNOFF ' $(SIGNOFF_RECORD)/tile_signoff.log $(SIGNOFF_RECORD)/top_signoff.log; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# static drop of both levels added, at 1.25 times the full load of the sign-off runs
ir-sum:
	$(PYTHON) scripts/ir_sum.py --tile $(SIGNOFF_TILE_OUT)/report.json --top $(SIGNOFF_TOP_OUT)/report.json \
	  --scale 1.25 --limit 3.0

# hand-off views of both levels in one folder each: GDS, LEF, Liberty of every corner, the netlist
# with scan, the extracted parasitics, a flat SDC of every mode, and the final database as DEF and
# in the layout tool's own format
HANDOFF := build/handoff
HANDOFF_MODES := func shift bist

# a file that a level's sign-off configuration names
signoff_file = $(shell sed -n 's/^$(2) = "\(.*\)"$$/\1/p' signoff/$(1).toml)

HANDOFF_TILE_GDS := $(call signoff_file,audio_tile,gds)
HANDOFF_TILE_DEF := $(call signoff_file,audio_tile,def)
HANDOFF_TILE_RESULTS = $(dir $(HANDOFF_TILE_DEF))
HANDOFF_TOP_GDS := $(firstword $(call signoff_file,audio_array,gds))
HANDOFF_TOP_DEF := $(call signoff_file,audio_array,def)
HANDOFF_TOP_RESULTS = $(dir $(HANDOFF_TOP_DEF))
HANDOFF_TILE_VIEWS := $(call signoff_file,audio_array,lef) $(filter-out $(HANDOFF_TOP_GDS),$(call signoff_file,audio_array,gds)) \
	$(shell sed -n 's/^lib = //p' signoff/audio_array.toml | grep -o '"[^"]*"' | tr -d '"')

# Every layout file must be the one that the level's sign-off judged, and the netlist the one that
# the scan shift ran. Sign-off's own gate-level runs, BIST among them, read a netlist that it writes
# from the same DEF: $(call handoff_signed,REPORT,FILES,NETLIST,SHIFTED)
define handoff_signed
	@test -f $(1) || { echo "ERROR handoff: no sign-off report $(1)"; exit 2; }
	@for file in $(2); do \
	  test -f $$file || { echo "ERROR handoff: no file $$file"; exit 2; }; \
	  grep -qF "\"$$file\": \"$$(sha256sum < $$file | cut -d' ' -f1)\"" $(1) \
	    || { echo "ERROR handoff: $$file is not the file that $(1) judged"; exit 2; }; \
	done
	@test -f $(3) && test ! $(3) -ot $(firstword $(filter %.def,$(2))) \
	  || { echo "ERROR handoff: $(3) is missing or older than its DEF"; exit 2; }
	@cmp -s $(3) $(4) || { echo "ERROR handoff: $(3) is not the netlist that make scan-shift ran ($(4))"; exit 2; }
	@echo "handoff: $(2) $(3) as signed off in $(1) and shifted in $(4)"
endef

# scan flip-flops and BIST logic in a netlist: $(call handoff_test_logic,NETLIST,PATTERN,WHAT)
define handoff_test_logic
	@scan=$$(grep -cE '^ *SDFH[A-Za-z0-9_]* ' $(1)); test_logic=$$(grep -cE '$(2)' $(1)); \
	echo "handoff: $(notdir $(1)) holds $$scan scan flip-flops and $$test_logic $(3)"; \
	[ $$scan -gt 0 ] && [ $$test_logic -gt 0 ] || { echo "ERROR handoff: $(1) lacks scan flip-flops or $(3)"; exit 1; }
endef

# one flat SDC a mode, written by a layout session: $(call handoff_sdc,LEVEL,RESULTS,SETTINGS)
# The timer only warns about an SDC line that it cannot apply, so any warning fails the mode except
# those of reading the libraries (a cell arc passed by, an SRAM or tile view read for both corners)
# and of the tile's timing model at the top.
HANDOFF_KNOWN_WARNINGS := STA-1122 STA-1140 STA-3792 STA-3793
define handoff_sdc
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF)/logs/$(1)_$$mode.log; \
	  FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) MODE=$$mode SDC=constraints/$(1)/$$mode.sdc \
	    LAYOUT_DEF=$(2)6_final.def SPEF=$(2)6_final.spef OUTPUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc $(3) \
	    $(call target_layout_script,scripts/handoff_sdc.tcl,$$log) || { grep '^ERROR' $$log || tail -5 $$log; exit 2; }; \
	  warnings=$$(grep '^\[WARNING' $$log | grep -v $(foreach code,$(HANDOFF_KNOWN_WARNINGS),-e '$(code)')); \
	  [ -z "$$warnings" ] || { echo "$$warnings" | head -5 | sed 's/^/ERROR handoff sdc: /'; exit 2; }; \
	  grep -E '^(reference|written)' $$log; \
	done
endef

handoff_level = mkdir -p $(HANDOFF)/$(1) && \
	cp $(2) $(HANDOFF)/$(1)/$(1).gds && \
	cp $(3)$(1).lef $(3)$(1)_slow.lib $(3)$(1)_typical.lib $(3)$(1)_fast.lib $(HANDOFF)/$(1)/ && \
	cp $(4) $(HANDOFF)/$(1)/$(1).v && \
	cp $(3)6_final.spef $(HANDOFF)/$(1)/$(1).spef && \
	cp $(3)6_final.def $(HANDOFF)/$(1)/$(1).def && \
	cp $(3)6_final.odb $(HANDOFF)/$(1)/$(1).odb

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	$(call handoff_signed,$(SIGNOFF_TILE_OUT)/report.json,$(HANDOFF_TILE_DEF) $(HANDOFF_TILE_GDS),$(SCAN_TILE_NETLIST),$(SCAN_WORK)/tile/audio_tile.v)
	$(call handoff_signed,$(SIGNOFF_TOP_OUT)/report.json,$(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS) $(HANDOFF_TILE_VIEWS),$(SCAN_TOP_NETLIST),$(SCAN_WORK)/top/audio_array.v)
	$(call handoff_test_logic,$(SCAN_TILE_NETLIST),^ *[A-Za-z0-9_]+ +\\[^ ]*_memory\.bist_,SRAM collar registers)
	$(call handoff_test_logic,$(SCAN_TOP_NETLIST),^ *[A-Za-z0-9_]+ +\\u_mbist_controller\.,BIST controller cells)
	$(call handoff_level,audio_tile,$(HANDOFF_TILE_GDS),$(HANDOFF_TILE_RESULTS),$(SCAN_TILE_NETLIST))
	$(call handoff_level,audio_array,$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_RESULTS),$(SCAN_TOP_NETLIST))
	mkdir -p $(HANDOFF)/logs
	$(call handoff_sdc,audio_tile,$(HANDOFF_TILE_RESULTS))
	$(call handoff_sdc,audio_array,$(HANDOFF_TOP_RESULTS),EXTRA_LEF=$(abspath $(firstword $(filter %.lef,$(HANDOFF_TILE_VIEWS)))) \
	  TILE_LIB_SLOW=$(filter %_slow.lib,$(HANDOFF_TILE_VIEWS)) TILE_LIB_FAST=$(filter %_fast.lib,$(HANDOFF_TILE_VIEWS)))
	cd $(HANDOFF) && sha256sum audio_tile/* audio_array/* > SHA256SUMS
	ls -l $(HANDOFF)/audio_tile $(HANDOFF)/audio_array

# final DEF and GDS of both levels against the build folder of another commit, such as a release
layout-compare:
	@test -n "$(LAYOUT_REFERENCE)" || { echo "LAYOUT_REFERENCE must name the reference build folder"; exit 2; }
	$(PYTHON) scripts/compare_layouts.py $(LAYOUT_REFERENCE) build
