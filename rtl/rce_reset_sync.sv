// Reset synchronizer

module rce_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic stage;

  // Assertion and release both pass through the two flops, so the domain
  // reset only ever changes on a clock edge.
  always_ff @(posedge clk) begin
    stage <= ~reset_n_in;
    reset <= stage;
  end

endmodule
