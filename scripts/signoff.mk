SIGNOFF_RECORD := build/signoff_all
SIGNOFF_TILE_OUT := build/signoff/audio_tile
SIGNOFF_TOP_OUT := build/signoff/audio_array

.PHONY: signoff ir-sum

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
	$(call signoff_step,tile_signoff,signoff run signoff/audio_tile.toml -j $(SIGNOFF_CORES)); \
	$(call signoff_step,top_layout,$(MAKE) --no-print-directory top-final); \
	$(call signoff_step,top_views,$(MAKE) --no-print-directory top-abstract); \
	$(call signoff_step,top_signoff,signoff run signoff/audio_array.toml -j $(SIGNOFF_CORES)); \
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
# with scan, the extracted parasitics and the constraints of every mode
HANDOFF := build/handoff
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(HANDOFF)/$(1)/ && \
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v && \
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef && \
	cp constraints/$(1)/*.sdc $(HANDOFF)/$(1)/

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	$(call handoff_level,audio_tile,$(TILE_RESULTS))
	$(call handoff_level,audio_array,$(TOP_RESULTS))
	ls -l $(HANDOFF)/*
