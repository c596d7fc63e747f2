ifndef TOOLS_EQUIVALENCE_MK
TOOLS_EQUIVALENCE_MK := 1

EQUIVALENCE_WALL_S ?= 1200
EQUIVALENCE_LIBERTY = $(foreach flavour,RVT LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# equivalence of a layout netlist with the RTL, scan held off:
# $(call equivalence,TOP,WORK,NETLIST,STAGES,PACKAGE,RTL_FILES)
# NETLIST has no scan outputs, which the reference drops too. eqcheck refuses inputs in its working
# folder and paths through a symbolic link, so it runs in the real WORK with its inputs in WORK/in.
# Only exit 0 passes: 2 (no answer) can hide a real fault. The reference holds x where a lane index
# reads past the end of a three-entry array, hence golden_x: dont_care.
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(3) $(2)/in/netlist.v
	cp -r $(4) $(2)/in/stages
	gatesyn ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(5) $(6) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBERTY)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
	  "report_json: report.json" > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  code=$$?; tail -15 eqcheck.log; [ $$code -eq 0 ] || { echo "equivalence: exit $$code"; exit 1; }
endef

# equivalence of the top's RTL with an earlier RTL, scan held off, through a netlist of the current
# RTL with its inner stages as hints:
# $(call rtl_equivalence,WORK,REFERENCE_FILES,PACKAGE,RTL_FILES,TILE_LIBERTY,SDC)
# The tiles are boxes, compared at their pins. With clk, pclk and the gated clocks, the rule on
# clock and reset control is off, so glitches there are not looked for.
define rtl_equivalence
	mkdir -p $(1)/in
	gatesyn ref --top audio_array $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) --blackbox audio_tile \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	gatesyn -e "set_thread_count $(THREADS)" \
	  $(foreach lib,$(TOP_CELL_LIBERTY) $(5),"read_liberty $(lib)") \
	  "set_dont_use {$(TOP_DONT_USE)}" \
	  "set_keep_hierarchy channel_column" \
	  "read_rtl -top audio_array -blackbox audio_tile $(3) $(4)" \
	  "set_register_policy keep" \
	  "set_keep_registers" \
	  "set_design_rules -same_polarity" \
	  "read_sdc -read_dir /opt/signoff $(6)" \
	  "synthesize -stages $(abspath $(1))/in/stages" \
	  "write_netlist -flat $(1)/in/netlist.v" > $(1)/synthesis.log 2>&1 \
	  || { tail -20 $(1)/synthesis.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'audio_array'" \
	  "verilog_design2_top: 'audio_array'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBERTY)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
	  "report_json: report.json" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  code=$$?; tail -4 eqcheck.log; [ $$code -eq 0 ] || { echo "rtl equivalence: exit $$code"; exit 1; }
endef

comma := ,
empty :=
space := $(empty) $(empty)

endif
