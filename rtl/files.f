rtl/clk_gate.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/sram_256x256.sv
rtl/corr_lane.sv
rtl/pass_seq.sv
rtl/code_fetch.sv
rtl/smp_buffer.sv
rtl/dump_out.sv
rtl/host_if.sv
rtl/spec_mul.sv
rtl/marfa_corr.sv
