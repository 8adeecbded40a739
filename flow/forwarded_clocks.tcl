# ============================================================================
# forwarded_clocks.tcl      Latency of in_clk and out_clk before the tree
# ============================================================================

# With an ideal master clock the timer gives the forwarded clocks no latency,
# and the port budgets that count from their pins then miss by the toggle
# register and the output pad. Until the tree is built, each forwarded clock
# takes its pad's arrival as source latency.
estimate_parasitics -placement
foreach clock {in_clk out_clk} {
    set pad_pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == output"]
    set_clock_latency -source -late  [get_property $pad_pin arrival_max_rise] [get_clocks $clock]
    set_clock_latency -source -early [get_property $pad_pin arrival_min_rise] [get_clocks $clock]
}
