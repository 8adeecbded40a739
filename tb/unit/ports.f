rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/output_register.sv
rtl/ports.sv
tb/unit/ports_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
