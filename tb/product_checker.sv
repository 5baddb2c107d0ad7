// Spectral product checker

`timescale 1ns/1ps

module product_checker
  import marfa_tb_pkg::*;
(
  input  logic        clk,
  input  logic        fft_valid,
  input  logic        fft_sof,
  input  logic [47:0] fft_data,
  input  logic        prod_valid,
  input  logic        prod_sof,
  input  logic [63:0] prod_data
);

  // counted beats by edge
  bit          counted [8];
  bit          beat_sof [8];
  logic [63:0] expected [8];
  longint      beat_edge [8];
  int          frame_beat = -1;
  int          frame_bank = 0;

  // last counted beat of each bank
  longint      bank_beat_edge [2] = '{0, 0};
  int          bank_beat_index [2] = '{0, 0};

  initial begin
    for (int i = 0; i < 8; i++) begin
      counted[i] = 0;
      beat_sof[i] = 0;
      expected[i] = 0;
      beat_edge[i] = 0;
    end
  end

  // Capture the FFT lines as the block samples them, at the rising edge,
  // where no bench process changes them.
  logic        edge_valid = 0;
  logic        edge_sof = 0;
  logic [47:0] edge_data = 0;

  always @(posedge clk) begin
    edge_valid = fft_valid;
    edge_sof = fft_sof;
    edge_data = fft_data;
  end

  // At a falling edge take the beat of the edge just passed, and check the
  // product lines of the cycle that ends at the next edge.
  always @(negedge clk) begin
    longint edge_number;
    longint beat_edge_number;
    longint product_edge;
    int phase;
    int slot;
    bit due;
    edge_number = cycle + 1;
    beat_edge_number = cycle;
    phase = reset_phase(0, edge_number);

    // record the last beat
    slot = int'(beat_edge_number[2:0]);
    counted[slot] = 0;
    beat_edge[slot] = beat_edge_number;
    if (beat_edge_number == core_fall + 2) begin
      frame_beat = -1;
      frame_bank = 0;
      active_bank = 0;
    end
    if (edge_valid === 1'b1 && reset_phase(0, beat_edge_number) != 3 && !core_in_reset(beat_edge_number)) begin
      if (search_known < 0)
        fail("bench: an FFT beat was driven while CTRL.SEARCH was changing");
      else if (search_known == 1)
        count_beat(slot);
    end

    // check the products
    product_edge = edge_number - PRODUCT_LATENCY;
    slot = int'(product_edge[2:0]);
    due = counted[slot] && beat_edge[slot] == product_edge;
    if (phase == 2) begin
      if (prod_valid !== 1'b0)
        fail($sformatf("prod_valid %b during core reset", prod_valid));
    end else if (phase != 3) begin
      if ($isunknown({prod_valid, prod_sof}))
        fail($sformatf("unknown product control output: prod_valid %b prod_sof %b", prod_valid, prod_sof));
      else if (prod_valid && !due)
        fail($sformatf("prod_valid with no counted beat %0d cycles earlier", PRODUCT_LATENCY));
      else if (!prod_valid && due && phase == 0)
        fail($sformatf("no product for the beat counted at edge %0d", beat_edge[slot]));
      else if (!prod_valid && prod_sof)
        fail("prod_sof high while prod_valid is low");
      else if (prod_valid) begin
        products_checked++;
        if (prod_sof !== beat_sof[slot] || prod_data !== expected[slot])
          fail($sformatf("product of the beat at edge %0d: sof %b data %h, expected sof %b data %h",
                         beat_edge[slot], prod_sof, prod_data, beat_sof[slot], expected[slot]));
      end
    end
  end

  function automatic void count_beat(int slot);
    logic [63:0] model;
    logic [64:0] case_product;
    if (edge_sof) begin
      if (bank_known < 0)
        fail("bench: a frame started while CTRL.BANK was changing");
      frame_beat = 0;
      frame_bank = (bank_known > 0);
      active_bank = frame_bank;
    end else if (frame_beat < 0) begin
      fail("bench: a counted beat came before any frame start");
      frame_beat = 0;
    end else
      frame_beat = (frame_beat + 1) % FRAME_BEATS;
    model = model_product(edge_data, frame_bank, frame_beat);
    bank_beat_edge[frame_bank] = beat_edge[slot];
    bank_beat_index[frame_bank] = frame_beat;
    counted[slot] = 1;
    beat_sof[slot] = edge_sof;
    expected[slot] = model;

    // compare with the case
    if (use_case_products) begin
      if (expected_products.size() == 0)
        fail("counted beat beyond the case's products");
      else begin
        case_product = expected_products.pop_front();
        if (case_product[63:0] !== model || case_product[64] !== edge_sof) begin
          model_mismatches++;
          fail($sformatf("reference model and bench model disagree on frame beat %0d bank %0d: case %h, bench %h",
                         frame_beat, frame_bank, case_product, {edge_sof, model}));
        end
        expected[slot] = case_product[63:0];
      end
    end
  endfunction

endmodule
