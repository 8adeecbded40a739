# ============================================================================
# layer_rc.tcl      Wire and via values for estimates and extraction
# ============================================================================

# Resistance per square and width of each routing layer, and resistance per
# cut of each via layer, from the kit's technology LEF
set kit_tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_layers   [dict create]

set handle [open $kit_tech_lef]
set layer  ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+WIDTH\s+([0-9.]+)\s*;} $line -> value]} {
        dict set kit_layers $layer width $value
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
        dict set kit_layers $layer sheet $value
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set kit_layers $layer cut $value
    }
}
close $handle

set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set cut_layers     {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2}
foreach name [concat $routing_layers $cut_layers] {
    if {![dict exists $kit_layers $name]} {
        error "layer_rc: $name has no resistance in $kit_tech_lef"
    }
}

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

# Capacitance per micron is the platform's, which counts the coupling to
# neighbours that the kit's LEF figures leave out. Resistance is the kit's,
# in kilohms per micron and per cut: the platform's wire values are about
# five times the kit's sheet resistance over the layer's width, and its vias
# a tenth of the kit's. Sign-off reads the slow corner with 1.12 times the
# nominal capacitance and the fast one with 0.88 times. Stages that time
# the slow corner alone take its values.
source $platform_dir/setRC.tcl

set handle [open $platform_dir/setRC.tcl]
set platform_rc [read $handle]
close $handle

foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![regexp "set_layer_rc -layer $name -resistance \\S+ -capacitance (\\S+)" $platform_rc -> capacitance]} {
        error "layer_rc: no capacitance for $name in the platform's setRC.tcl"
    }
    set resistance [expr {[dict get $kit_layers $name sheet] / [dict get $kit_layers $name width] / 1000.0}]
    if {[info exists corners]} {
        foreach corner $corners {
            set scale [dict get {slow 1.12 fast 0.88} $corner]
            set_layer_rc -layer $name -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    } else {
        set_layer_rc -layer $name -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
    }
}
foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set_layer_rc -via $name -resistance [expr {[dict get $kit_layers $name cut] / 1000.0}]
}
foreach corner [expr {[info exists corners] ? $corners : {{}}}] {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set_wire_rc -signal {*}$corner_option -layers {Metal2 Metal3}
    set_wire_rc -clock  {*}$corner_option -layers {Metal4 Metal5}
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# set_layer_rc also rewrites the database's cut resistances, which the
# extraction takes for every via, so these go back to the kit's ohms before
# each extraction. Wire resistance comes from the rules file.
proc kit_cut_resistances {} {
    global cut_layers kit_layers
    foreach name $cut_layers {
        [[ord::get_db_tech] findLayer $name] setResistance [dict get $kit_layers $name cut]
    }
}

# Sign-off reads each corner's capacitance off the nominal extraction by the
# factors above. The router's extraction reads 1.7% over sign-off's nominal
# on the same layout (run R05), which the factors of the copies take out.
set extraction_scale [dict create slow 1.10 fast 0.865]

proc extract_for_timing {spef} {
    global platform_dir extraction_scale corners
    kit_cut_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        set scaled [file rootname $spef]_$corner.spef
        exec python3 flow/scale_spef.py $spef $scaled [dict get $extraction_scale $corner]
        read_spef -corner $corner $scaled
    }
}
