set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# tiles, cells and pins; the supply grid would hide the spine
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 2400 $::env(IMAGE)

# the west end of the spine at a readable scale
set spine_middle [expr {([lindex $area 1] + [lindex $area 3]) / 2}]
set west [list [lindex $area 0] [expr {$spine_middle - 15}] [expr {[lindex $area 0] + 120}] [expr {$spine_middle + 15}]]
save_image -area $west -width 2400 [file rootname $::env(IMAGE)]_west.png
exit
