TILE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = audio_tile
export DESIGN_NICKNAME = audio_tile
export PLATFORM = asap7

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# constraints
export SDC_FILE = $(TILE_ROOT)/constraints/audio_tile/flow.sdc
export TILE_SDC_FILE = $(SDC_FILE)
export TILE_ABSTRACT_SDC = $(TILE_ROOT)/constraints/audio_tile/abstract.sdc
export TILE_ROOT
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/load.tcl

# the platform sets its own list after this file; scan flip-flops stay free for sizing
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16
export CORE_WIDTH_UM = 150.336
export CORE_HEIGHT_UM = 93.96
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# macros and taps
export SRAM_PIN_CHANNEL = 6.48
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 0.216
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(TILE_FLOW)/taps.tcl

# power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/band.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 0.5
export SHIFT_PIN_CLEARANCE_UM = 0.5
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(TILE_FLOW)/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl
# margins are in ps, the libraries' time unit
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# final
export GDS_ALLOW_EMPTY = fakeram.*
