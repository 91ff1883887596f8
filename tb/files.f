tb/dqp_ref_model.sv
tb/dqp_fabric_model.sv
tb/herbarium_dqp_tb.sv
