ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PNR_EXE := /usr/local/bin/laypnr
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: $(call synthesize,TOP,NETLIST,PACKAGE,SDC)
# the netlist's folder also receives the cell report, the timing estimate and the log
define synthesize
	mkdir -p $(dir $(2))
	FLOW_HOME=$(FLOW_HOME) gatesyn $(TOOLS_DIR)/synthesis.tcl $(1) $(2) $(3) $(4) $(THREADS) > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-6]\]' $(basename $(2)).log
endef

# the layout flow: $(call layout,CONFIG,WORK,TARGETS [VARIABLE=VALUE ..])
# The stock synthesis step is skipped: the netlist and SDC are handed in as 1_2_yosys.v and
# 1_2_yosys.sdc, and make is told they are old so that it never remakes them. Every step
# writes its own database, so a target restarts from the last one that is up to date.
layout_results = $(abspath $(2))/results/asap7/$(notdir $(patsubst %/,%,$(dir $(abspath $(1)))))/base
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	-o $(call layout_results,$(1),$(2))/1_2_yosys.v -o $(call layout_results,$(1),$(2))/1_2_yosys.sdc \
	$(3)

# hand a netlist and its SDC to the layout flow and read them in: $(call layout_start,CONFIG,WORK,NETLIST,SDC)
define layout_start
	mkdir -p $(call layout_results,$(1),$(2))
	cp $(3) $(call layout_results,$(1),$(2))/1_2_yosys.v
	echo 'source $(abspath $(4))' > $(call layout_results,$(1),$(2))/1_2_yosys.sdc
	$(call layout,$(1),$(2),do-1_synth)
endef

# one layout script in the flow's environment: $(call layout_run,CONFIG,WORK,SCRIPT,LOG [VARIABLE=VALUE ..])
layout_run = $(call layout,$(1),$(2),run RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(4))

# the four tools of this folder
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; \
	done

endif
