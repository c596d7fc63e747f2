POWER_REPORTS := build/power_reports
POWER_SRAM_VIEWS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_256x32.lib)

.PHONY: power-reports

# Collects what target-power left for each load and never runs it, so make target-power first.
power-reports:
	@rm -rf $(POWER_REPORTS)
	@mkdir -p $(POWER_REPORTS)
	$(PYTHON) scripts/power_reports.py --power $(TARGET_POWER) --sources $(TARGET_INPUTS)/sources.txt \
	  --tile-signoff $(SIGNOFF_TILE_OUT)/report.json --top-signoff $(SIGNOFF_TOP_OUT)/report.json \
	  --tile-layout $(TARGET_INPUTS)/tile.def --top-layout $(TARGET_INPUTS)/top.def \
	  --assumed signoff/audio_tile.limits.toml $(addprefix --sram-view ,$(POWER_SRAM_VIEWS)) \
	  --scale 1.25 --limit 3.0 --out $(POWER_REPORTS)
