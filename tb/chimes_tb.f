--timescale 1ns/1ps
+define+FUNCTIONAL
-Wno-ASSIGNIN
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/alu.sv
rtl/register_file.sv
rtl/sram_imem.sv
rtl/sram_dmem.sv
rtl/sram_skew.sv
rtl/cpu.sv
rtl/skew_buffer.sv
rtl/voter_window.sv
rtl/voter.sv
rtl/resync.sv
rtl/output_register.sv
rtl/ports.sv
rtl/spi_slave.sv
rtl/host_registers.sv
rtl/host.sv
rtl/tap.sv
rtl/bist.sv
rtl/scan_port_mux.sv
rtl/chimes_core.sv
rtl/chimes_chip.sv
tb/models/supply_supervisor_model.sv
tb/rv32e_assembler.sv
tb/chimes_model.sv
tb/chimes_programs.sv
tb/spi_master.sv
tb/jtag_master.sv
tb/chimes_tb.sv
