# ============================================================================
# frame_reset.tcl      Delay cells at the root of the SPI frame reset
# ============================================================================

# spi_cs_n may rise at the spi_sck fall that clocks in the last bit of a
# word. The frame reset then clears the frame registers while the request
# registers load from them on that edge, a hold race through the clear arcs
# that the repair timer does not see. Delay cells behind the reset's root
# keep the clear after the load at the fast corner (make check-frame-reset).

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The root is the first cell ahead of the stage register's reset pin that is
# no buffer, inverter or delay cell: the test-mode mux of the frame reset
set stage_register ""
foreach inst [$block getInsts] {
    if {[string match "$::env(FRAME_RESET_UNIT).stage*" [$inst getName]]} {
        set stage_register $inst
        break
    }
}
if {$stage_register eq ""} {
    error "frame_reset: no stage register in $::env(FRAME_RESET_UNIT)"
}

set net [[$stage_register findITerm RESET_B] getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "frame_reset: [$net getName] has no driving cell"
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        break
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
        }
    }
}
puts "frame_reset: root [$net getName] driven by [$driver getName] ([[$driver getMaster] getName])"

# ----------------------------------------------------------------------------
# Delay
# ----------------------------------------------------------------------------

for {set count 0} {$count < $::env(FRAME_RESET_DELAY_CELLS)} {incr count} {
    insert_buffer -buffer_cell $::env(FRAME_RESET_DELAY_CELL) -net [$net getName] \
        -buffer_name frame_reset_delay_$count -net_name frame_reset_net_$count
}
foreach inst [$block getInsts] {
    if {[string match frame_reset_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
        puts "frame_reset: [$inst getName] ([[$inst getMaster] getName])"
    }
}
