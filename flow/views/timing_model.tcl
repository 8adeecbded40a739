# ============================================================================
# timing_model.tcl      Liberty model of the routed chip at one corner
# ============================================================================

source flow/views/corner.tcl
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(VIEWS_SPEF)

# The model carries no on-chip variation. Left in, the derates reach its
# setup and hold constraints but not its output arcs, and the top applies
# its own to the model as to any cell.
unset_timing_derate
write_timing_model -corner $corner -library_name chimes_chip_$corner $::env(VIEWS_LIB)

# ----------------------------------------------------------------------------
# Check values
# ----------------------------------------------------------------------------

source flow/views/path_checks.tcl
measure_paths $::env(VIEWS_WORK)/paths_chip_$corner.txt

# A top that holds only the model, for the check session
set widths {}
set directions {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
}
set file [open $::env(VIEWS_WORK)/model_top.v w]
puts $file "module model_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "    [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
puts $file "    chimes_chip u_chip ([join $connections {, }]);"
puts $file "endmodule"
close $file
