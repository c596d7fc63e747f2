source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is 51 ohm/um; the tree runs on M5 (19)
set_wire_rc -clock -layer M5

# each step reads the SDC that the step before wrote, which has lost the derates
source $::env(TILE_ROOT)/constraints/audio_tile/derates.sdc
