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
  input  logic [LANES-1:0]              lane_clk,
  output logic [LANES-1:0]              segment_request,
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

  // Clocks. Each segment's gate hangs under the gate of its lane, so that
  // the segment shares the lane's clock branch with the accumulators it
  // captures from.
  logic             dump_clk;
  logic [LANES-1:0] segment_clk;
  logic             skid_clk;

  // Segments, one a lane, tap 0 first. The beat at the output is tap 0 of
  // the draining lane's segment. Lanes drain from the last to lane 0, and
  // only the draining segment shifts.
  logic [LANES-1:0][47:0] segment_head;
  logic [LANES-1:0]       lane_kept;
  logic [47:0]            beat_data;
  logic                   beat_valid;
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

  // A segment takes its lane's accumulators at the capture when the lane
  // ran, and shifts only while its own lane drains. Segments of lanes that
  // did not run are neither loaded nor shifted, since their beats are
  // dropped, and their lanes' gates stay shut.
  for (genvar l = 0; l < LANES; l++) begin : g_segment
    logic [7:0][47:0] segment_data;
    logic             segment_enable;

    assign segment_enable     = (capture & lane_ran[l]) | (chain_shift & lane_kept[l] & (out_lane == 4'(l)));
    assign segment_request[l] = segment_enable;

    clk_gate u_segment_gate (
      .clk         (lane_clk[l]),
      .enable      (segment_enable),
      .test_enable (test_enable),
      .gated_clk   (segment_clk[l])
    );

    always_ff @(posedge segment_clk[l]) begin
      if (capture) begin
        for (int t = 0; t < 8; t++) begin
          segment_data[t] <= {accumulator_q[l][t], accumulator_i[l][t]};
        end
      end else begin
        segment_data <= {48'd0, segment_data[7:1]};
      end
    end

    assign segment_head[l] = segment_data[0];
  end

  // Note which lanes ran in the pass that the chain holds
  always_ff @(posedge dump_clk) begin
    if (reset) begin
      lane_kept <= '0;
    end else if (capture) begin
      lane_kept <= lane_ran;
    end
  end

  // Take the beat from the draining lane
  always_comb begin
    beat_data  = '0;
    beat_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (out_lane == 4'(l)) begin
        beat_data  = segment_head[l];
        beat_valid = lane_kept[l];
      end
    end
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
  assign skid_push = chain_shift & beat_valid;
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
  assign chain_extended  = {{8{beat_data[47]}}, beat_data[47:24], {8{beat_data[23]}}, beat_data[23:0]};
  assign entry1_extended = {{8{entry1_data[47]}}, entry1_data[47:24], {8{entry1_data[23]}}, entry1_data[23:0]};

  // Load entry 0 whenever the port is free. With no beat to show, it takes
  // zero, so that the beat reads zero while dump_tvalid is low.
  always_ff @(posedge skid_clk) begin
    if (skid_pop | ~dump_tvalid) begin
      if (skid_count == 2'd2) begin
        entry0_data <= entry1_extended;
        entry0_user <= entry1_user;
        entry0_last <= entry1_last;
      end else if (skid_push) begin
        entry0_data <= chain_extended;
        entry0_user <= {out_channel, out_tap};
        entry0_last <= (out_tap == 3'd7);
      end else begin
        entry0_data <= '0;
        entry0_user <= '0;
        entry0_last <= 1'b0;
      end
    end
    if (skid_push) begin
      entry1_data <= beat_data;
      entry1_user <= {out_channel, out_tap};
      entry1_last <= (out_tap == 3'd7);
    end
  end

  assign dump_tdata = entry0_data;
  assign dump_tuser = entry0_user;
  assign dump_tlast = entry0_last;

endmodule
