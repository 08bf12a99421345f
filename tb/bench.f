+incdir+tb
+incdir+tests/cases
model/rayne_model_pkg.sv
tb/rayne_axi_master.sv
tb/rayne_axi_slave.sv
tb/rayne_ahb_master.sv
tb/rayne_tcu_model.sv
tb/rayne_scoreboard.sv
tb/rayne_tbu_tb.sv
