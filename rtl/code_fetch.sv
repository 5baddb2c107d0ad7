// Code memory and window funnel

module code_fetch #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                host_reset,
  input  logic                test_enable,

  input  logic                fetch_valid,
  input  logic [3:0]          fetch_lane,
  input  logic [11:0]         fetch_chip,
  input  logic [4:0]          fetch_code,

  output logic [LANES-1:0]    window_load,
  output logic [143:0]        window_data,

  input  logic                code_valid,
  input  logic [8:0]          code_address,
  input  logic [255:0]        code_data,
  output logic                code_done
);

  localparam logic [11:0] LAST_CHIP = 12'd4091;

  // Clocks
  logic fetch_clk;
  logic coarse_clk;
  logic window_clk;
  logic host_clk;

  // Fetch pipeline
  logic [11:0]  first_chip;
  logic         read_enable;
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic         read1_valid;
  logic [3:0]   read1_lane;
  logic [7:0]   read1_offset;
  logic         read1_odd_first;
  logic         read1_wrap;
  logic         read2_valid;
  logic [3:0]   read2_lane;
  logic [7:0]   read2_offset;
  logic         read2_odd_first;
  logic         read2_wrap;
  logic         coarse_valid;
  logic [3:0]   coarse_lane;
  logic [6:0]   coarse_offset;
  logic [270:0] coarse_window;
  logic [255:0] first_word;
  logic [146:0] second_word;
  logic [398:0] joined_words;

  // Host write port
  logic         host_issue;
  logic         host_enable_even;
  logic         host_enable_odd;
  logic         host_granted;

  // Macros
  logic         even_enable;
  logic         odd_enable;
  logic [7:0]   even_macro_address;
  logic [7:0]   odd_macro_address;
  logic [255:0] even_read_data;
  logic [255:0] odd_read_data;

  clk_gate u_fetch_gate (
    .clk         (clk),
    .enable      (core_reset | fetch_valid | read1_valid | read2_valid | coarse_valid | (|window_load)),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  clk_gate u_coarse_gate (
    .clk         (fetch_clk),
    .enable      (core_reset | read2_valid),
    .test_enable (test_enable),
    .gated_clk   (coarse_clk)
  );

  clk_gate u_window_gate (
    .clk         (fetch_clk),
    .enable      (core_reset | coarse_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  clk_gate u_host_gate (
    .clk         (clk),
    .enable      (host_reset | code_valid | host_granted | code_done),
    .test_enable (test_enable),
    .gated_clk   (host_clk)
  );

  // Address the word holding the window's first chip and the word after it
  assign first_chip = (fetch_chip == 12'd0) ? LAST_CHIP : fetch_chip - 12'd1;

  always_ff @(posedge fetch_clk) begin
    if (core_reset) begin
      read_enable <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read_enable <= fetch_valid;
      read1_valid <= fetch_valid;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge fetch_clk) begin
    odd_address     <= {fetch_code, first_chip[11:9]};
    even_address    <= {fetch_code, first_chip[11:9] + {2'b0, first_chip[8]}};
    read1_lane      <= fetch_lane;
    read1_offset    <= first_chip[7:0];
    read1_odd_first <= first_chip[8];
    read1_wrap      <= (first_chip[11:8] == 4'd15);
    read2_lane      <= read1_lane;
    read2_offset    <= read1_offset;
    read2_odd_first <= read1_odd_first;
    read2_wrap      <= read1_wrap;
  end

  // Join the two words as far as a window can reach. Word 15 holds 252
  // chips, so at a wrap word 0 follows its bit 251.
  assign first_word  = read2_odd_first ? odd_read_data : even_read_data;
  assign second_word = read2_odd_first ? even_read_data[146:0] : odd_read_data[146:0];

  always_comb begin
    if (read2_wrap) begin
      joined_words = {second_word, first_word[251:0]};
    end else begin
      joined_words = {second_word[142:0], first_word};
    end
  end

  // Shift by the coarse offset as the words are captured
  always_ff @(posedge coarse_clk) begin
    if (read2_offset[7]) begin
      coarse_window <= joined_words[398:128];
    end else begin
      coarse_window <= joined_words[270:0];
    end
    coarse_lane   <= read2_lane;
    coarse_offset <= read2_offset[6:0];
  end

  always_ff @(posedge fetch_clk) begin
    if (core_reset) begin
      coarse_valid <= 1'b0;
      window_load  <= '0;
    end else begin
      coarse_valid <= read2_valid;
      for (int l = 0; l < LANES; l++) begin
        window_load[l] <= coarse_valid & (coarse_lane == 4'(l));
      end
    end
  end

  // Shift by the fine offset into the window broadcast register
  always_ff @(posedge window_clk) begin
    window_data <= 144'(coarse_window >> coarse_offset);
  end

  // Let host writes use the cycles the fetch leaves free
  assign host_issue = code_valid & ~host_granted & ~code_done & ~fetch_valid;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_enable_even <= 1'b0;
      host_enable_odd  <= 1'b0;
      host_granted     <= 1'b0;
      code_done        <= 1'b0;
    end else begin
      host_enable_even <= host_issue & ~code_address[0];
      host_enable_odd  <= host_issue & code_address[0];
      if (host_issue) begin
        host_granted <= 1'b1;
      end else if (~code_valid) begin
        host_granted <= 1'b0;
      end
      if (~code_valid) begin
        code_done <= 1'b0;
      end else if (host_enable_even | host_enable_odd) begin
        code_done <= 1'b1;
      end
    end
  end

  // Code macros, even words in one and odd words in the other
  assign even_enable        = read_enable | host_enable_even;
  assign odd_enable         = read_enable | host_enable_odd;
  assign even_macro_address = read_enable ? even_address : code_address[8:1];
  assign odd_macro_address  = read_enable ? odd_address : code_address[8:1];

  sram_256x256 u_even_memory (
    .clk        (clk),
    .enable     (even_enable),
    .write      (host_enable_even),
    .address    (even_macro_address),
    .write_data (code_data),
    .read_data  (even_read_data)
  );

  sram_256x256 u_odd_memory (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (host_enable_odd),
    .address    (odd_macro_address),
    .write_data (code_data),
    .read_data  (odd_read_data)
  );

endmodule
