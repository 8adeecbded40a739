# ============================================================================
# model_check.tcl      Timing model against the routed chip's own timing
# ============================================================================

set corner $::env(VIEW_CORNER)
set work   $::env(VIEWS_WORK)
define_corners $corner
read_liberty -corner $corner $::env(VIEWS_LIB)
read_verilog $work/model_top.v
link_design model_top

# The func mode's clocks and the constraints of the compared paths
create_clock -name clk     -period 8.5106 [get_ports clk]
create_clock -name spi_sck -period 40.0   [get_ports spi_sck]
create_clock -name tck     -period 50.0   [get_ports tck]
set_clock_uncertainty -setup 1.2  [get_clocks spi_sck]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_propagated_clock [all_clocks]

set_load 10.0 [all_outputs]
set_input_transition 0.5 [all_inputs]
set_output_delay -clock clk     0.0                    [get_ports {out_port[0]}]
set_output_delay -clock spi_sck -max 20.0              [get_ports spi_miso]
set_input_delay  -clock spi_sck -clock_fall -max 18.0  [get_ports spi_mosi]

source flow/views/path_checks.tcl
measure_paths $work/paths_model_$corner.txt

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc read_values {file_name} {
    set file [open $file_name]
    set values [dict create {*}[read $file]]
    close $file
    return $values
}

set chip  [read_values $work/paths_chip_$corner.txt]
set model [read_values $work/paths_model_$corner.txt]
set limit $::env(VIEWS_MODEL_TOLERANCE)
set failed 0
set file [open $::env(VIEWS_CHECK) w]
puts $file [format "%-6s %-14s %10s %10s %10s  %s" corner path chip model difference result]
dict for {name value} $chip {
    set difference [expr {[dict get $model $name] - $value}]
    set result [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr failed
    }
    puts $file [format "%-6s %-14s %10.4f %10.4f %10.4f  %s" $corner $name $value [dict get $model $name] $difference $result]
}
close $file

if {$failed} {
    error "timing model $corner: $failed of [dict size $chip] paths differ from the chip by more than $limit ns"
}
