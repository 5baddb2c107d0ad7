// FFT bin source

`timescale 1ns/1ps

module fft_source
  import marfa_tb_pkg::*;
(
  input  logic        clk,
  output logic        fft_valid,
  output logic        fft_sof,
  output logic [47:0] fft_data
);

  // beats and idle cycles
  logic [48:0] beats [$];
  int          gaps [$];
  int          gap_left = 0;
  bit          gap_loaded = 0;
  bit          quiet = 0;

  initial begin
    fft_valid = 0;
    fft_sof = 0;
    fft_data = 0;
  end

  // drive beats, or junk while idle
  always @(negedge clk) begin
    logic [48:0] beat;
    if (beats.size() > 0 && !gap_loaded) begin
      gap_left = gaps.pop_front();
      gap_loaded = 1;
    end
    if (beats.size() > 0 && gap_left == 0) begin
      beat = beats.pop_front();
      gap_loaded = 0;
      fft_valid <= 1'b1;
      fft_sof <= beat[48];
      fft_data <= beat[47:0];
    end else begin
      if (gap_left > 0)
        gap_left--;
      fft_valid <= 1'b0;
      fft_sof <= quiet ? 1'b0 : 1'($urandom);
      fft_data <= quiet ? 48'h0 : {16'($urandom), $urandom};
    end
  end

  function automatic void push(logic [47:0] data, bit sof, int gap);
    beats.push_back({sof, data});
    gaps.push_back(gap);
  endfunction

  // drop queued beats
  function automatic void flush();
    beats.delete();
    gaps.delete();
    gap_left = 0;
    gap_loaded = 0;
  endfunction

  task automatic wait_sent();
    while (beats.size() > 0)
      @(negedge clk);
    @(negedge clk);
  endtask

endmodule
