// Dump beat at zero while not valid

`timescale 1ns/1ps

module dump_beat_monitor (
  input logic        clk,
  input logic        rst_core_n,
  input logic [63:0] dump_tdata,
  input logic [10:0] dump_tuser,
  input logic        dump_tlast,
  input logic        dump_tvalid
);

  localparam int SETTLE_EDGES = 4;
  localparam int PRINTED_MISSES = 10;

  // Rising edges since the pin last fell. The pin starts low, so the first
  // edge of the run counts as edge 1 of the first reset.
  int     edges_after_fall = 0;
  bit     pin_was_high = 1;
  bit     armed = 0;
  bit     judge_cycle = 0;
  longint edge_count = 0;

  // values in the middle of the cycle
  logic [63:0] tdata_seen;
  logic [10:0] tuser_seen;
  logic        tlast_seen;
  logic        tvalid_seen;

  longint checked = 0;
  longint valid_cycles = 0;
  longint skipped = 0;
  longint misses = 0;
  longint first_miss_edge = 0;
  int     resets = 0;

  // Sample at the falling edge, as the bench does. The outputs come from
  // flops, so they hold these values up to the next rising edge, and a
  // netlist's cell models cannot race the judgement there.
  always @(negedge clk) begin
    tdata_seen  = dump_tdata;
    tuser_seen  = dump_tuser;
    tlast_seen  = dump_tlast;
    tvalid_seen = dump_tvalid;
  end

  always @(posedge clk) begin
    edge_count++;

    // judge the cycle that ends at this edge
    if (judge_cycle) begin
      if (tvalid_seen === 1'b1)
        valid_cycles++;
      else begin
        checked++;
        if (tvalid_seen !== 1'b0 || tdata_seen !== 64'b0 || tuser_seen !== 11'b0 || tlast_seen !== 1'b0) begin
          misses++;
          if (misses == 1)
            first_miss_edge = edge_count;
          if (misses <= PRINTED_MISSES)
            marfa_tb_pkg::fail($sformatf(
                "dump beat: not zero while dump_tvalid is low, in the cycle that ends at edge %0d: tvalid %b tdata %h tuser %h tlast %b",
                edge_count, tvalid_seen, tdata_seen, tuser_seen, tlast_seen));
        end
      end
    end else
      skipped++;

    // count edges from each fall of the reset pin
    if (rst_core_n !== 1'b1 && pin_was_high) begin
      edges_after_fall = 1;
      resets++;
      $display("dump beat: rst_core_n low at edge %0d, dump_tvalid %b, checks resume after edge %0d", edge_count,
               tvalid_seen, edge_count + SETTLE_EDGES - 1);
    end else if (edges_after_fall > 0 && edges_after_fall < SETTLE_EDGES)
      edges_after_fall++;
    pin_was_high = rst_core_n === 1'b1;

    // The beat is undefined from the first to the fourth edge after a fall
    if (edges_after_fall == SETTLE_EDGES)
      armed = 1;
    judge_cycle = armed && (edges_after_fall == 0 || edges_after_fall == SETTLE_EDGES);
  end

  // Print the totals behind the bench's verdict. A run that checked no
  // cycle fails here, because the bench has already given its verdict. A
  // passing verdict is repeated, because a run must end on it.
  final begin
    $display("dump beat: %0d cycles checked with dump_tvalid low, %0d with it high, %0d skipped, %0d resets, %0d misses",
             checked, valid_cycles, skipped, resets, misses);
    if (misses > 0)
      $display("dump beat: first miss in the cycle that ends at edge %0d", first_miss_edge);
    if (checked == 0) begin
      $display("BENCH FAIL");
      $error("dump beat: no cycle checked");
    end else if (marfa_tb_pkg::errors == 0)
      $display("BENCH PASS");
  end

endmodule

bind marfa_corr_tb dump_beat_monitor u_dump_beat (
  .clk         (clk),
  .rst_core_n  (rst_core_n),
  .dump_tdata  (dump_tdata),
  .dump_tuser  (dump_tuser),
  .dump_tlast  (dump_tlast),
  .dump_tvalid (dump_tvalid)
);
