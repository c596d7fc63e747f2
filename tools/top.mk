ifndef TOOLS_TOP_MK
TOOLS_TOP_MK := 1

TOP_THREADS ?= 4
TOP_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_CELL_LIBERTY = $(foreach flavour,RVT LVT SLVT,\
  $(TOP_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(TOP_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)))

# the same cells barred as in the tile: DFFHQN only, so that every register has an SDFH twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# synthesis of the top with audio_tile as a black box from its Liberty view:
# $(call top_synthesis,NETLIST,TILE_LIBERTY,SDC,PACKAGE,RTL_FILES)
# the netlist's folder also receives the cell report, the timing estimate and the log
define top_synthesis
	mkdir -p $(dir $(1))
	gatesyn -e "set_thread_count $(TOP_THREADS)" \
	  $(foreach lib,$(TOP_CELL_LIBERTY) $(2),"read_liberty $(lib)") \
	  "set_dont_use {$(TOP_DONT_USE)}" \
	  "set_keep_hierarchy channel_column" \
	  "read_rtl -top audio_array -blackbox audio_tile $(4) $(5)" \
	  "set_register_policy keep" \
	  "set_keep_registers" \
	  "set_design_rules -same_polarity" \
	  "read_sdc -read_dir /opt/signoff $(3)" \
	  "synthesize" \
	  "report_results" \
	  "report_cell_usage > $(basename $(1)).cells.txt" \
	  "report_estimate -path_count 20 > $(basename $(1)).estimate.txt" \
	  "write_netlist $(1)" > $(basename $(1)).log 2>&1 \
	  || { tail -20 $(basename $(1)).log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-6]\]' $(basename $(1)).log
endef

endif
