// Four-state reset test

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 0;
  logic        rst_core_n = 0;
  logic        rst_axil_n = 0;
  logic        div2_phase = 0;
  logic [15:0] smp_tdata = '0;
  logic        smp_tvalid = 0;
  logic        smp_tready;
  logic        fft_valid = 0;
  logic        fft_sof = 0;
  logic [47:0] fft_data = '0;
  logic        prod_valid;
  logic        prod_sof;
  logic [63:0] prod_data;
  logic [63:0] dump_tdata;
  logic        dump_tvalid;
  logic        dump_tready = 1;
  logic        dump_tlast;
  logic [10:0] dump_tuser;
  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1;
  logic [15:0] axil_araddr = '0;
  logic        axil_arvalid = 0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  marfa_corr dut (.*);

  // Run the 941 ps core clock
  initial forever begin
    #0.470 clk = 1;
    #0.471 clk = 0;
  end

  // Toggle the bus phase after every rising edge
  always @(posedge clk)
    div2_phase <= ~div2_phase;

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int check_from = 6;
  int run_cycles = 500;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic sample(input string name, input logic [1:0] value);
    checked++;
    if (!$isunknown(value))
      return;
    unknown++;
    if (unknown <= REPORT_LIMIT)
      $error("reset_x: cycle %0d: %s is unknown", cycle, name);
  endtask

  // Sample the control outputs in the middle of each cycle
  always @(negedge clk) begin
    if (cycle >= check_from) begin
      sample("smp_tready", smp_tready);
      sample("prod_valid", prod_valid);
      sample("prod_sof", prod_sof);
      sample("dump_tvalid", dump_tvalid);
      sample("dump_tlast", dump_tlast);
      sample("axil_awready", axil_awready);
      sample("axil_wready", axil_wready);
      sample("axil_bvalid", axil_bvalid);
      sample("axil_arready", axil_arready);
      sample("axil_rvalid", axil_rvalid);
      if (axil_bvalid === 1)
        sample("axil_bresp", axil_bresp);
      if (axil_rvalid === 1)
        sample("axil_rresp", axil_rresp);
    end
  end

  initial begin
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("cycles=%d", run_cycles));
    $display("reset_x: both resets low for %0d cycles, outputs checked from cycle %0d",
             RESET_CYCLES, check_from);

    // Release both resets together in the middle of a cycle
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_core_n = 1;
    rst_axil_n = 1;
    $display("reset_x: resets released at cycle %0d", cycle);

    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    #0.1;
    $display("reset_x: %0d samples in %0d cycles from cycle %0d, %0d unknown",
             checked, cycle - check_from, check_from, unknown);
    $finish;
  end

endmodule
