rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/spi_slave.sv
rtl/host_registers.sv
rtl/host.sv
tb/spi_master.sv
tb/unit/host_tb.sv
