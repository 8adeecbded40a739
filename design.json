{
  "top": "chimes_chip",
  "files": [
    "rtl/alu.sv",
    "rtl/bist.sv",
    "rtl/chimes_core.sv",
    "rtl/clock_gate.sv",
    "rtl/cpu.sv",
    "rtl/host.sv",
    "rtl/host_registers.sv",
    "rtl/output_register.sv",
    "rtl/ports.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/resync.sv",
    "rtl/scan_port_mux.sv",
    "rtl/skew_buffer.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_dmem.sv",
    "rtl/sram_imem.sv",
    "rtl/sram_skew.sv",
    "rtl/supply_supervisor.sv",
    "rtl/sync_bit.sv",
    "rtl/tap.sv",
    "rtl/voter.sv",
    "rtl/voter_window.sv",
    "rtl/chimes_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chimes_tb",
    "files": [
      "tb/rv32e_assembler.sv",
      "tb/chimes_model.sv",
      "tb/chimes_programs.sv",
      "tb/spi_master.sv",
      "tb/jtag_master.sv",
      "tb/chimes_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=outputs",
      "+test=latency,isa",
      "+test=reintegration",
      "+test=failsafe",
      "+test=safe_output",
      "+test=drift",
      "+test=copy",
      "+test=halted_source",
      "+test=inputs",
      "+test=bist",
      "+test=resets,tap_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/chimes_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "supply_supervisor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/design.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "release_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
