ifndef TOOLS_TARGETS_MK
TOOLS_TARGETS_MK := 1

TARGET_THREADS ?= 4

# one script in a fresh layout session, which reads the layout as DEF:
# $(call target_layout_script,SCRIPT,LOG)
target_layout_script = laypnr -no_init -no_splash -threads $(TARGET_THREADS) -exit $(1) > $(2) 2>&1

# gate-level run of the bench from zero in every sequential table, with timing checks off:
# $(call target_gate_run,LOG,FILES,PLUSARGS)
target_gate_run = poppy sim --top audio_array_tb --timescale-override 1ns/1ps -nospecify -initreg 0 --seed 1 \
	--threads $(TARGET_THREADS) $(2) $(3) > $(1) 2>&1

# the same run, with the activity of SCOPE from FROM_PS, ended at TO_PS:
# $(call target_gate_activity,LOG,SAIF,SCOPE,FROM_PS,TO_PS,FILES,PLUSARGS)
# The simulator exits 1 when the time limit ends a run, so its status line must name the limit.
define target_gate_activity
	poppy sim --top audio_array_tb --timescale-override 1ns/1ps -nospecify -initreg 0 --seed 1 \
	  --threads $(TARGET_THREADS) --activity $(2) --activity-scope $(3) --activity-from $(4) -timeout $(5) \
	  --status $(1).status --status-ended $(6) $(7) > $(1) 2>&1 \
	  || grep -qx "timeout $(5)" $(1).status \
	  || { tail -5 $(1); cat $(1).status; exit 1; }
endef

endif
