// Dump chain and stream output

module dump_out #(
  parameter  int LANES = 8,
  localparam int BEATS = 8 * LANES
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          capture,
  input  logic [7:0]                    capture_base,
  input  logic [LANES-1:0]              lane_ran,
  input  logic [LANES-1:0][7:0][23:0]   accumulator_i,
  input  logic [LANES-1:0][7:0][23:0]   accumulator_q,
  output logic                          dump_empty,

  output logic [63:0]                   dump_tdata,
  output logic                          dump_tvalid,
  input  logic                          dump_tready,
  output logic                          dump_tlast,
  output logic [10:0]                   dump_tuser
);

  localparam logic [7:0] BEAT_COUNT = 8'(BEATS);
  localparam logic [3:0] LAST_LANE  = 4'(LANES - 1);

  // Clocks
  logic             dump_clk;
  logic [LANES-1:0] segment_clk;
  logic             skid_clk;

  // Chain, position 0 at the output. Lane l holds positions
  // 8 (LANES - 1 - l) to 8 (LANES - 1 - l) + 7, tap 0 first.
  logic [BEATS-1:0][47:0] chain_data;
  logic [BEATS-1:0]       chain_valid;
  logic [7:0]             chain_remaining;
  logic                   chain_shift;

  // Beat naming
  logic [7:0] pass_base;
  logic [3:0] out_lane;
  logic [2:0] out_tap;
  logic [7:0] out_channel;

  // Skid buffer, entry 0 drives the port
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic [63:0] entry0_data;
  logic [10:0] entry0_user;
  logic        entry0_last;
  logic [47:0] entry1_data;
  logic [10:0] entry1_user;
  logic        entry1_last;
  logic [63:0] chain_extended;
  logic [63:0] entry1_extended;

  assign dump_empty  = (chain_remaining == 8'd0);
  assign chain_shift = ~dump_empty & (skid_count != 2'd2);

  clk_gate u_dump_gate (
    .clk         (clk),
    .enable      (reset | capture | ~dump_empty | (skid_count != 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (dump_clk)
  );

  // Shift every stage while the chain drains. Each segment takes its last
  // beat from tap 0 of the segment of the lane to its west.
  for (genvar l = 0; l < LANES; l++) begin : g_segment
    localparam int FIRST = 8 * (LANES - 1 - l);

    logic [7:0][47:0] segment_data;
    logic [7:0]       segment_valid;
    logic [47:0]      west_data;
    logic             west_valid;

    if (l == 0) begin : g_west_end
      assign west_data  = '0;
      assign west_valid = 1'b0;
    end else begin : g_west_lane
      assign west_data  = chain_data[FIRST + 8];
      assign west_valid = chain_valid[FIRST + 8];
    end

    clk_gate u_segment_gate (
      .clk         (dump_clk),
      .enable      (reset | capture | chain_shift),
      .test_enable (test_enable),
      .gated_clk   (segment_clk[l])
    );

    always_ff @(posedge segment_clk[l]) begin
      if (capture) begin
        for (int t = 0; t < 8; t++) begin
          segment_data[t] <= {accumulator_q[l][t], accumulator_i[l][t]};
        end
      end else begin
        segment_data <= {west_data, segment_data[7:1]};
      end
    end

    always_ff @(posedge segment_clk[l]) begin
      if (reset) begin
        segment_valid <= '0;
      end else if (capture) begin
        segment_valid <= {8{lane_ran[l]}};
      end else begin
        segment_valid <= {west_valid, segment_valid[7:1]};
      end
    end

    assign chain_data[FIRST +: 8]  = segment_data;
    assign chain_valid[FIRST +: 8] = segment_valid;
  end

  // Count the beats left and name the beat at the output
  always_ff @(posedge dump_clk) begin
    if (reset) begin
      chain_remaining <= '0;
      out_lane        <= '0;
      out_tap         <= '0;
    end else if (capture) begin
      chain_remaining <= BEAT_COUNT;
      out_lane        <= LAST_LANE;
      out_tap         <= '0;
    end else if (chain_shift) begin
      chain_remaining <= chain_remaining - 8'd1;
      out_tap         <= out_tap + 3'd1;
      if (out_tap == 3'd7) begin
        out_lane <= out_lane - 4'd1;
      end
    end
  end

  always_ff @(posedge dump_clk) begin
    if (capture) begin
      pass_base <= capture_base;
    end
  end

  assign out_channel = pass_base + {4'b0, out_lane};

  // Drop beats of lanes that ran disabled
  assign skid_push = chain_shift & chain_valid[0];
  assign skid_pop  = dump_tvalid & dump_tready;

  clk_gate u_skid_gate (
    .clk         (dump_clk),
    .enable      (reset | skid_push | (skid_count != 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (reset) begin
      skid_count  <= '0;
      dump_tvalid <= 1'b0;
    end else begin
      case ({skid_push, skid_pop})
        2'b10:   skid_count <= skid_count + 2'd1;
        2'b01:   skid_count <= skid_count - 2'd1;
        default: skid_count <= skid_count;
      endcase
      dump_tvalid <= (skid_count == 2'd2) | (skid_count == 2'd1 & ~skid_pop) | skid_push;
    end
  end

  // Sign-extend each part to 32 bits ahead of the port register, so that
  // every port bit has a flop of its own
  assign chain_extended  = {{8{chain_data[0][47]}}, chain_data[0][47:24], {8{chain_data[0][23]}}, chain_data[0][23:0]};
  assign entry1_extended = {{8{entry1_data[47]}}, entry1_data[47:24], {8{entry1_data[23]}}, entry1_data[23:0]};

  always_ff @(posedge skid_clk) begin
    if (skid_pop | ~dump_tvalid) begin
      if (skid_count == 2'd2) begin
        entry0_data <= entry1_extended;
        entry0_user <= entry1_user;
        entry0_last <= entry1_last;
      end else begin
        entry0_data <= chain_extended;
        entry0_user <= {out_channel, out_tap};
        entry0_last <= (out_tap == 3'd7);
      end
    end
    if (skid_push) begin
      entry1_data <= chain_data[0];
      entry1_user <= {out_channel, out_tap};
      entry1_last <= (out_tap == 3'd7);
    end
  end

  assign dump_tdata = entry0_data;
  assign dump_tuser = entry0_user;
  assign dump_tlast = entry0_last;

endmodule
