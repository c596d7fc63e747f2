ifndef TOOLS_SIM_MK
TOOLS_SIM_MK := 1

# four-state simulation of a bench, compiled and run at once:
# $(call four_state_simulation,TOP,LOG,FILES)
# the simulator exits 1 on $error or a failed assertion
define four_state_simulation
	mkdir -p $(dir $(2))
	poppy sim --top $(1) --timescale 1ns/1ps --seed 1 $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

endif
