# ============================================================================
# abstract.tcl      LEF abstract and netlists of the routed chip
# ============================================================================

read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $views/lef/chimes_chip.lef

# Every pin shape of the chip, one on each bond pad, is in the abstract
set pin_shapes 0
foreach bterm [[ord::get_db_block] getBTerms] {
    incr pin_shapes [llength [$bterm getBPins]]
}
set file [open $views/lef/chimes_chip.lef]
set lef_ports [regexp -all -line {^\s*PORT\s*$} [read $file]]
close $file
puts "abstract: $lef_ports pin shapes, $pin_shapes in the database"
if {$lef_ports != $pin_shapes || $pin_shapes == 0} {
    error "the abstract's pin shapes differ from the database's"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog $views/netlist/chimes_chip_physical.v

# Physical-only cells: core fill, decap, tap and antenna cells, I/O fillers,
# corners and bond pads
set physical_patterns {sg13g2_fill_* sg13g2_decap_* sg13g2_tap* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_*}
set physical_masters {}
set physical_count 0
set instance_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    incr instance_count
    foreach pattern $physical_patterns {
        if {[string match $pattern $master]} {
            dict incr physical_masters $master
            incr physical_count
            break
        }
    }
}
write_verilog -remove_cells [dict keys $physical_masters] $views/netlist/chimes_chip.v

# Both netlists hold every instance of the database, less the physical-only
# ones in the logic netlist
proc instances_in {file_name} {
    set count 0
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(} $line] && ![regexp {^\s*(module|input|output|inout|wire|assign)\M} $line]} {
            incr count
        }
    }
    close $file
    return $count
}
set physical_file [instances_in $views/netlist/chimes_chip_physical.v]
set logic_file    [instances_in $views/netlist/chimes_chip.v]
puts [format "netlists: %d instances, %d physical-only; files hold %d and %d" $instance_count $physical_count $physical_file $logic_file]
if {$physical_file != $instance_count || $logic_file != $instance_count - $physical_count} {
    error "a netlist misses instances of the database"
}
