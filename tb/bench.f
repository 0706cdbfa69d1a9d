model/xbs_slice_model.sv
tb/xbs_tb_pkg.sv
tb/xbs_slice_tb.sv
