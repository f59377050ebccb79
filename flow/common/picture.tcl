# Run in openroad with PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS in the environment. The supply
# grid and the routing blockages are hidden, or they cover the cells.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width 800
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} -display_option {Blockages/Placement false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE_PNG)
