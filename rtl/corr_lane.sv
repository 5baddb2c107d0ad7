// Correlator lane

module corr_lane (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,

  input  logic [3:0]          sample_data,
  input  logic                sample_valid,

  input  logic                active,
  input  logic                swap,
  input  logic                capture,
  input  logic                load_state,
  input  logic                load_rate,
  input  logic [80:0]         context_bus,
  input  logic                writeback_select,
  output logic [80:0]         writeback_state,

  input  logic                window_load,
  input  logic [143:0]        window_data,

  input  logic [17:0]         lane_config,

  output logic [7:0][23:0]    accumulator_i,
  output logic [7:0][23:0]    accumulator_q,

  // The lane's gated clock, which also clocks the lane's dump segment, and
  // the segment's request to pass its edges
  input  logic                segment_request,
  output logic                lane_gated_clk
);

  // Replica choices, magnitude times the wiped sample
  localparam logic [1:0] CHOOSE_25 = 2'd0;
  localparam logic [1:0] CHOOSE_13 = 2'd1;
  localparam logic [1:0] CHOOSE_19 = 2'd2;
  localparam logic [1:0] CHOOSE_6  = 2'd3;

  // Tap modes
  localparam logic [1:0] MODE_BOC11 = 2'd1;
  localparam logic [1:0] MODE_BOC61 = 2'd2;

  localparam logic [11:0] LAST_CHIP = 12'd4091;

  // Clocks
  logic context_clk;
  logic shadow_state_clk;
  logic shadow_rate_clk;
  logic live_clk;
  logic swap_clk;
  logic lane_clk;
  logic pipe_clk;
  logic window_clk;
  logic accumulate_clk;

  // Live state
  logic [31:0] theta;
  logic [31:0] fraction;
  logic [11:0] chip_index;
  logic [4:0]  code_select;
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [15:0] tap_modes;
  logic [1:0]  spacing;

  // Shadow context
  logic [80:0] shadow_state;
  logic [63:0] shadow_rate;

  // Pipeline
  logic              stage0_valid;
  logic [3:0]        stage0_sample;
  logic              stage1_valid;
  logic [3:0]        stage1_sample;
  logic [3:0]        stage1_phase;
  logic [4:0]        stage1_fraction;
  logic [1:0]        stage1_third;
  logic              stage1_carry;
  logic              stage2_valid;
  logic [6:0]        stage2_wiped_i;
  logic [6:0]        stage2_wiped_q;
  logic [4:0]        stage2_fraction;
  logic [1:0]        stage2_third;
  logic [2:0]        stage2_chips;
  logic              stage3_valid;
  logic [10:0]       stage3_multiple_i [4];
  logic [10:0]       stage3_multiple_q [4];
  logic [7:0][1:0]   stage3_choice;
  logic [7:0]        stage3_negate;
  logic              stage4_valid;
  logic [7:0][10:0]  stage4_term_i;
  logic [7:0][10:0]  stage4_term_q;

  logic [143:0] window;

  logic [32:0] fraction_sum;
  logic [1:0]  fraction_third;
  logic        chip_step;

  // Gate the swap and context loads apart from the idle-lane gate
  clk_gate u_context_gate (
    .clk         (clk),
    .enable      (reset | load_state | load_rate | swap | stage0_valid | chip_step),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  clk_gate u_shadow_state_gate (
    .clk         (context_clk),
    .enable      (reset | load_state | swap),
    .test_enable (test_enable),
    .gated_clk   (shadow_state_clk)
  );

  clk_gate u_shadow_rate_gate (
    .clk         (context_clk),
    .enable      (reset | load_rate),
    .test_enable (test_enable),
    .gated_clk   (shadow_rate_clk)
  );

  clk_gate u_live_gate (
    .clk         (context_clk),
    .enable      (reset | swap | stage0_valid | chip_step),
    .test_enable (test_enable),
    .gated_clk   (live_clk)
  );

  clk_gate u_swap_gate (
    .clk         (context_clk),
    .enable      (reset | swap),
    .test_enable (test_enable),
    .gated_clk   (swap_clk)
  );

  // Stop the datapath while the lane is idle. The gate also passes the
  // edges of the lane's dump segment, which hangs under it.
  clk_gate u_lane_gate (
    .clk         (clk),
    .enable      (reset | active | window_load | segment_request),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  assign lane_gated_clk = lane_clk;

  clk_gate u_pipe_gate (
    .clk         (lane_clk),
    .enable      (reset | sample_valid | stage0_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  clk_gate u_window_gate (
    .clk         (lane_clk),
    .enable      (reset | window_load | chip_step),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  clk_gate u_accumulate_gate (
    .clk         (lane_clk),
    .enable      (reset | stage4_valid | capture),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  // Load and swap the shadow context
  always_ff @(posedge shadow_state_clk) begin
    if (swap) begin
      shadow_state <= {code_select, chip_index, fraction, theta};
    end else begin
      shadow_state <= context_bus;
    end
  end

  always_ff @(posedge shadow_rate_clk) begin
    shadow_rate <= context_bus[63:0];
  end

  assign writeback_state = shadow_state & {81{writeback_select}};

  // Take rates, code and lane settings at the pass start
  always_ff @(posedge swap_clk) begin
    carrier_rate <= shadow_rate[31:0];
    code_rate    <= shadow_rate[63:32];
    code_select  <= shadow_state[80:76];
    tap_modes    <= lane_config[15:0];
    spacing      <= lane_config[17:16];
  end

  // Step the carrier and code NCOs
  assign fraction_sum = {1'b0, fraction} + {1'b0, code_rate};
  assign chip_step    = stage1_valid & stage1_carry;

  always_ff @(posedge live_clk) begin
    if (swap) begin
      theta    <= shadow_state[31:0];
      fraction <= shadow_state[63:32];
    end else if (stage0_valid) begin
      theta    <= theta + carrier_rate;
      fraction <= fraction_sum[31:0];
    end
  end

  always_ff @(posedge live_clk) begin
    if (swap) begin
      chip_index <= shadow_state[75:64];
    end else if (chip_step) begin
      if (chip_index == LAST_CHIP) begin
        chip_index <= '0;
      end else begin
        chip_index <= chip_index + 12'd1;
      end
    end
  end

  // Carry the low fraction bits into the BOC(6,1) phase as floor(3 f_low / 2^27)
  assign fraction_third = 2'(({2'b0, fraction[26:0]} + {1'b0, fraction[26:0], 1'b0}) >> 27);

  // Pipeline valid flags
  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage0_valid <= sample_valid & active;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // Register the broadcast sample and the NCO phases
  always_ff @(posedge pipe_clk) begin
    stage0_sample   <= sample_data;
    stage1_sample   <= stage0_sample;
    stage1_phase    <= theta[31:28];
    stage1_fraction <= fraction[31:27];
    stage1_third    <= fraction_third;
    stage1_carry    <= fraction_sum[32];
  end

  // Load or advance the code window
  always_ff @(posedge window_clk) begin
    if (window_load) begin
      window <= window_data;
    end else begin
      window <= {1'b0, window[143:1]};
    end
  end

  // Wipe off the carrier
  function automatic logic signed [6:0] scale(input logic [1:0] code, input logic signed [6:0] factor);
    logic signed [6:0] magnitude;
    magnitude = code[0] ? (factor <<< 1) + factor : factor;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic logic signed [6:0] cosine(input logic [3:0] phase);
    case (phase)
      4'd0:    return 7'sd7;
      4'd1:    return 7'sd6;
      4'd2:    return 7'sd5;
      4'd3:    return 7'sd3;
      4'd4:    return 7'sd0;
      4'd5:    return -7'sd3;
      4'd6:    return -7'sd5;
      4'd7:    return -7'sd6;
      4'd8:    return -7'sd7;
      4'd9:    return -7'sd6;
      4'd10:   return -7'sd5;
      4'd11:   return -7'sd3;
      4'd12:   return 7'sd0;
      4'd13:   return 7'sd3;
      4'd14:   return 7'sd5;
      default: return 7'sd6;
    endcase
  endfunction

  function automatic logic signed [6:0] sine(input logic [3:0] phase);
    case (phase)
      4'd0:    return 7'sd0;
      4'd1:    return 7'sd3;
      4'd2:    return 7'sd5;
      4'd3:    return 7'sd6;
      4'd4:    return 7'sd7;
      4'd5:    return 7'sd6;
      4'd6:    return 7'sd5;
      4'd7:    return 7'sd3;
      4'd8:    return 7'sd0;
      4'd9:    return -7'sd3;
      4'd10:   return -7'sd5;
      4'd11:   return -7'sd6;
      4'd12:   return -7'sd7;
      4'd13:   return -7'sd6;
      4'd14:   return -7'sd5;
      default: return -7'sd3;
    endcase
  endfunction

  always_ff @(posedge pipe_clk) begin
    stage2_wiped_i  <= scale(stage1_sample[1:0], cosine(stage1_phase)) + scale(stage1_sample[3:2], sine(stage1_phase));
    stage2_wiped_q  <= scale(stage1_sample[3:2], cosine(stage1_phase)) - scale(stage1_sample[1:0], sine(stage1_phase));
    stage2_fraction <= stage1_fraction;
    stage2_third    <= stage1_third;
    stage2_chips    <= window[2:0];
  end

  // Form 25x, 13x, 19x and 6x of the wiped sample
  function automatic logic [10:0] multiple(input logic [6:0] value, input logic [1:0] choice);
    logic [10:0] wide;
    wide = {{4{value[6]}}, value};
    case (choice)
      CHOOSE_25: return (wide << 4) + (wide << 3) + wide;
      CHOOSE_13: return (wide << 3) + (wide << 2) + wide;
      CHOOSE_19: return (wide << 4) + (wide << 1) + wide;
      default:   return (wide << 2) + (wide << 1);
    endcase
  endfunction

  always_ff @(posedge pipe_clk) begin
    for (int m = 0; m < 4; m++) begin
      stage3_multiple_i[m] <= multiple(stage2_wiped_i, 2'(m));
      stage3_multiple_q[m] <= multiple(stage2_wiped_q, 2'(m));
    end
  end

  // Choose each tap's replica from its chip and subcarrier signs
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < 8; t++) begin
      logic [6:0] offset;
      logic [6:0] position;
      logic [3:0] sixth;
      logic       chip_negative;
      logic       boc11_negative;
      logic       boc61_negative;
      logic [1:0] mode;

      // Offset the tap in steps of 2^27. Bits 6:5 of its position move it
      // one chip back, none or one chip on in the window.
      offset   = 7'(t - 4) << (3 - spacing);
      position = {2'b0, stage2_fraction} + offset;
      sixth    = position[3:0] + {position[2:0], 1'b0} + {2'b0, stage2_third};
      mode     = tap_modes[2 * t +: 2];

      case (position[6:5])
        2'b11:   chip_negative = stage2_chips[0];
        2'b00:   chip_negative = stage2_chips[1];
        default: chip_negative = stage2_chips[2];
      endcase

      // Take floor(12 g / 2^32) as (3 g_high + third) / 8, so its parity
      // is bit 3 of the sum taken modulo 16
      boc11_negative = position[4];
      boc61_negative = (sixth >= 4'd8) ^ code_select[0];

      if (mode == MODE_BOC11) begin
        stage3_choice[t] <= CHOOSE_19;
        stage3_negate[t] <= chip_negative ^ boc11_negative;
      end else if (mode == MODE_BOC61) begin
        stage3_choice[t] <= CHOOSE_6;
        stage3_negate[t] <= chip_negative ^ boc61_negative;
      end else begin
        // Add or subtract 6 according to the two signs, both under the BOC(1,1) sign
        stage3_choice[t] <= (boc11_negative == boc61_negative) ? CHOOSE_25 : CHOOSE_13;
        stage3_negate[t] <= chip_negative ^ boc11_negative;
      end
    end
  end

  // Select each tap's term, negated for a negative replica
  always_ff @(posedge pipe_clk) begin
    for (int t = 0; t < 8; t++) begin
      stage4_term_i[t] <= (stage3_multiple_i[stage3_choice[t]] ^ {11{stage3_negate[t]}}) + 11'(stage3_negate[t]);
      stage4_term_q[t] <= (stage3_multiple_q[stage3_choice[t]] ^ {11{stage3_negate[t]}}) + 11'(stage3_negate[t]);
    end
  end

  // Accumulate
  always_ff @(posedge accumulate_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (reset | capture) begin
        accumulator_i[t] <= '0;
        accumulator_q[t] <= '0;
      end else begin
        accumulator_i[t] <= accumulator_i[t] + {{13{stage4_term_i[t][10]}}, stage4_term_i[t]};
        accumulator_q[t] <= accumulator_q[t] + {{13{stage4_term_q[t][10]}}, stage4_term_q[t]};
      end
    end
  end

endmodule
