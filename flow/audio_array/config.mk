export DESIGN_NAME = audio_array
export DESIGN_NICKNAME = audio_array
export PLATFORM = asap7

export AUDIO_ARRAY_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
AUDIO_ARRAY_ROOT := $(abspath $(AUDIO_ARRAY_FLOW)/../..)

# design
export VERILOG_FILES = $(sort $(wildcard $(AUDIO_ARRAY_ROOT)/rtl/*.sv))
export SDC_FILE = $(AUDIO_ARRAY_ROOT)/constraints/audio_array/flow.sdc
export AUDIO_ARRAY_SDC = $(SDC_FILE)
export TOP_ABSTRACT_SDC = $(AUDIO_ARRAY_ROOT)/constraints/audio_array/abstract.sdc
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
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB)

# floorplan
export TILE_CHANNEL_UM = 4
# The spine is 11.88 um (44 rows). It routes since the channel sets and their lookups stand
# in four blocks east of B23 (channel_sets.tcl); inside the central logic, their wiring ended
# global routing at 11.88 um with 3,824 tracks of overflow.
export SPINE_MAX_UM = 11.9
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
# Timing-driven placement spread the logic along its critical paths and gave 44% more
# wire in the spine (793 against 549 mm at global route), with no better slack after the tree.
export GPL_TIMING_DRIVEN = 0
# At 0.75 the central logic packed into about 130 um of spine, where its own wiring overflowed
# the global routes; 0.65 spreads it, and the blockage east of B12 keeps it off the links.
export PLACE_DENSITY = 0.65
export CENTRAL_EAST_CLEARANCE_UM = 30
# channel-set registers east of B23, where the spine carries least: six channels a column of
# a block, their three registers in rows two rows apart (35 of the spine's 40 placement rows),
# blocks 14 um apart, so that the wires into the first block fan out ahead of it
export CHANNEL_SET_REGIONS = EAST
export CHANNEL_SET_ROWS_PER_SET = 6
export CHANNEL_SET_ROW_STEP = 2
export CHANNEL_SET_GAP_UM = 14
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(AUDIO_ARRAY_FLOW)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(AUDIO_ARRAY_FLOW)/place_repair.tcl

# clock tree
export LAYER_PARASITICS_FILE = $(AUDIO_ARRAY_FLOW)/parasitics.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AUDIO_ARRAY_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing
# The flow's repair after global routing also buffers nets into and over the tiles for
# edges that no limit asks for (9,000 buffers at the top), so it is left out, and only
# setup and hold are repaired on the global routes.
export PRE_GLOBAL_ROUTE_TCL = $(AUDIO_ARRAY_FLOW)/route_capacity.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(AUDIO_ARRAY_FLOW)/route_repair.tcl

# final
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(TILE_GDS)

# timing ECO on the routed top
export TOP_ECO_SDC = $(AUDIO_ARRAY_ROOT)/constraints/audio_array/eco.sdc
export ECO_LEAF_SPREAD_PS = 15
export ECO_PORT_SPREAD_PS = 20
export ECO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export ECO_HOLD_MARGIN_PS = 15
export ECO_SETUP_MARGIN_PS = 125
