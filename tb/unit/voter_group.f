+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/sram_skew.sv
rtl/skew_buffer.sv
rtl/voter_window.sv
rtl/voter.sv
rtl/resync.sv
tb/unit/core_model.sv
tb/unit/voter_group_tb.sv
tb/unit/voter_group_depth2_tb.sv
