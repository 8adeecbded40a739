{
  "top": "chimes_chip",
  "files": [
    "build/eco1/src/rtl/alu.sv",
    "build/eco1/src/rtl/bist.sv",
    "build/eco1/src/rtl/chimes_core.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/cpu.sv",
    "build/eco1/src/rtl/host.sv",
    "build/eco1/src/rtl/host_registers.sv",
    "build/eco1/src/rtl/output_register.sv",
    "build/eco1/src/rtl/ports.sv",
    "build/eco1/src/rtl/register_file.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/resync.sv",
    "build/eco1/src/rtl/scan_port_mux.sv",
    "build/eco1/src/rtl/skew_buffer.sv",
    "build/eco1/src/rtl/spi_slave.sv",
    "build/eco1/src/rtl/sram_dmem.sv",
    "build/eco1/src/rtl/sram_imem.sv",
    "build/eco1/src/rtl/sram_skew.sv",
    "build/eco1/src/rtl/supply_supervisor.sv",
    "build/eco1/src/rtl/sync_bit.sv",
    "build/eco1/src/rtl/tap.sv",
    "build/eco1/src/rtl/voter.sv",
    "build/eco1/src/rtl/voter_window.sv",
    "build/eco1/src/rtl/chimes_chip.sv"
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
      "build/eco1/src/tb/rv32e_assembler.sv",
      "build/eco1/src/tb/chimes_model.sv",
      "build/eco1/src/tb/chimes_programs.sv",
      "build/eco1/src/tb/spi_master.sv",
      "build/eco1/src/tb/jtag_master.sv",
      "build/eco1/src/tb/chimes_tb.sv"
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
      "+test=inputs",
      "+test=bist",
      "+test=resets",
      "+test=tap_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/chimes_model.sv",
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
