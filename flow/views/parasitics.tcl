# ============================================================================
# parasitics.tcl      Nominal extraction of the routed chip
# ============================================================================

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# The flow's wire estimates leave a tenth of the kit's via resistance in the
# database, and the extraction takes every via's value from there. The
# technology LEF's ohms per cut go back in first.
set file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set cut_layers {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        continue
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && ![dict exists $cut_layers $layer] && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_layers $layer $ohms
    }
}
close $file

foreach tech_layer [[ord::get_db_tech] getLayers] {
    if {[$tech_layer getType] ne "CUT"} {
        continue
    }
    if {![dict exists $cut_layers [$tech_layer getName]]} {
        error "no resistance for [$tech_layer getName] in the technology LEF"
    }
    $tech_layer setResistance [dict get $cut_layers [$tech_layer getName]]
    puts "cut resistance: [$tech_layer getName] [$tech_layer getResistance] ohm"
}

# The rules that the flow and sign-off extract with
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_WORK)/nominal.spef
