include tools/targets.mk

# flat times the top with all its tile copies, tile the tile alone with its own constraints
FLAT_LEVEL ?= flat
FLAT_WORK = build/flat_timing/$(FLAT_LEVEL)
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= SS FF
FLAT_TILES ?= u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
FLAT_TILE_SPEF_PATHS ?= $(FLAT_TILES)
# a core_clk period in ps in place of the SDC's, for trials
FLAT_CORE_PERIOD ?=
# registers on port paths from the level's mean clock arrival, in ps
FLAT_PORT_SPREAD_PS ?= 30

# the whole sign-off runs' netlists and parasitics of each corner where they exist, else the flow's
FLAT_TILE_SIGNOFF ?= build/signoff/audio_tile
FLAT_TOP_SIGNOFF ?= build/signoff/audio_array
FLAT_TILE_RESULTS ?= build/audio_tile/results/asap7/audio_tile/base
FLAT_TOP_RESULTS ?= build/audio_array/results/asap7/audio_array/base
flat_netlist = $(if $(wildcard $(1)/layout/final.v),$(1)/layout/final.v,$(2)/6_final.v)
flat_spef = $(if $(wildcard $(1)/layout/final.v),$(1)/parasitics/$(3).spef,$(2)/6_final.spef)
FLAT_TILE_NETLIST ?= $(call flat_netlist,$(FLAT_TILE_SIGNOFF),$(FLAT_TILE_RESULTS))
FLAT_TOP_NETLIST ?= $(call flat_netlist,$(FLAT_TOP_SIGNOFF),$(FLAT_TOP_RESULTS))
FLAT_TILE_SPEF_SS ?= $(call flat_spef,$(FLAT_TILE_SIGNOFF),$(FLAT_TILE_RESULTS),SS)
FLAT_TILE_SPEF_FF ?= $(call flat_spef,$(FLAT_TILE_SIGNOFF),$(FLAT_TILE_RESULTS),FF)
FLAT_TOP_SPEF_SS ?= $(call flat_spef,$(FLAT_TOP_SIGNOFF),$(FLAT_TOP_RESULTS),SS)
FLAT_TOP_SPEF_FF ?= $(call flat_spef,$(FLAT_TOP_SIGNOFF),$(FLAT_TOP_RESULTS),FF)
FLAT_SDC_DIR ?= constraints/$(if $(filter tile,$(FLAT_LEVEL)),audio_tile,audio_array)

FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(FLAT_TILE_SPEF_$(corner))) \
	$(if $(filter flat,$(FLAT_LEVEL)),$(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner))))

.PHONY: flat-timing clock-arrivals

# one session for each mode and corner, because latencies of several loaded corners mix:
# $(call flat_session,CHECK,MODE,CORNER)
# Any warning of the timer (a name that matches nothing, a net of the SPEF that is not in the
# netlist) leaves the session not judged, except that of a clock defined anew by FLAT_CORE_PERIOD.
define flat_session
log=$(FLAT_WORK)/$(1).$(2).$(3).log; \
FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LEVEL=$(FLAT_LEVEL) FLAT_SDC=$(FLAT_SDC_DIR)/$(2).sdc \
  FLAT_TILES="$(FLAT_TILES)" FLAT_TILE_SPEF_PATHS="$(FLAT_TILE_SPEF_PATHS)" \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(3)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) \
  FLAT_CORE_PERIOD=$(FLAT_CORE_PERIOD) FLAT_PORT_SPREAD_PS=$(FLAT_PORT_SPREAD_PS) FLAT_REPORTS=$(FLAT_WORK)/reports \
  $(call target_layout_script,scripts/flat_timing.tcl,$$log); \
grep -E '^(FIGURE|MISS|ERROR|VERDICT|path|port|input)' $$log; \
case "$$(grep '^VERDICT' $$log)" in "VERDICT met") code=0;; "VERDICT missed") code=1;; *) code=2;; esac; \
grep -q '^FIGURE' $$log || { echo "ERROR flat timing: no figures in $$log"; code=2; }; \
warnings=$$(grep '^\[WARNING STA-' $$log | grep -v STA-9735); \
[ -z "$$warnings" ] || { echo "$$warnings" | head -5 | sed 's/^/ERROR flat timing: /'; code=2; }; \
[ $$code -gt $$status ] && status=$$code;
endef

# inputs present, and no result of an earlier run left: $(call flat_start,CHECK)
define flat_start
status=0; \
[ -n "$(filter flat tile,$(FLAT_LEVEL))" ] || { echo "ERROR flat timing: FLAT_LEVEL is flat or tile"; status=2; }; \
for file in $(FLAT_INPUTS); do \
  [ -f $$file ] || { echo "ERROR flat timing: no file $$file"; status=2; }; \
done; \
rm -f $(FLAT_WORK)/$(1).* $(FLAT_WORK)/reports/$(1).*; \
[ $$status -eq 0 ] || { echo "$@: $(FLAT_LEVEL) not judged"; exit 2; }; \
mkdir -p $(FLAT_WORK)/reports;
endef

# the figures of every session, and the verdict: 0 met, 1 missed, 2 not judged
define flat_finish
cat $(FLAT_WORK)/$(1).*.log | grep '^FIGURE' > $(FLAT_WORK)/$(1).figures; \
case $$status in 0) verdict=met;; 1) verdict=missed;; *) verdict="not judged"; status=2;; esac; \
echo "$@: $(FLAT_LEVEL) $$verdict, figures in $(FLAT_WORK)/$(1).figures"; \
exit $$status
endef

flat-timing:
	@$(call flat_start,timing) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,timing,$(mode),$(corner)))) \
	$(call flat_finish,timing)

clock-arrivals:
	@$(call flat_start,arrivals) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,arrivals,func,$(corner))) \
	$(call flat_finish,arrivals)
