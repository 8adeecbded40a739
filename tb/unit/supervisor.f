tb/models/supply_supervisor_model.sv
tb/unit/supervisor_tb.sv
