export DESIGN_NAME = audio_array
export DESIGN_NICKNAME = audio_array
export PLATFORM = asap7

export AUDIO_ARRAY_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
AUDIO_ARRAY_ROOT := $(abspath $(AUDIO_ARRAY_FLOW)/../..)

# design
export VERILOG_FILES = $(sort $(wildcard $(AUDIO_ARRAY_ROOT)/rtl/*.sv))
export SDC_FILE = $(AUDIO_ARRAY_ROOT)/constraints/audio_array/flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT

# tile views, from the tile flow or the placeholder
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# the platform sets its own list after this file; scan flip-flops stay free for sizing
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# floorplan
export TILE_CHANNEL_UM = 4
export SPINE_MAX_UM = 12
export DIE_EDGE_UM = 1.5
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(AUDIO_ARRAY_FLOW)/die.tcl
export POST_FLOORPLAN_TCL = $(AUDIO_ARRAY_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(AUDIO_ARRAY_FLOW)/tiles.tcl
export POST_TAPCELL_TCL = $(AUDIO_ARRAY_FLOW)/enables.tcl
export PDN_TCL = $(AUDIO_ARRAY_FLOW)/pdn.tcl
export BUMP_PITCH_UM = 50
export POST_PDN_TCL = $(AUDIO_ARRAY_FLOW)/bumps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*
export PRE_IO_PLACEMENT_TCL = $(AUDIO_ARRAY_FLOW)/pins.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(AUDIO_ARRAY_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(AUDIO_ARRAY_FLOW)/place_repair.tcl
