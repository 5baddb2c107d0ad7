// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the pin through two stages. ASAP7 scan flops have no
  // asynchronous clear, so assertion also takes two clock edges.
  always_ff @(posedge clk) begin
    first_stage  <= reset_pin_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
