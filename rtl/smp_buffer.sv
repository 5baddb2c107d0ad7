// Sample buffer and replay serializer

module smp_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic [15:0] smp_tdata,
  input  logic        smp_tvalid,
  output logic        smp_tready,

  input  logic        track,
  output logic        overrun,

  output logic        block_ready,
  input  logic        replay_start,
  input  logic        block_release,

  output logic [3:0]  sample_data,
  output logic        sample_valid,
  output logic        sample_last
);

  localparam logic [10:0] LAST_BEAT = 11'd1663;
  localparam logic [8:0]  LAST_WORD = 9'd415;

  // Clocks
  logic buffer_clk;
  logic [3:0] pack_clk;
  logic shift_clk;

  // Filling
  logic        space_ready;
  logic        accept;
  logic [10:0] beat_count;
  logic        fill_bank;
  logic [1:0]  bank_full;
  logic [1:0]  bank_full_next;
  logic        fill_bank_next;
  logic        block_done;
  logic [63:0] pack_word;
  logic [3:0]  write_enable;
  logic [7:0]  write_address;
  logic        overrun_event;
  logic        overrun_hold;

  // Replay
  logic        replay_bank;
  logic        replay_active;
  logic [8:0]  word_index;
  logic [3:0]  sample_count;
  logic        shift_valid;
  logic [63:0] shift_word;
  logic [3:0]  read_enable;
  logic [7:0]  read_address;
  logic        read_data_ready;
  logic [1:0]  read_macro;
  logic        fetch_next;
  logic        shift_last;

  // Macros
  logic [3:0]        macro_enable;
  logic [3:0][7:0]   macro_address;
  logic [3:0][63:0]  macro_read_data;
  logic [63:0]       bank_read_data;

  clk_gate u_buffer_gate (
    .clk         (clk),
    .enable      (reset | track | space_ready | (|bank_full) | (|write_enable) | sample_valid | overrun_event | overrun_hold),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_pack
    clk_gate u_pack_gate (
      .clk         (buffer_clk),
      .enable      (reset | (accept & (beat_count[1:0] == 2'(j)))),
      .test_enable (test_enable),
      .gated_clk   (pack_clk[j])
    );

    logic [15:0] beat;

    // Pack four beats into a word of 16 samples
    always_ff @(posedge pack_clk[j]) begin
      beat <= smp_tdata;
    end

    assign pack_word[16 * j +: 16] = beat;
  end

  clk_gate u_shift_gate (
    .clk         (buffer_clk),
    .enable      (reset | replay_start | replay_active | read_data_ready | shift_valid | sample_valid),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  // Drop ready in the same cycle as CTRL.TRACK rather than one later
  assign smp_tready = space_ready & track;
  assign accept     = smp_tvalid & smp_tready;

  // Fill one bank while the other replays
  assign block_done = accept & (beat_count == LAST_BEAT);

  always_comb begin
    bank_full_next = bank_full;
    fill_bank_next = fill_bank;
    if (block_release) begin
      bank_full_next[replay_bank] = 1'b0;
    end
    if (block_done) begin
      bank_full_next[fill_bank] = 1'b1;
      fill_bank_next            = ~fill_bank;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      beat_count  <= '0;
      fill_bank   <= 1'b0;
      bank_full   <= '0;
      replay_bank <= 1'b0;
      space_ready <= 1'b0;
    end else begin
      if (accept) begin
        beat_count <= block_done ? 11'd0 : beat_count + 11'd1;
      end
      fill_bank   <= fill_bank_next;
      bank_full   <= bank_full_next;
      space_ready <= track & ~bank_full_next[fill_bank_next];
      if (block_release) begin
        replay_bank <= ~replay_bank;
      end
    end
  end

  // Write each completed word in the cycle after its last beat
  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      write_enable <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        write_enable[m] <= accept & (beat_count[1:0] == 2'd3) & ({fill_bank, beat_count[2]} == 2'(m));
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (accept) begin
      write_address <= beat_count[10:3];
    end
  end

  // Stretch each overrun cycle over two cycles so that the host side,
  // which samples every second cycle, sees it
  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      overrun_event <= 1'b0;
      overrun_hold  <= 1'b0;
    end else begin
      overrun_event <= smp_tvalid & ~smp_tready & track;
      overrun_hold  <= overrun_event;
    end
  end

  assign overrun     = overrun_event | overrun_hold;
  assign block_ready = bank_full[replay_bank];

  // Read the next word two cycles before the current one runs out
  assign fetch_next = shift_valid & (sample_count == 4'd13) & (word_index != LAST_WORD);
  assign shift_last = shift_valid & (sample_count == 4'd15) & (word_index == LAST_WORD);

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      replay_active   <= 1'b0;
      read_enable     <= '0;
      read_data_ready <= 1'b0;
    end else begin
      if (replay_start) begin
        replay_active <= 1'b1;
      end else if (shift_last) begin
        replay_active <= 1'b0;
      end
      for (int m = 0; m < 4; m++) begin
        if (replay_start) begin
          read_enable[m] <= ({replay_bank, 1'b0} == 2'(m));
        end else begin
          read_enable[m] <= fetch_next & ({replay_bank, ~word_index[0]} == 2'(m));
        end
      end
      read_data_ready <= |read_enable;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (replay_start) begin
      read_address <= '0;
      read_macro   <= {replay_bank, 1'b0};
    end else if (fetch_next) begin
      read_address <= 8'((word_index + 9'd1) >> 1);
      read_macro   <= {replay_bank, ~word_index[0]};
    end
  end

  // Serialize one sample a cycle
  assign bank_read_data = macro_read_data[read_macro];

  always_ff @(posedge shift_clk) begin
    if (reset) begin
      shift_valid  <= 1'b0;
      sample_count <= '0;
      word_index   <= '0;
    end else if (replay_start) begin
      word_index <= '0;
    end else if (read_data_ready) begin
      shift_valid  <= 1'b1;
      sample_count <= '0;
      word_index   <= word_index + {8'd0, shift_valid};
    end else if (shift_valid) begin
      sample_count <= sample_count + 4'd1;
      if (sample_count == 4'd15) begin
        shift_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge shift_clk) begin
    if (read_data_ready) begin
      shift_word <= bank_read_data;
    end else begin
      shift_word <= {4'b0, shift_word[63:4]};
    end
  end

  // Register the serializer output once more for the spine to the lanes
  always_ff @(posedge shift_clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= shift_valid;
      sample_last  <= shift_last;
    end
  end

  always_ff @(posedge shift_clk) begin
    sample_data <= shift_word[3:0];
  end

  // Sample macros, two a bank, even words in the first
  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign macro_enable[m]  = write_enable[m] | read_enable[m];
    assign macro_address[m] = write_enable[m] ? write_address : read_address;

    sram_256x64 u_memory (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (write_enable[m]),
      .address    (macro_address[m]),
      .write_data (pack_word),
      .read_data  (macro_read_data[m])
    );
  end

endmodule
