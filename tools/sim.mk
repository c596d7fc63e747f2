ifndef TOOLS_SIM_MK
TOOLS_SIM_MK := 1

# four-state simulation of a bench, compiled and run at once:
# $(call four_state_simulation,TOP,LOG,FILES)
# the simulator exits 1 on $error or a failed assertion
define four_state_simulation
	mkdir -p $(dir $(2))
	poppy sim --top $(1) --timescale 1ns/1ps --seed 1 $(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# gate-level run of a bench from unknown register states, with timing checks off:
# $(call gate_simulation,TOP,LOG,FILES,PLUSARGS)
# The kit's cell models declare timescale 1ns/10ps, which would round the bench's clock.
SIM_THREADS ?= 4
define gate_simulation
	mkdir -p $(dir $(2))
	poppy sim --top $(1) --timescale-override 1ns/1ps -nospecify --seed 1 --threads $(SIM_THREADS) $(3) $(4) \
	  > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

endif
