# ============================================================================
# picture.tcl      Image of a stage's layout from its DEF
# ============================================================================

source flow/abstracts.tcl
read_def $::env(PICTURE_DEF)

# Supply straps and region shading would hide the cells
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
