source $::env(PLATFORM_DIR)/setRC.tcl

# each step reads the SDC that the step before wrote, which has lost the derates
source $::env(TILE_ROOT)/constraints/audio_tile/derates.sdc
