# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SRAM macros. Their views exist at the typical corner only (0.7 V, 25 C), so every corner
# times them from the typical tables with factors drawn from the kit's own flip-flop data:
# DFFHQNx1 in RVT, LVT and SLVT, clock to QN at SS/TT 1.34 to 1.59 and at FF/TT 0.67 to 0.79,
# largest setup constraint at SS/TT 1.42, largest hold constraint at SS/TT 1.75 (lower at FF).
# Delays take the outermost factor with the 5% on-chip variation on top; the setup and hold
# checks take the largest ratio at any corner. The same factors hold at every corner, so the
# fast corner's setup and the slow corner's hold are pessimistic. scripts/sram_derates.py
# prints the factors from the kit's libraries and fails if this file holds others.
# SRAM timing figures remain estimates, as they rest on the typical-only view.
set_timing_derate -early -cell_delay 0.63 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.67 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_check 1.42 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_check 1.75 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
