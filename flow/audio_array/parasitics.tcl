source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is 51 ohm/um; the tree runs on M5 (19)
set_wire_rc -clock -layer M5

# M8 and M9 carry supply only; the platform gives them no resistance, which the drop
# analysis of the final report refuses
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
