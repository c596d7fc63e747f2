set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF_FILE)

# cells, macros, regions and pins; the grid would hide the cells, so a routed tile shows
# its signal and clock wires alone
proc save_picture {} {
    set wires [info exists ::env(PICTURE_WIRES)]
    gui::set_display_controls "Layers/*" visible $wires
    gui::set_display_controls "Nets/*" visible false
    if {$wires} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::fit
    save_image -width 1600 $::env(IMAGE_FILE)
}
gui::show save_picture false
