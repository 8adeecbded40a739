# ============================================================================
# forwarded_pads.tcl      Toggle registers straight onto their clock pads
# ============================================================================

# A forwarded clock has one core period from the clk edge to its pin, and
# the tree, the toggle register and the pad into the board's 10 pF take
# nearly all of it, so a repair buffer between register and pad misses it.
# The register's other loads move behind a buffer of their own, and the
# net from register to pad is kept from repair.
foreach clock {in_clk out_clk} {
    set pad_input [get_pins u_pad_$clock/c2p]
    set net       [get_nets -of_objects $pad_input]
    set driver    [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match sg13g2_*df* [get_property [get_cells -of_objects $driver] ref_name]]} {
        error "forwarded_pads: $clock pad is not driven by its toggle register"
    }

    set others {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $pin] ne [get_full_name $pad_input]} {
            lappend others $pin
        }
    }
    insert_buffer -buffer_cell $::env(FORWARDED_LOAD_BUFFER) -load_pins $others \
        -buffer_name forwarded_${clock}_loads -net_name forwarded_${clock}_loads_net
    set_dont_touch [get_full_name $net]
    puts "forwarded_pads: [get_full_name $driver] drives u_pad_$clock alone, [llength $others] loads behind a buffer"
}
