# ============================================================================
# pad_ring.tcl      Pads, corners, fillers and bond pads of the ring
# ============================================================================

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

make_fake_io_site -name IOLibSite  -width 1                 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Entries are top-level ports, whose pad is found through its pad pin, or
# supply pad instances. South and north run west to east, west and east run
# south to north.
proc bus {name first last} {
    set bits {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

set west_pads [concat \
    spi_miso spi_mosi spi_cs_n spi_sck \
    u_pad_iovss_w0 u_pad_iovdd_w0 \
    in_clk [bus in_port 0 7] \
    u_pad_vdd_w0 u_pad_vss_w0 \
    [bus in_port 8 15]]

# out_clk sits in the middle of the output group, whose pads start at the
# south end so that most face the skew strip rather than the notch
set east_pads [concat \
    u_pad_vss_e0 u_pad_vdd_e0 \
    [bus out_port 0 7] out_clk [bus out_port 8 15] out_valid \
    u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_iovdd_e1 u_pad_iovss_e1]

set south_pads [list \
    u_pad_iovdd_s0 u_pad_iovss_s0 u_pad_vdd_s0 u_pad_vss_s0 \
    scan_en trst_n tck tms tdi tdo clk rst_n fault_n \
    u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovdd_s1 u_pad_iovss_s1 \
    u_pad_iovdd_s2 u_pad_iovss_s2]

# Core supply pads stay west of the notch
set north_pads [list \
    u_pad_iovdd_n0 u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovss_n0 \
    u_pad_iovdd_n1 u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovss_n1 \
    u_pad_iovdd_n2 u_pad_iovss_n2 u_pad_iovdd_n3 u_pad_iovss_n3]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc pad_instance {entry} {
    set block [ord::get_db_block]
    if {[string match u_pad_* $entry]} {
        return [$block findInst $entry]
    }
    foreach iterm [[[$block findBTerm $entry] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "no pad drives port $entry"
}

# Pads go on whole microns, since the narrowest filler is 1 um wide. With a
# pitch, they are packed from the start of the row; without, they are spread
# over it.
proc place_side {row entries {pitch {}}} {
    set block [ord::get_db_block]
    foreach candidate [$block getRows] {
        if {[$candidate getName] eq $row} {
            set box [$candidate getBBox]
        }
    }
    set width [[[pad_instance [lindex $entries 0]] getMaster] getWidth]
    if {[$box getDX] > [$box getDY]} {
        set start [$box xMin]
        set span  [$box getDX]
    } else {
        set start [$box yMin]
        set span  [$box getDY]
    }
    set units [$block getDbUnitsPerMicron]
    if {$pitch eq ""} {
        set pitch [expr {double($span - $width) / ([llength $entries] - 1) / $units}]
    }
    set index 0
    foreach entry $entries {
        set location [expr {round($start / double($units) + $index * $pitch)}]
        place_pad -row $row -location $location [[pad_instance $entry] getName]
        incr index
    }
}

place_side IO_WEST  $west_pads
place_side IO_EAST  $east_pads 82
place_side IO_SOUTH $south_pads
place_side IO_NORTH $north_pads

place_corners $::env(IO_CORNER_CELL)

# Every gap gets a filler, also beside the supply pads, whose own edges
# break the spacing rules against a neighbouring pad
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

connect_by_abutment

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------

set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] {*}$pads

remove_io_rows
