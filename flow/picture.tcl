# ============================================================================
# picture.tcl      Image of a stage's layout from its DEF
# ============================================================================

source flow/abstracts.tcl
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells. Regions are shaded only on request,
# and a close view names every instance that is large enough to carry it.
set options [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}]

if {[info exists ::env(PICTURE_WIDTH)]} {
    lappend options -width $::env(PICTURE_WIDTH)
} else {
    set resolution 2.0
    if {[info exists ::env(PICTURE_RESOLUTION)]} {
        set resolution $::env(PICTURE_RESOLUTION)
    }
    lappend options -resolution $resolution
}

if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}

set regions [expr {[info exists ::env(PICTURE_REGIONS)] && $::env(PICTURE_REGIONS)}]
lappend options -display_option [list Misc/Regions [expr {$regions ? "true" : "false"}]]

# A plan view leaves the signal wires out, so that regions and macros read
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
    foreach kind {Signal Clock Reset Scan Analog} {
        lappend options -display_option [list Nets/$kind false]
    }
}

set names [expr {[info exists ::env(PICTURE_NAMES)] && $::env(PICTURE_NAMES)}]
lappend options -display_option [list Misc/Instances/Names [expr {$names ? "true" : "false"}]]

save_image {*}$options $::env(PICTURE_PNG)
