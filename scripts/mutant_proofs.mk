MUTANT_PROOFS_WORK ?= build/mutant_proofs
MUTANT_PROOF_TIMEOUT ?= 1200
MUTANT_INVARIANTS_RTL ?= rtl
MUTANT_INVARIANTS_WORK ?= $(MUTANT_PROOFS_WORK)/invariants
MUTANT_GATE_MODEL = sim/ICGx1_ASAP7_75t_R.sv

MUTANT_TILE_FILES = rtl/audio_pkg.sv rtl/clock_gate.sv rtl/address_generator.sv rtl/fp32_multiplier.sv \
	rtl/fp_accumulator.sv rtl/lane_register_file.sv rtl/two_entry_queue.sv rtl/sram_256x32.sv \
	rtl/sram_256x64.sv rtl/lane.sv rtl/tile_sequencer.sv rtl/audio_tile.sv

# write-back invariant of position 0, as the monitor asserts it for every position
MUTANT_WRITE_BACK_INVARIANT = in_reset || {lane_count}[1:0] != 2'd0 || {in_done_captured}[0] == {in_done_previous}[0]

.PHONY: mutant-proofs mutant-proof-top-8 mutant-proof-top-7 mutant-proof-tile-109 mutant-invariants

# a copy of rtl/ and of the proof environments with one patch applied: $(call mutant_copy,NAME,PATCH)
define mutant_copy
	rm -rf $(MUTANT_PROOFS_WORK)/$(1)
	mkdir -p $(MUTANT_PROOFS_WORK)/$(1)/copy/tests
	cp -r rtl $(MUTANT_PROOFS_WORK)/$(1)/copy/
	cp -r tests/mutants $(MUTANT_PROOFS_WORK)/$(1)/copy/tests/
	patch -s -p1 -d $(MUTANT_PROOFS_WORK)/$(1)/copy < tests/mutants/$(2).patch
endef

# proof of a copy against the frozen files: $(call mutant_proof,NAME,EXPECTED,ARGUMENTS)
# EXPECTED is PASS for a mutant and FAIL for its control, which must show a difference
define mutant_proof
	python3 scripts/mutant_miter.py --work $(MUTANT_PROOFS_WORK)/$(1)/proof --golden . \
	  --mutant $(MUTANT_PROOFS_WORK)/$(1)/copy --timeout $(MUTANT_PROOF_TIMEOUT) $(3) \
	  > $(MUTANT_PROOFS_WORK)/$(1)/result.txt; true
	echo "$(1), $(2) expected: $$(cat $(MUTANT_PROOFS_WORK)/$(1)/result.txt)" | tee -a $(MUTANT_PROOFS_WORK)/summary.txt
	grep -q ': $(2) (' $(MUTANT_PROOFS_WORK)/$(1)/result.txt
endef

mutant-proofs:
	rm -f $(MUTANT_PROOFS_WORK)/summary.txt
	$(MAKE) --no-print-directory mutant-proof-top-8 mutant-proof-top-7 mutant-invariants
	cat $(MUTANT_PROOFS_WORK)/summary.txt

# top mutant 8: the March element's reset value, proved from reset at the controller
mutant-proof-top-8:
	$(call mutant_copy,top_8,top_8)
	$(call mutant_proof,top_8,PASS,--top mbist_controller \
	  --files rtl/audio_pkg.sv rtl/clock_gate.sv rtl/mbist_controller.sv --models $(MUTANT_GATE_MODEL) \
	  --hold scan_en=0)
	$(call mutant_copy,top_8_control,top_8_control)
	$(call mutant_proof,top_8_control,FAIL,--top mbist_controller \
	  --files rtl/audio_pkg.sv rtl/clock_gate.sv rtl/mbist_controller.sv --models $(MUTANT_GATE_MODEL) \
	  --hold scan_en=0)

# top mutant 7: the router's second parity record, proved at the router under the write-back invariant
mutant-proof-top-7:
	$(call mutant_copy,top_7,top_7)
	$(call mutant_proof,top_7,PASS,--top sample_router --files rtl/audio_pkg.sv rtl/sample_router.sv \
	  --assume "$(MUTANT_WRITE_BACK_INVARIANT)")
	$(call mutant_copy,top_7_control,top_7_control)
	$(call mutant_proof,top_7_control,FAIL,--top sample_router --files rtl/audio_pkg.sv rtl/sample_router.sv \
	  --assume "$(MUTANT_WRITE_BACK_INVARIANT)")

# tile mutant 109 at the tile with its pass starts held to the array's rule; PDR had not finished in
# 900 s, so the mutant is settled by the monitor and this proof stays out of mutant-proofs
mutant-proof-tile-109:
	$(call mutant_copy,tile_109,tile_109)
	$(call mutant_proof,tile_109,PASS,--top tile_pass_rule \
	  --files $(MUTANT_TILE_FILES) tests/mutants/pass_start_rule.sv tests/mutants/tile_pass_rule.sv \
	  --models $(MUTANT_GATE_MODEL) tests/mutants/macro_boxes.sv \
	  --hold scan_en=0 scan_mode=0 --reset-cycles 6 --during-reset clock_enable=1)

# the invariants that the proofs take, asserted in the twelve runs of the top-level bench
MUTANT_INVARIANTS_FILES = sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv \
	$(MUTANT_INVARIANTS_RTL)/audio_pkg.sv \
	$(filter-out $(MUTANT_INVARIANTS_RTL)/audio_pkg.sv,$(sort $(wildcard $(MUTANT_INVARIANTS_RTL)/*.sv))) \
	tests/mutants/pass_start_rule.sv tb/mutant_invariants.sv tb/audio_array_tb.sv

mutant-invariants:
	rm -rf $(MUTANT_INVARIANTS_WORK)
	mkdir -p $(MUTANT_INVARIANTS_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(MUTANT_INVARIANTS_WORK)/obj --top-module audio_array_tb -o bench \
	  -Itb -I$(MUTANT_INVARIANTS_RTL) $(MUTANT_INVARIANTS_FILES) > $(MUTANT_INVARIANTS_WORK)/build.log 2>&1 \
	  || { tail -20 $(MUTANT_INVARIANTS_WORK)/build.log; exit 1; }
	python3 scripts/mutant_invariants.py designs/audio_array.json $(MUTANT_INVARIANTS_WORK)/obj/bench \
	  $(MUTANT_INVARIANTS_WORK) | tee -a $(MUTANT_PROOFS_WORK)/summary.txt; exit $${PIPESTATUS[0]}

# the first try, in the team's equivalence checker, at the smallest module that holds each change;
# it records verdicts and fails only when a job cannot run
include tools/mutant_equivalence.mk

.PHONY: mutant-equivalence mutant-equivalence-top-8 mutant-equivalence-top-7 mutant-equivalence-tile-109
mutant-equivalence: mutant-equivalence-top-8 mutant-equivalence-top-7 mutant-equivalence-tile-109

mutant-equivalence-top-8:
	$(call mutant_copy,equivalence_top_8,top_8)
	$(call mutant_equivalence,$(MUTANT_PROOFS_WORK)/equivalence_top_8/job,mbist_controller,\
	  rtl/audio_pkg.sv rtl/clock_gate.sv rtl/mbist_controller.sv,\
	  $(addprefix $(MUTANT_PROOFS_WORK)/equivalence_top_8/copy/,rtl/audio_pkg.sv rtl/clock_gate.sv rtl/mbist_controller.sv),\
	  "mode: reset" "reset: {reset: 1}" "reset_cycles: 4" "constants: {scan_en: 0}")

mutant-equivalence-top-7:
	$(call mutant_copy,equivalence_top_7,top_7)
	$(call mutant_equivalence,$(MUTANT_PROOFS_WORK)/equivalence_top_7/job,sample_router,\
	  rtl/audio_pkg.sv rtl/sample_router.sv,\
	  $(addprefix $(MUTANT_PROOFS_WORK)/equivalence_top_7/copy/,rtl/audio_pkg.sv rtl/sample_router.sv),\
	  "mode: reset" "reset: {reset: 1}" "reset_cycles: 4")

mutant-equivalence-tile-109:
	$(call mutant_copy,equivalence_tile_109,tile_109)
	$(call mutant_equivalence,$(MUTANT_PROOFS_WORK)/equivalence_tile_109/sequencer,tile_sequencer,\
	  rtl/audio_pkg.sv rtl/sram_256x64.sv rtl/tile_sequencer.sv,\
	  $(addprefix $(MUTANT_PROOFS_WORK)/equivalence_tile_109/copy/,rtl/audio_pkg.sv rtl/sram_256x64.sv rtl/tile_sequencer.sv),\
	  "mode: reset" "reset: {reset: 1}" "reset_cycles: 3")
	$(call mutant_equivalence,$(MUTANT_PROOFS_WORK)/equivalence_tile_109/job,tile_pass_rule,\
	  $(MUTANT_TILE_FILES) tests/mutants/pass_start_rule.sv tests/mutants/tile_pass_rule.sv,\
	  $(addprefix $(MUTANT_PROOFS_WORK)/equivalence_tile_109/copy/,$(MUTANT_TILE_FILES) tests/mutants/pass_start_rule.sv \
	  tests/mutants/tile_pass_rule.sv),\
	  "mode: reset" "reset: {reset: 1$(comma) clock_enable: 1}" "reset_cycles: 6" \
	  "constants: {scan_en: 0$(comma) scan_mode: 0}" "golden_x: dont_care")
