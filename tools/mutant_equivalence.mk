ifndef TOOLS_MUTANT_EQUIVALENCE_MK
TOOLS_MUTANT_EQUIVALENCE_MK := 1

include tools/top.mk
include tools/equivalence.mk

MUTANT_EQUIVALENCE_WALL_S ?= 300

# a mutated copy against the frozen RTL from reset, in eqcheck:
# $(call mutant_equivalence,WORK,TOP,GOLDEN_FILES,MUTANT_FILES,JOB_LINES)
# The reference is written from the frozen files, the copy is synthesized with its registers kept
# and its stages as hints. JOB_LINES adds the mode, reset and constants. The verdict line and the
# exit code are written to WORK/verdict.txt; exit 1 (not equivalent) and 2 (no answer) are
# recorded, not failed, since these jobs are the first try before the open tools.
define mutant_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(2) $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	gatesyn -e "set_thread_count $(TOP_THREADS)" \
	  $(foreach lib,$(EQUIVALENCE_LIBERTY),"read_liberty $(lib)") \
	  "set_dont_use {$(TOP_DONT_USE)}" \
	  "read_rtl -top $(2) $(4)" \
	  "set_register_policy keep" \
	  "set_keep_registers" \
	  "set_design_rules -same_polarity" \
	  "synthesize -stages $(abspath $(1))/in/stages" \
	  "write_netlist -flat $(1)/in/netlist.v" > $(1)/synthesis.log 2>&1 \
	  || { tail -20 $(1)/synthesis.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBERTY)))]" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  $(5) \
	  "hints: ['in/stages']" \
	  "threads: $(TOP_THREADS)" \
	  "budget_wall_s: $(MUTANT_EQUIVALENCE_WALL_S)" \
	  "trace_vcd: trace.vcd" \
	  "report_json: report.json" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  echo "exit $$? $$(grep -o 'Verdict: .*' eqcheck.log | cut -c1-160)" > verdict.txt
	echo "$(1): $$(cat $(1)/verdict.txt)"
endef

endif
