# ============================================================================
# chimes.tcl      Clocks, modes and port budgets shared by all modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set test_modes   {shift capture}
set in_test      [expr {$chimes_mode in $test_modes}]
set core_period  [expr {$in_test ? 40.0 : 8.5106}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name spi_sck -period 40.0         [get_ports spi_sck]
create_clock -name tck     -period 50.0         [get_ports tck]

# Forwarded clocks: toggle registers in the core drive their pads
create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -divide_by 2 [get_ports out_clk]
create_generated_clock -name in_clk  -source [get_ports clk] -master_clock clk -divide_by 4 [get_ports in_clk]

# Setup uncertainty is 3% of each clock's own period
set_clock_uncertainty -setup [expr {0.03 * $core_period}]     [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * 2 * $core_period}] [get_clocks out_clk]
set_clock_uncertainty -setup [expr {0.03 * 4 * $core_period}] [get_clocks in_clk]
set_clock_uncertainty -setup 1.2                              [get_clocks spi_sck]
set_clock_uncertainty -setup 1.5                              [get_clocks tck]
set_clock_uncertainty -hold  0.05                             [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# test_mode is a TAP register, set by SCAN_MODE: 1 only in shift and capture
set_case_analysis $in_test [get_pins u_core.u_tap.test_mode*/Q]

# scan_en selects the scan data input: 1 in shift and 0 outside test mode.
# Capture leaves it free, so that its change between shift and capture is
# timed against the tester budget under Scan ports.
if {$chimes_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$in_test} {
    set_case_analysis 0 [get_ports scan_en]
}

# The chains shift only with the chip out of reset, and a TAP reset would
# clear test_mode, so rst_n and trst_n stay high in shift
if {$chimes_mode eq "shift"} {
    set_case_analysis 1 [get_ports {rst_n trst_n}]
}

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# Board budgets count from the clock edge at its pin, since every port
# has a pad

# ----------------------------------------------------------------------------
# Input and output ports
# ----------------------------------------------------------------------------

if {!$in_test} {
    # The forwarded clocks reach their pins within a core period of the edge
    # that toggles them
    set_output_delay -clock clk     -max 0.0  [get_ports {in_clk out_clk}]
    set_output_delay -clock clk     -min 0.0  [get_ports {in_clk out_clk}]

    set_input_delay  -clock in_clk  -max 15.0 [get_ports in_port*]
    set_input_delay  -clock in_clk  -min 0.0  [get_ports in_port*]
    set_output_delay -clock out_clk -max 7.0  [get_ports {out_port* out_valid}]
    set_output_delay -clock out_clk -min 0.0  [get_ports {out_port* out_valid}]

    # in_port is sampled on the core edge where in_clk next rises, four core
    # cycles after its launch (assertions sample_load_on_in_clk_rise and
    # sample_stable_between_rises in ports.sv). The scan data inputs of the
    # clk flops at the chain heads fall under it too. scan_en is low in
    # these modes, so they are never selected.
    set_multicycle_path -setup 4 -end -from [get_ports in_port*] -to [get_clocks clk]
    set_multicycle_path -hold  3 -end -from [get_ports in_port*] -to [get_clocks clk]

    # The output register loads only on the core edge where out_clk falls,
    # never on the one where it rises, so hold is checked against the out_clk
    # edge before the launch (assertions load_on_out_clk_fall and
    # outputs_change_on_out_clk_fall in output_register.sv)
    set output_register [get_cells {u_core.u_ports.u_output_register.out_port* u_core.u_ports.u_output_register.out_valid*}]
    set_multicycle_path -hold 1 -end -from $output_register -to [get_ports {out_port* out_valid}]
}

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------

# The master launches on SCK falling and samples MISO on SCK rising
set spi_input_delay 18.0
set spi_clock [list -clock spi_sck]
set_input_delay  {*}$spi_clock -clock_fall -max $spi_input_delay [get_ports {spi_cs_n spi_mosi}]
set_input_delay  {*}$spi_clock -clock_fall -min 0.0  [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_clock -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0  [get_ports spi_miso]

# The frame reset releases the rising-edge MISO flop late against the first
# rising edge of a frame. That flop's input is 0 at the first edge
# (assertion first_edge_quiet in spi_slave.sv), so the release may be taken
# one edge later.
set miso_reset [get_pins u_core.u_host.u_spi_slave.spi_miso*/RESET_B]
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to $miso_reset
set_multicycle_path -hold  1 -from [get_ports spi_cs_n] -to $miso_reset

# ----------------------------------------------------------------------------
# JTAG
# ----------------------------------------------------------------------------

# The host launches TDI and TMS on TCK falling. TDO leaves on TCK falling,
# and the host or the next device in the chain samples it on the rising
# edge half a period later, as IEEE 1149.1 has it.
set jtag_clock [list -clock tck]
set_input_delay  {*}$jtag_clock -clock_fall -max 20.0 [get_ports {tdi tms}]
set_input_delay  {*}$jtag_clock -clock_fall -min 0.0  [get_ports {tdi tms}]
set_output_delay {*}$jtag_clock -max 20.0 [get_ports tdo]
set_output_delay {*}$jtag_clock -min 0.0  [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan data shares the port pins and runs at 25 MHz on clk
if {$in_test} {
    set tester_clock [list -clock clk]
    set_input_delay  {*}$tester_clock -max 10.0 [get_ports in_port*]
    set_input_delay  {*}$tester_clock -min 0.0  [get_ports in_port*]
    set_output_delay {*}$tester_clock -max 10.0 [get_ports {out_port* out_valid in_clk out_clk}]
    set_output_delay {*}$tester_clock -min 0.0  [get_ports {out_port* out_valid in_clk out_clk}]
}

# The tester changes scan_en between shift and capture within the same budget
if {$chimes_mode eq "capture"} {
    set_input_delay  {*}$tester_clock -max 10.0 [get_ports scan_en]
    set_input_delay  {*}$tester_clock -min 0.0  [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous signals
# ----------------------------------------------------------------------------

# rst_n enters the reset synchronizer, and trst_n resets the TAP directly,
# released with TMS high. In capture, rst_n reaches every flop's reset for
# the tester and must change only while clk is stopped. Bounded, no hold
# check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# fault_n is a level for the board, read at no clock edge: bounded, no hold check
set_max_delay -ignore_clock_latency $core_period -to [get_ports fault_n]
set_false_path -hold -to [get_ports fault_n]

# The supervisor's reset output joins rst_n ahead of the reset synchronizer
# and resets the TAP and the BIST start toggle directly. Its pins have no
# timing arcs, so only a bound applies and there is no hold check to remove.
set_max_delay -ignore_clock_latency $core_period -from [get_pins u_supervisor/por_n]

# The trim setting is static while the supervisor is in use: bounded only
set_max_delay -ignore_clock_latency $core_period -to [get_pins u_supervisor/trim*]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# SCK and TCK are asynchronous to clk: every crossing is synchronized, so only
# its delay is bounded, to one core period, and it has no hold check
if {!$in_test} {
    # SPI to core. The scan path from the lockup latch into the clk flops
    # also crosses here, unselected while scan_en is low.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks spi_sck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

    # Core to SPI
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks spi_sck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

    # in_port to SPI. The chain that starts with the spi_sck segment takes
    # in_port at the scan input of a falling-edge spi_sck flop, which
    # scan_en leaves unselected in these modes. The path is bounded to the
    # period of in_clk, the four core cycles in which the sample registers
    # take in_port, with no hold check. The timer counts the bound from the
    # in_clk edge at its pin, so the forwarded clock's latency lies inside it.
    # The path exists only once the chains are stitched, which the lockup
    # latches mark, and a bound over no path is refused.
    if {[llength [get_cells -quiet scan_lockup_*]]} {
        set_max_delay -ignore_clock_latency [expr {4 * $core_period}] -from [get_clocks in_clk] -to [get_clocks spi_sck]
        set_false_path -hold -from [get_clocks in_clk] -to [get_clocks spi_sck]
    }
}

# spi_cs_n also enters a core synchronizer straight from its pin, in every
# mode. Its board delay counts in the bound, which gives the wire a core
# period, and it has no hold check.
set_max_delay -ignore_clock_latency [expr {$spi_input_delay + $core_period}] -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# TAP to core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Core to TAP
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
