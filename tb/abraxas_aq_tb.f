model/aq_model_pkg.sv
+incdir+tb
tb/aq_bench_pkg.sv
tb/aq_stream_driver.sv
tb/aq_ahb_master.sv
tb/aq_result_checker.sv
tb/aq_ahb_checker.sv
tb/abraxas_aq_tb.sv
