// Sample bank macro model

module fakeram_256x64 (
  output reg [63:0]   rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [63:0]   wd_in,
  input               clk,
  input               ce_in
);

  reg [63:0] memory [0:255];

  integer word;

  always @(posedge clk) begin
    if (^ce_in === 1'bx || (ce_in && ^{we_in, addr_in} === 1'bx)) begin
      // Spoil the whole array on an unknown control, so that the fault shows
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
