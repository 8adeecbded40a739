# ============================================================================
# flow_timing.tcl      Flow's own timing settings on top of the SDC
# ============================================================================

# scan_en stays free in the flow, so that it is buffered as a tree and the
# shift paths get hold repair as well. The chain input into the spi_sck
# segment then shows as a path from in_clk, which exists in no mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports in_port*] -to [get_clocks spi_sck]

# The tester may change scan_en right at the clk edge, so its paths get hold
# repair from 0 ns. Setup is left to the capture mode of the ECO stage.
set_input_delay -clock clk -min 0.0 [get_ports scan_en]

source flow/tdo_budget.tcl

# Hold into the SRAMs is repaired with a wider margin than elsewhere
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *.u_macro/*CLK]
