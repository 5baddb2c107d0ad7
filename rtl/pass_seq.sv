// Pass sequencer and context memory

module pass_seq #(
  parameter  int LANES    = 8,
  localparam int CHANNELS = 16 * LANES
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     host_reset,
  input  logic                     test_enable,

  input  logic                     block_ready,
  input  logic                     replay_last,
  output logic                     replay_start,
  output logic                     block_release,

  input  logic [CHANNELS-1:0]      channel_enable,
  output logic [CHANNELS-1:0]      channel_busy,
  output logic [3:0]               pass_number,
  output logic                     replaying,

  input  logic                     context_valid,
  input  logic                     context_write,
  input  logic [7:0]               context_address,
  input  logic [1:0]               context_part,
  input  logic [127:0]             context_write_data,
  output logic                     context_done,
  output logic [31:0]              context_read_data,

  output logic [LANES-1:0]         lane_active,
  output logic                     swap,
  output logic                     capture,
  output logic [LANES-1:0]         load_state,
  output logic [LANES-1:0]         load_rate,
  output logic [80:0]              context_bus,
  output logic [LANES-1:0]         writeback_select,
  input  logic [LANES-1:0][80:0]   writeback_state,

  input  logic                     dump_empty,
  output logic [7:0]               capture_base,

  output logic                     fetch_valid,
  output logic [3:0]               fetch_lane,
  output logic [11:0]              fetch_chip,
  output logic [4:0]               fetch_code
);

  localparam logic [7:0]  RATE_BASE  = 8'd160;
  localparam logic [31:0] RATE_LIMIT = 32'h0555_5555;

  // Gap schedule: fetch one window a cycle from step 1, decide the swap at
  // SWAP_COUNT (the strobe acts one step later), restart the replay after the
  // strobe and leave the gap after the last fetch
  localparam int          SWAP_STEP  = (LANES - 2 > 4) ? LANES - 2 : 4;
  localparam logic [4:0]  SWAP_COUNT = 5'(SWAP_STEP);
  localparam logic [4:0]  LAST_FETCH = 5'(LANES);
  localparam logic [4:0]  GAP_LAST   = (SWAP_STEP + 1 > LANES) ? 5'(SWAP_STEP + 1) : 5'(LANES);
  localparam logic [7:0]  LANE_COUNT = 8'(LANES);
  localparam logic [3:0]  LAST_LANE  = 4'(LANES - 1);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_LOAD,
    GAP,
    RUN,
    DRAIN,
    WRITEBACK_ALL
  } state_t;

  typedef enum logic [1:0] {
    PREPARE,
    WRITE_BACK,
    READ_STATE,
    READ_RATE
  } step_t;

  // Clocks
  logic sequence_clk;
  logic busy_clk;
  logic writeback_clk;
  logic read_word_clk;
  logic bus_clk;
  logic table_clk;
  logic host_clk;
  logic host_data_clk;
  logic host_word_clk;

  state_t state;
  logic [4:0] gap_count;
  logic       first_gap;
  logic       last_gap;
  logic [7:0] live_base;

  logic [LANES-1:0] shadow_enable;

  logic           loader_busy;
  step_t          loader_step;
  logic [3:0]     loader_lane;
  logic           loader_read;
  logic [7:0]     writeback_channel;
  logic [7:0]     read_channel;
  logic           loader_done;
  logic           sequence_claim;
  logic           start_loader;
  logic [7:0]     start_writeback_base;
  logic [7:0]     start_read_base;
  logic           start_read;

  // Sequencer memory port
  logic           sequence_enable;
  logic           sequence_write;
  logic [7:0]     sequence_address;
  logic [80:0]    writeback_word;
  logic [80:0]    writeback_merged;

  // Read tags, one stage per cycle after the request
  logic           read1_valid;
  logic           read1_rate;
  logic [3:0]     read1_lane;
  logic           read1_odd;
  logic           read2_valid;
  logic           read2_rate;
  logic [3:0]     read2_lane;
  logic           read2_odd;
  logic           read3_valid;
  logic           read3_rate;
  logic [3:0]     read3_lane;
  logic           read3_odd;
  logic [127:0]   read_word;
  logic [63:0]    rate_half;
  logic [31:0]    code_rate_limited;

  logic [LANES-1:0][16:0] window_table;

  // Host memory port
  logic           host_enable;
  logic           host_granted;
  logic           host_read_ready;
  logic           host_issue;
  logic [127:0]   host_word;
  logic [7:0]     host_word_address;
  logic           host_word_valid;
  logic           host_word_hit;

  // Macro
  logic           macro_enable;
  logic           macro_write;
  logic [7:0]     macro_address;
  logic [127:0]   macro_write_data;
  logic [127:0]   macro_read_data;

  logic gap_swap;
  logic gap_step;
  logic gap_fetch;
  logic [3:0] gap_fetch_lane;
  logic gap_fetch_enable;
  logic [16:0] gap_fetch_window;
  logic loader_shadow_enable;
  logic read_channel_enable;

  // Unit and group clocks
  clk_gate u_sequence_gate (
    .clk         (clk),
    .enable      (core_reset | (state != IDLE) | block_ready),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  clk_gate u_busy_gate (
    .clk         (sequence_clk),
    .enable      (core_reset | (loader_busy & (loader_step == WRITE_BACK || loader_step == READ_STATE))),
    .test_enable (test_enable),
    .gated_clk   (busy_clk)
  );

  clk_gate u_writeback_gate (
    .clk         (sequence_clk),
    .enable      (core_reset | (loader_busy & (loader_step == WRITE_BACK))),
    .test_enable (test_enable),
    .gated_clk   (writeback_clk)
  );

  clk_gate u_read_word_gate (
    .clk         (sequence_clk),
    .enable      (core_reset | read2_valid),
    .test_enable (test_enable),
    .gated_clk   (read_word_clk)
  );

  clk_gate u_bus_gate (
    .clk         (sequence_clk),
    .enable      (core_reset | read3_valid),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  clk_gate u_table_gate (
    .clk         (sequence_clk),
    .enable      (core_reset | (read3_valid & ~read3_rate)),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  clk_gate u_host_gate (
    .clk         (clk),
    .enable      (host_reset | context_valid | host_granted | context_done),
    .test_enable (test_enable),
    .gated_clk   (host_clk)
  );

  clk_gate u_host_data_gate (
    .clk         (host_clk),
    .enable      (host_reset | host_read_ready),
    .test_enable (test_enable),
    .gated_clk   (host_data_clk)
  );

  clk_gate u_host_word_gate (
    .clk         (host_clk),
    .enable      (host_read_ready & ~host_word_hit),
    .test_enable (test_enable),
    .gated_clk   (host_word_clk)
  );

  // Gap events
  // The count holds at SWAP_COUNT until the swap, which can wait for the
  // dumps. A window is fetched only in a cycle that advances the count, so
  // that the code macros stay free for the host while the gap waits.
  assign gap_swap       = (state == GAP) & (gap_count == SWAP_COUNT) & loader_done & (first_gap | dump_empty);
  assign gap_step       = (gap_count != SWAP_COUNT) | gap_swap;
  assign gap_fetch      = (state == GAP) & gap_step & ~last_gap & (gap_count != 5'd0) & (gap_count <= LAST_FETCH);
  assign gap_fetch_lane = 4'(gap_count - 5'd1);

  // Block and pass control
  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      state         <= IDLE;
      gap_count     <= '0;
      first_gap     <= 1'b0;
      last_gap      <= 1'b0;
      live_base     <= '0;
      pass_number   <= '0;
      lane_active   <= '0;
      shadow_enable <= '0;
      swap          <= 1'b0;
      capture       <= 1'b0;
      replay_start  <= 1'b0;
      block_release <= 1'b0;
    end else begin
      swap          <= 1'b0;
      capture       <= 1'b0;
      replay_start  <= 1'b0;
      block_release <= 1'b0;

      case (state)
        IDLE: begin
          if (block_ready) begin
            state       <= FIRST_LOAD;
            first_gap   <= 1'b1;
            last_gap    <= 1'b0;
            pass_number <= '0;
          end
        end

        FIRST_LOAD: begin
          if (loader_done) begin
            state     <= GAP;
            gap_count <= '0;
          end
        end

        GAP: begin
          if (gap_step) begin
            gap_count <= gap_count + 5'd1;
          end
          if (gap_swap) begin
            swap    <= 1'b1;
            capture <= ~first_gap;
            if (last_gap) begin
              state <= WRITEBACK_ALL;
            end
          end
          if (gap_count == SWAP_COUNT + 5'd1) begin
            replay_start <= 1'b1;
          end
          if (gap_count == GAP_LAST) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (replay_last) begin
            state <= DRAIN;
            if (pass_number == 4'd15) begin
              block_release <= 1'b1;
              last_gap      <= 1'b1;
            end
          end
        end

        DRAIN: begin
          if (loader_done) begin
            state     <= GAP;
            gap_count <= '0;
            first_gap <= 1'b0;
          end
        end

        WRITEBACK_ALL: begin
          if (loader_done & ~swap) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Take the next pass's base and enables as the lanes swap
      if (swap) begin
        lane_active <= shadow_enable;
        if (first_gap) begin
          live_base   <= '0;
          pass_number <= '0;
        end else if (~last_gap) begin
          live_base   <= live_base + LANE_COUNT;
          pass_number <= pass_number + 4'd1;
        end
      end

      // Swap shadow and live enables, and clear each as it is written back or reloaded
      for (int l = 0; l < LANES; l++) begin
        if (swap) begin
          shadow_enable[l] <= lane_active[l];
        end else if (loader_busy && 4'(l) == loader_lane && loader_step == WRITE_BACK) begin
          shadow_enable[l] <= 1'b0;
        end else if (loader_busy && 4'(l) == loader_lane && loader_step == READ_STATE) begin
          shadow_enable[l] <= read_channel_enable;
        end
      end
    end
  end

  assign replaying    = (state != IDLE);
  assign capture_base = live_base;

  // Look up the loader's lane and channel
  always_comb begin
    loader_shadow_enable = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (loader_lane == 4'(l)) begin
        loader_shadow_enable = shadow_enable[l];
      end
    end
  end

  always_comb begin
    read_channel_enable = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_channel == 8'(c)) begin
        read_channel_enable = channel_enable[c];
      end
    end
  end

  // Start the loader at block start and as the lanes swap
  assign start_loader         = ((state == IDLE) & block_ready) | swap;
  assign start_writeback_base = live_base;
  assign start_read_base      = ((state == IDLE) | first_gap) ? ((state == IDLE) ? 8'd0 : LANE_COUNT) : live_base + LANE_COUNT + LANE_COUNT;
  assign start_read           = (state == IDLE) | (~last_gap & (first_gap | pass_number != 4'd14));

  // Write back and reload the shadows lane by lane
  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      loader_busy       <= 1'b0;
      loader_step       <= PREPARE;
      loader_lane       <= '0;
      loader_read       <= 1'b0;
      writeback_channel <= '0;
      read_channel      <= '0;
      writeback_select  <= '0;
    end else if (start_loader) begin
      loader_busy       <= 1'b1;
      loader_step       <= PREPARE;
      loader_lane       <= '0;
      loader_read       <= start_read;
      writeback_channel <= start_writeback_base;
      read_channel      <= start_read_base;
      writeback_select  <= '0;
    end else if (loader_busy) begin
      writeback_select <= '0;
      case (loader_step)
        PREPARE: begin
          if (loader_shadow_enable) begin
            for (int l = 0; l < LANES; l++) begin
              writeback_select[l] <= (loader_lane == 4'(l));
            end
            loader_step <= WRITE_BACK;
          end else if (loader_read) begin
            loader_step <= READ_STATE;
          end else begin
            loader_step <= PREPARE;
          end
        end
        WRITE_BACK: begin
          loader_step <= loader_read ? READ_STATE : PREPARE;
        end
        READ_STATE: begin
          loader_step <= READ_RATE;
        end
        default: begin
          loader_step <= PREPARE;
        end
      endcase

      // Advance to the next lane after its last step
      if ((loader_step == READ_RATE)
          || (loader_step == WRITE_BACK && ~loader_read)
          || (loader_step == PREPARE && ~loader_shadow_enable && ~loader_read)) begin
        loader_lane       <= loader_lane + 4'd1;
        writeback_channel <= writeback_channel + 8'd1;
        read_channel      <= read_channel + 8'd1;
        loader_step       <= PREPARE;
        if (loader_lane == LAST_LANE) begin
          loader_busy <= 1'b0;
        end
      end
    end
  end

  assign sequence_claim = loader_busy & (loader_step != PREPARE);
  assign loader_done    = ~loader_busy & ~read1_valid & ~read2_valid & ~read3_valid & ~(|load_state) & ~(|load_rate);

  // Mark channels from an enabled context read until their write-back
  always_ff @(posedge busy_clk) begin
    if (core_reset) begin
      channel_busy <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (loader_step == WRITE_BACK && writeback_channel == 8'(c)) begin
          channel_busy[c] <= 1'b0;
        end else if (loader_step == READ_STATE && read_channel == 8'(c)) begin
          channel_busy[c] <= read_channel_enable;
        end
      end
    end
  end

  // Collect the selected lane's shadow state
  always_comb begin
    writeback_merged = '0;
    for (int l = 0; l < LANES; l++) begin
      writeback_merged = writeback_merged | writeback_state[l];
    end
  end

  always_ff @(posedge writeback_clk) begin
    writeback_word <= writeback_merged;
  end

  // Sequencer requests for the next memory cycle
  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      sequence_enable <= 1'b0;
      sequence_write  <= 1'b0;
      read1_valid     <= 1'b0;
      read2_valid     <= 1'b0;
      read3_valid     <= 1'b0;
    end else begin
      sequence_enable <= sequence_claim;
      sequence_write  <= sequence_claim & (loader_step == WRITE_BACK);
      read1_valid     <= sequence_claim & (loader_step != WRITE_BACK);
      read2_valid     <= read1_valid;
      read3_valid     <= read2_valid;
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (loader_step == WRITE_BACK) begin
      sequence_address <= writeback_channel;
    end else if (loader_step == READ_STATE) begin
      sequence_address <= read_channel;
    end else begin
      sequence_address <= RATE_BASE + {1'b0, read_channel[7:1]};
    end
    read1_rate <= (loader_step == READ_RATE);
    read1_lane <= loader_lane;
    read1_odd  <= read_channel[0];
    read2_rate <= read1_rate;
    read2_lane <= read1_lane;
    read2_odd  <= read1_odd;
    read3_rate <= read2_rate;
    read3_lane <= read2_lane;
    read3_odd  <= read2_odd;
  end

  // Capture the read word in the cycle after the read
  always_ff @(posedge read_word_clk) begin
    read_word <= macro_read_data;
  end

  // Limit the code rate as the context is read
  assign rate_half         = read3_odd ? read_word[127:64] : read_word[63:0];
  assign code_rate_limited = (rate_half[63:32] > RATE_LIMIT) ? RATE_LIMIT : rate_half[63:32];

  // Drive the context bus to the lanes
  always_ff @(posedge bus_clk) begin
    if (read3_rate) begin
      context_bus <= {17'b0, code_rate_limited, rate_half[31:0]};
    end else begin
      context_bus <= read_word[80:0];
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      load_state <= '0;
      load_rate  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        load_state[l] <= read3_valid & ~read3_rate & (read3_lane == 4'(l));
        load_rate[l]  <= read3_valid & read3_rate & (read3_lane == 4'(l));
      end
    end
  end

  // Keep each lane's next chip index and code for its window
  always_ff @(posedge table_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (read3_lane == 4'(l)) begin
        window_table[l] <= read_word[80:64];
      end
    end
  end

  // Request one window a cycle in the gap. Once the swap strobe has acted
  // the next pass's enables have moved from the shadow flags to the live ones.
  always_comb begin
    gap_fetch_enable = 1'b0;
    gap_fetch_window = '0;
    for (int l = 0; l < LANES; l++) begin
      if (gap_fetch_lane == 4'(l)) begin
        gap_fetch_enable = (gap_count > SWAP_COUNT + 5'd1) ? lane_active[l] : shadow_enable[l];
        gap_fetch_window = window_table[l];
      end
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (core_reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= gap_fetch & gap_fetch_enable;
    end
  end

  always_ff @(posedge sequence_clk) begin
    fetch_lane <= gap_fetch_lane;
    fetch_chip <= gap_fetch_window[11:0];
    fetch_code <= gap_fetch_window[16:12];
  end

  // Grant the host the cycles the sequencer leaves free
  assign host_issue = context_valid & ~host_granted & ~context_done & ~sequence_claim;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_enable     <= 1'b0;
      host_granted    <= 1'b0;
      host_read_ready <= 1'b0;
      context_done    <= 1'b0;
    end else begin
      host_enable     <= host_issue;
      host_read_ready <= host_enable & ~context_write;
      if (host_issue) begin
        host_granted <= 1'b1;
      end else if (~context_valid) begin
        host_granted <= 1'b0;
      end
      if (~context_valid) begin
        context_done <= 1'b0;
      end else if ((host_enable & context_write) | host_read_ready) begin
        context_done <= 1'b1;
      end
    end
  end

  // Return parts 1 to 3 from the word that part 0 read, so that a
  // write-back between two host reads can't mix two states
  assign host_word_hit = host_word_valid & (host_word_address == context_address) & (context_part != 2'd0);

  always_ff @(posedge host_data_clk) begin
    if (host_word_hit) begin
      context_read_data <= host_word[32 * context_part +: 32];
    end else begin
      context_read_data <= macro_read_data[32 * context_part +: 32];
    end
  end

  always_ff @(posedge host_word_clk) begin
    host_word         <= macro_read_data;
    host_word_address <= context_address;
  end

  // Empty the read register on every host write
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_word_valid <= 1'b0;
    end else if (host_enable & context_write) begin
      host_word_valid <= 1'b0;
    end else if (host_read_ready) begin
      host_word_valid <= 1'b1;
    end
  end

  // Context macro
  assign macro_enable     = sequence_enable | host_enable;
  assign macro_write      = sequence_enable ? sequence_write : context_write;
  assign macro_address    = sequence_enable ? sequence_address : context_address;
  assign macro_write_data = sequence_enable ? {47'b0, writeback_word} : context_write_data;

  sram_256x128 u_context_memory (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

endmodule
