model/aec_model_pkg.sv
tb/aec_tb.sv
