// Acquisition spectral multiply

module spec_mul (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         search_enable,
  input  logic         bank_select,
  input  logic         fft_valid,
  input  logic         fft_sof,
  input  logic [47:0]  fft_data,
  output logic         prod_valid,
  output logic         prod_sof,
  output logic [63:0]  prod_data,
  input  logic         spectra_write_valid,
  input  logic         spectra_write_bank,
  input  logic [7:0]   spectra_write_address,
  input  logic [127:0] spectra_write_data,
  output logic         spectra_write_done,
  output logic         spectra_write_error
);

  logic         unit_enable;
  logic         unit_clock;

  logic         input_valid;
  logic         input_sof;
  logic         input_bank;
  logic [47:0]  input_data;

  logic         flight_valid;
  logic         flight_sof;
  logic         flight_bank;
  logic [47:0]  flight_data;

  logic [9:0]   beat_count;
  logic         active_bank;
  logic [9:0]   beat_index;
  logic         beat_bank;
  logic [7:0]   beat_word;
  logic [1:0]   beat_position;

  logic [127:0] first_word_bank0;
  logic [127:0] first_word_bank1;
  logic [127:0] window_even;
  logic [127:0] window_odd;
  logic [6:0]   window_even_word;
  logic [6:0]   window_odd_word;
  logic         window_even_bank;
  logic         window_odd_bank;
  logic [127:0] first_word;
  logic [127:0] stored_word;
  logic [31:0]  stored_bins;

  logic         next_read;
  logic         read_request;
  logic [7:0]   read_word;
  logic         read_bank;
  logic         fill_valid;
  logic [7:0]   fill_word;
  logic         fill_bank;
  logic [127:0] fill_data;
  logic         fill_even;
  logic         fill_odd;

  logic         input_beat_bank;
  logic         write_pending;
  logic         write_refused;
  logic         write_blocked;
  logic         write_grant;
  logic         bank0_busy;
  logic         bank1_busy;
  logic         bank0_enable;
  logic         bank1_enable;
  logic         bank0_write;
  logic         bank1_write;
  logic [7:0]   bank0_address;
  logic [7:0]   bank1_address;
  logic [127:0] bank0_read_data;
  logic [127:0] bank1_read_data;
  logic         load_first_bank0;
  logic         load_first_bank1;
  logic         snoop_even;
  logic         snoop_odd;

  logic         first_bank0_clock;
  logic         first_bank1_clock;
  logic         window_even_clock;
  logic         window_odd_clock;

  logic         half_valid;
  logic         half_sof;
  logic signed [15:0] low_real_real [2];
  logic signed [15:0] low_imag_imag [2];
  logic signed [15:0] low_real_imag [2];
  logic signed [15:0] low_imag_real [2];
  logic signed [15:0] high_real_real [2];
  logic signed [15:0] high_imag_imag [2];
  logic signed [15:0] high_real_imag [2];
  logic signed [15:0] high_imag_real [2];

  logic         product_valid;
  logic         product_sof;
  logic signed [19:0] product_real_real [2];
  logic signed [19:0] product_imag_imag [2];
  logic signed [19:0] product_real_imag [2];
  logic signed [19:0] product_imag_real [2];

  logic         sum_valid;
  logic         sum_sof;
  logic signed [20:0] sum_real [2];
  logic signed [20:0] sum_imag [2];

  logic         rounded_valid;
  logic         rounded_sof;
  logic [63:0]  rounded_data;

  // Divide by 16, round half away from zero, saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [20:0] value);
    logic signed [21:0] biased;
    logic signed [17:0] quotient;
    biased = value + (value < 0 ? 22'sd7 : 22'sd8);
    quotient = 18'(biased >>> 4);
    if (quotient > 18'sd32767)
      return 16'h7FFF;
    else if (quotient < -18'sd32768)
      return 16'h8000;
    else
      return quotient[15:0];
  endfunction

  // Unit clock gate
  assign unit_enable = reset
                     | search_enable
                     | input_valid
                     | flight_valid
                     | half_valid
                     | product_valid
                     | sum_valid
                     | rounded_valid
                     | prod_valid
                     | read_request
                     | fill_valid
                     | spectra_write_valid
                     | spectra_write_done;

  clk_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clock)
  );

  // Register the beat at the west pins
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_sof <= 1'b0;
    end else begin
      input_valid <= fft_valid & search_enable;
      input_sof <= fft_valid & search_enable & fft_sof;
    end
  end

  always_ff @(posedge unit_clock) begin
    input_bank <= bank_select;
    input_data <= fft_data;
  end

  // Carry the beat across the block
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      flight_valid <= 1'b0;
      flight_sof <= 1'b0;
    end else begin
      flight_valid <= input_valid;
      flight_sof <= input_sof;
    end
  end

  always_ff @(posedge unit_clock) begin
    flight_bank <= input_bank;
    flight_data <= input_data;
  end

  // Count beats and latch the bank at each frame start
  assign beat_index = flight_sof ? 10'd0 : beat_count;
  assign beat_bank = flight_sof ? flight_bank : active_bank;
  assign beat_word = beat_index[9:2];
  assign beat_position = beat_index[1:0];

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      beat_count <= 10'd0;
      active_bank <= 1'b0;
    end else if (flight_valid) begin
      beat_count <= beat_index + 10'd1;
      active_bank <= beat_bank;
    end
  end

  // Select the two stored bins of the beat
  assign first_word = beat_bank ? first_word_bank1 : first_word_bank0;

  always_comb begin
    if (beat_word == 8'd0)
      stored_word = first_word;
    else if (beat_word[0])
      stored_word = window_odd;
    else
      stored_word = window_even;
  end

  assign stored_bins = stored_word[32 * beat_position +: 32];

  // Fetch the next word at the first beat of each word
  // Word 0 always comes from its copy, because a frame start can arrive in any
  // cycle and the memory answers too late for it.
  assign next_read = flight_valid & (beat_position == 2'd0) & (beat_word != 8'd255);

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      read_request <= 1'b0;
      read_word <= 8'd0;
      read_bank <= 1'b0;
      fill_valid <= 1'b0;
      fill_word <= 8'd0;
      fill_bank <= 1'b0;
    end else begin
      read_request <= next_read;
      read_word <= beat_word + 8'd1;
      read_bank <= beat_bank;
      fill_valid <= read_request;
      fill_word <= read_word;
      fill_bank <= read_bank;
    end
  end

  // Arbitrate host writes
  // A write waits while a counted beat has still to take its values from the
  // bank, so that every beat sees the spectrum of the cycle in which it was
  // counted. It also waits while the bank is read or its read data is still
  // landing, so that the windows see every write after their fill.
  assign input_beat_bank = input_sof ? input_bank : beat_bank;
  assign write_pending = spectra_write_valid & ~spectra_write_done;
  assign write_refused = write_pending & search_enable & (spectra_write_bank == active_bank);
  assign bank0_busy = (input_valid & ~input_beat_bank)
                    | (flight_valid & ~beat_bank)
                    | (read_request & ~read_bank)
                    | (fill_valid & ~fill_bank);
  assign bank1_busy = (input_valid & input_beat_bank)
                    | (flight_valid & beat_bank)
                    | (read_request & read_bank)
                    | (fill_valid & fill_bank);
  assign write_blocked = spectra_write_bank ? bank1_busy : bank0_busy;
  assign write_grant = write_pending & ~write_refused & ~write_blocked;

  assign bank0_write = write_grant & ~spectra_write_bank;
  assign bank1_write = write_grant & spectra_write_bank;
  assign bank0_enable = (read_request & ~read_bank) | bank0_write;
  assign bank1_enable = (read_request & read_bank) | bank1_write;
  assign bank0_address = bank0_write ? spectra_write_address : read_word;
  assign bank1_address = bank1_write ? spectra_write_address : read_word;

  // The handshake has no reset, because the host may write the spectra while
  // the core is in reset.
  always_ff @(posedge unit_clock) begin
    spectra_write_done <= spectra_write_valid & (spectra_write_done | write_grant | write_refused);
    spectra_write_error <= spectra_write_valid & (spectra_write_done ? spectra_write_error : write_refused);
  end

  // Spectra banks
  sram_256x128 u_spectra_bank0 (
    .clk        (unit_clock),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (spectra_write_data),
    .read_data  (bank0_read_data)
  );

  sram_256x128 u_spectra_bank1 (
    .clk        (unit_clock),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (spectra_write_data),
    .read_data  (bank1_read_data)
  );

  // Copy word 0 of each bank
  // The reset also opens these gates, so the copies keep a load enable to
  // hold word 0 through reset, as the memory does.
  assign load_first_bank0 = bank0_write & (spectra_write_address == 8'd0);
  assign load_first_bank1 = bank1_write & (spectra_write_address == 8'd0);

  clk_gate u_first_bank0_gate (
    .clk         (unit_clock),
    .enable      (reset | load_first_bank0),
    .test_enable (test_enable),
    .gated_clk   (first_bank0_clock)
  );

  clk_gate u_first_bank1_gate (
    .clk         (unit_clock),
    .enable      (reset | load_first_bank1),
    .test_enable (test_enable),
    .gated_clk   (first_bank1_clock)
  );

  always_ff @(posedge first_bank0_clock) begin
    if (load_first_bank0)
      first_word_bank0 <= spectra_write_data;
  end

  always_ff @(posedge first_bank1_clock) begin
    if (load_first_bank1)
      first_word_bank1 <= spectra_write_data;
  end

  // Fill the windows and track host writes
  // A write to a word held here replaces it too. The windows may load anything
  // in reset, because each word is fetched again before its first use.
  assign fill_data = fill_bank ? bank1_read_data : bank0_read_data;
  assign fill_even = fill_valid & ~fill_word[0];
  assign fill_odd = fill_valid & fill_word[0];
  assign snoop_even = write_grant
                    & ~spectra_write_address[0]
                    & (spectra_write_address[7:1] == window_even_word)
                    & (spectra_write_bank == window_even_bank);
  assign snoop_odd = write_grant
                   & spectra_write_address[0]
                   & (spectra_write_address[7:1] == window_odd_word)
                   & (spectra_write_bank == window_odd_bank);

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      window_even_word <= 7'd0;
      window_even_bank <= 1'b0;
      window_odd_word <= 7'd0;
      window_odd_bank <= 1'b0;
    end else begin
      if (fill_even) begin
        window_even_word <= fill_word[7:1];
        window_even_bank <= fill_bank;
      end
      if (fill_odd) begin
        window_odd_word <= fill_word[7:1];
        window_odd_bank <= fill_bank;
      end
    end
  end

  clk_gate u_window_even_gate (
    .clk         (unit_clock),
    .enable      (reset | fill_even | snoop_even),
    .test_enable (test_enable),
    .gated_clk   (window_even_clock)
  );

  clk_gate u_window_odd_gate (
    .clk         (unit_clock),
    .enable      (reset | fill_odd | snoop_odd),
    .test_enable (test_enable),
    .gated_clk   (window_odd_clock)
  );

  always_ff @(posedge window_even_clock) begin
    window_even <= fill_even ? fill_data : spectra_write_data;
  end

  always_ff @(posedge window_odd_clock) begin
    window_odd <= fill_odd ? fill_data : spectra_write_data;
  end

  // Form half products
  // Each stored value is split into its unsigned low and signed high nibble,
  // and the two halves are added in the next stage.
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      half_valid <= 1'b0;
      half_sof <= 1'b0;
    end else begin
      half_valid <= flight_valid;
      half_sof <= flight_sof;
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int bin = 0; bin < 2; bin++) begin
      low_real_real[bin] <= $signed(flight_data[24 * bin +: 12]) * $signed({1'b0, stored_bins[16 * bin +: 4]});
      low_imag_imag[bin] <= $signed(flight_data[24 * bin + 12 +: 12]) * $signed({1'b0, stored_bins[16 * bin + 8 +: 4]});
      low_real_imag[bin] <= $signed(flight_data[24 * bin +: 12]) * $signed({1'b0, stored_bins[16 * bin + 8 +: 4]});
      low_imag_real[bin] <= $signed(flight_data[24 * bin + 12 +: 12]) * $signed({1'b0, stored_bins[16 * bin +: 4]});
      high_real_real[bin] <= $signed(flight_data[24 * bin +: 12]) * $signed(stored_bins[16 * bin + 4 +: 4]);
      high_imag_imag[bin] <= $signed(flight_data[24 * bin + 12 +: 12]) * $signed(stored_bins[16 * bin + 12 +: 4]);
      high_real_imag[bin] <= $signed(flight_data[24 * bin +: 12]) * $signed(stored_bins[16 * bin + 12 +: 4]);
      high_imag_real[bin] <= $signed(flight_data[24 * bin + 12 +: 12]) * $signed(stored_bins[16 * bin + 4 +: 4]);
    end
  end

  // Join the halves
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_sof <= 1'b0;
    end else begin
      product_valid <= half_valid;
      product_sof <= half_sof;
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int bin = 0; bin < 2; bin++) begin
      product_real_real[bin] <= (20'(high_real_real[bin]) <<< 4) + 20'(low_real_real[bin]);
      product_imag_imag[bin] <= (20'(high_imag_imag[bin]) <<< 4) + 20'(low_imag_imag[bin]);
      product_real_imag[bin] <= (20'(high_real_imag[bin]) <<< 4) + 20'(low_real_imag[bin]);
      product_imag_real[bin] <= (20'(high_imag_real[bin]) <<< 4) + 20'(low_imag_real[bin]);
    end
  end

  // Add the products
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_sof <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_sof <= product_sof;
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int bin = 0; bin < 2; bin++) begin
      sum_real[bin] <= 21'(product_real_real[bin]) - 21'(product_imag_imag[bin]);
      sum_imag[bin] <= 21'(product_real_imag[bin]) + 21'(product_imag_real[bin]);
    end
  end

  // Round and saturate
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      rounded_valid <= 1'b0;
      rounded_sof <= 1'b0;
    end else begin
      rounded_valid <= sum_valid;
      rounded_sof <= sum_sof;
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int bin = 0; bin < 2; bin++) begin
      rounded_data[32 * bin +: 16] <= round_saturate(sum_real[bin]);
      rounded_data[32 * bin + 16 +: 16] <= round_saturate(sum_imag[bin]);
    end
  end

  // Register the output
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      prod_valid <= 1'b0;
      prod_sof <= 1'b0;
    end else begin
      prod_valid <= rounded_valid;
      prod_sof <= rounded_sof;
    end
  end

  always_ff @(posedge unit_clock) begin
    prod_data <= rounded_data;
  end

endmodule
