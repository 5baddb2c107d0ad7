// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic        clk = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [MAX_CYCLES];

  // Hold every functional input idle and both resets inactive
  marfa_corr dut (
    .clk          (clk),
    .rst_core_n   (1'b1),
    .rst_axil_n   (1'b1),
    .div2_phase   (1'b0),
    .smp_tdata    (16'h0),
    .smp_tvalid   (1'b0),
    .smp_tready   (),
    .fft_valid    (1'b0),
    .fft_sof      (1'b0),
    .fft_data     (48'h0),
    .prod_valid   (),
    .prod_sof     (),
    .prod_data    (),
    .dump_tdata   (),
    .dump_tvalid  (),
    .dump_tready  (1'b1),
    .dump_tlast   (),
    .dump_tuser   (),
    .axil_awaddr  (16'h0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b1),
    .axil_araddr  (16'h0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run the 100 MHz shift clock
  initial forever begin
    #5 clk = 1;
    #5 clk = 0;
  end

  string pattern_file;
  int cycles;

  // Print scan_out before each new input, one line a cycle
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift: needs +pattern=FILE and +cycles=N");
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_shift: at most %0d cycles", MAX_CYCLES);
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    $display("scan_shift: shifting %0d cycles with scan_en high", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("scan_out %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
