tb/marfa_tb_pkg.sv
tb/axil_master.sv
tb/sample_source.sv
tb/dump_sink.sv
tb/fft_source.sv
tb/product_checker.sv
tb/marfa_corr_tb.sv
