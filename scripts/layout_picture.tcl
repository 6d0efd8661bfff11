# A picture of a placed or routed database, 1000 pixels wide at most: cells, macros, the region and
# the keep-outs, and with PICTURE_ROUTING=1 the signal wires on Metal2 to Metal5.
read_db $::env(PICTURE_ODB)
set ::picture_resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]] / 1000.0}]

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Blockages/*" visible true
    # A routed database shows its signal layers too (PICTURE_ROUTING=1).
    if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
