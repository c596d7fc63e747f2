SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := all
.PHONY: all model-check vectors vectors-check sram-derates bench bench-tile early ci clean

all: tile-place top-place

include flow/audio_tile/rules.mk
include flow/audio_array/rules.mk
include scripts/simulation.mk
include scripts/targets.mk
include scripts/flat_timing.mk
include scripts/signoff.mk
include scripts/power_reports.mk
include scripts/mutant_proofs.mk

# reference model and vectors
model-check:
	$(PYTHON) model/test_audio_model.py

vectors:
	$(PYTHON) model/generate_cases.py

# the committed vectors must be what the generator writes
vectors-check: vectors
	git diff --exit-code --stat -- tests/cases

# SRAM corner factors from the kit's flip-flop libraries, against the tile's derates
sram-derates:
	$(PYTHON) scripts/sram_derates.py

# testbench, coverage and mutants through the sign-off command
bench:
	signoff run signoff/audio_array.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_array

bench-tile:
	signoff run signoff/audio_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_tile

# constraints and taps before routing
early: tile-place top-synth
	signoff run signoff/audio_tile.toml --early $(TILE_RESULTS)/3_place.odb.def -j $(SIGNOFF_CORES)
	signoff run signoff/audio_array.toml --early $(TOP_WORK)/synth/audio_array.v -j $(SIGNOFF_CORES)

ci:
	bash .ci/run

clean:
	rm -rf build/audio_tile build/audio_array build/signoff
