# ============================================================================
# macros.tcl      Memory strip, skew strip, supervisor and core regions
# ============================================================================

set block [ord::get_db_block]

# Macros are found by the unit and memory in their name. The flat netlist
# names them u_core.u_cpu0.u_imem.u_macro and so on.
proc find_macro {unit memory} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [regexp "^u_core\\.$unit\\.$memory\\.(.*\\.)?u_macro\$" $name]} {
            return $inst
        }
    }
    error "no macro for $unit.$memory"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set units  [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Memory strip
# ----------------------------------------------------------------------------

# Three rows in the north arm, instruction SRAM west and data SRAM east. The
# upper two rows face each other across the channel, the lowest faces south.
# The lowest row stands MACRO_SPACING below the middle one, since the two
# rows' NWells and Metal2 reach their shared edge and the kit gives its
# SRAMs no abutment rule.
lassign [macro_size [find_macro [lindex $::env(MEMORY_ROWS) 0] u_imem]] imem_width memory_height

set row_y(2)   [expr {$core_y1 - $memory_height}]
set row_y(1)   [expr {$row_y(2) - $::env(MEMORY_CHANNEL) - $memory_height}]
set row_y(0)   [expr {$row_y(1) - $::env(MACRO_SPACING) - $memory_height}]
set row_side   {R0 MX R0}
set dmem_x     [expr {$core_x0 + $imem_width + $::env(MEMORY_GAP)}]

foreach unit $::env(MEMORY_ROWS) row {0 1 2} orientation $row_side {
    place [find_macro $unit u_imem] $core_x0 $row_y($row) $orientation
    place [find_macro $unit u_dmem] $dmem_x  $row_y($row) $orientation
}

lassign [macro_size [find_macro [lindex $::env(MEMORY_ROWS) 0] u_dmem]] dmem_width
set strip_east [expr {$dmem_x + $dmem_width}]

# ----------------------------------------------------------------------------
# Skew strip
# ----------------------------------------------------------------------------

# Three pairs in the east arm, against the elbow so that the output
# registers keep a column at the core's east edge. Each pair faces the
# channel that holds its core's window registers.
lassign [macro_size [find_macro [lindex $::env(SKEW_PAIRS) 0] u_data]] skew_width skew_height

set pair_height [expr {2 * $skew_height + $::env(SKEW_CHANNEL)}]
set pair_space  [expr {($notch_y0 - $core_y0 - 3 * $pair_height) / 4.0}]

set pair_index 0
foreach unit $::env(SKEW_PAIRS) {
    set pair_y [expr {$core_y0 + $pair_space + $pair_index * ($pair_height + $pair_space)}]
    place [find_macro $unit u_data] $notch_x0 $pair_y MX
    place [find_macro $unit u_addr] $notch_x0 [expr {$pair_y + $skew_height + $::env(SKEW_CHANNEL)}] R0
    incr pair_index
}

# ----------------------------------------------------------------------------
# Supervisor
# ----------------------------------------------------------------------------

# Its pins are on its south-west corner, facing the inner corner of the L
lassign $::env(SUPERVISOR_OFFSET) offset_x offset_y
place [$block findInst u_supervisor] [expr {$notch_x0 + $offset_x}] [expr {$notch_y0 + $offset_y}] R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The gap between the SRAMs and the strip's east end carry the upper rows'
# nets to the elbow on Metal2 and Metal4, so no cell may stand there
proc keep_out {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
}

set cut_y0 $row_y(0)
set cut_y1 [expr {$row_y(1) + $memory_height}]
keep_out [expr {$core_x0 + $imem_width}] $cut_y0 $dmem_x   $cut_y1
keep_out $strip_east                     $cut_y0 $notch_x0 $cut_y1

# ----------------------------------------------------------------------------
# Core regions
# ----------------------------------------------------------------------------

# The three cores stand side by side in the elbow, within margins that keep
# the host on the west, the voter on the east, TAP and BIST on the south and
# the resync unit under the memory strip. The SRAM wrappers stay out of
# the regions and follow their macros into the channel.
lassign $::env(CORE_REGION_MARGINS) margin_west margin_east margin_south margin_north
set column_x0    [expr {$core_x0 + $margin_west}]
set column_width [expr {($notch_x0 - $margin_east - $column_x0) / 3.0}]
set column_y0    [expr {$core_y0 + $margin_south}]
set column_y1    [expr {$notch_y0 - $margin_north}]

# A region holds the cells whose names fit one of the patterns but not the
# exceptions, and the placer keeps other cells out of it. The placer takes
# the bounding box of a region's boxes, so each region is one box.
proc make_region {name box patterns {exceptions {}}} {
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set group   [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set excepted 1
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                set excepted 0
            }
        }
        foreach exception $exceptions {
            if {[string match $exception $inst_name]} {
                set excepted 1
            }
        }
        if {!$excepted} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "region $name: no cell fits $patterns"
    }
}

set column 0
foreach unit {u_cpu0 u_cpu1 u_cpu2} {
    set x0 [expr {$column_x0 + $column * $column_width}]
    make_region $unit [list $x0 $column_y0 [expr {$x0 + $column_width}] $column_y1] \
        "u_core.$unit.*" [list "u_core.$unit.u_imem.*" "u_core.$unit.u_dmem.*"]
    incr column
}

# The output register, out_valid and the out_clk toggle stand in the column
# between the skew strip and the core's east edge, beside their pads
set column_east [expr {$notch_x0 + $skew_width + $halo_x}]
make_region output_register [list $column_east $core_y0 $core_x1 $notch_y0] $::env(OUTPUT_REGISTER_CELLS)

# The registers that capture an SRAM's outputs stand in a strip along the
# edge that holds its pins, so that the wire on each output stays within the
# macro's load limit. The wrapper's gates that read them join the strip:
# the instruction SRAM's word select then sends one word of 32 bits across
# the lower row, not both halves of the 64-bit register.
proc add_readers {group pattern} {
    set readers {}
    foreach register [$group getInsts] {
        foreach iterm [$register getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
                    [string match $pattern [string map {\\ {}} [$inst getName]]]} {
                    dict set readers $inst 1
                }
            }
        }
    }
    foreach inst [dict keys $readers] {
        $group addInst $inst
    }
}

foreach unit $::env(MEMORY_ROWS) {
    foreach memory {u_imem u_dmem} {
        set macro [find_macro $unit $memory]
        set box   [$macro getBBox]
        set units [$block getDbUnitsPerMicron]
        set x0    [expr {[$box xMin] / double($units)}]
        set x1    [expr {[$box xMax] / double($units)}]
        if {[$macro getOrient] eq "MX"} {
            set y0 [expr {[$box yMax] / double($units) + $halo_y}]
            set y1 [expr {$y0 + $::env(CAPTURE_REGION_DEPTH)}]
        } else {
            set y1 [expr {[$box yMin] / double($units) - $halo_y}]
            set y0 [expr {$y1 - $::env(CAPTURE_REGION_DEPTH)}]
        }
        set patterns [lmap register $::env(CAPTURE_REGISTERS) {set register "u_core.$unit.$memory.$register"}]
        make_region "capture_${unit}_$memory" [list $x0 $y0 $x1 $y1] $patterns
        add_readers [$block findGroup "capture_${unit}_$memory"] "u_core.$unit.$memory.*"
    }
}
