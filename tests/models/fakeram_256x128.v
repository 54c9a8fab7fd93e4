// Four-state 256 x 128 SRAM model

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  // Contents start unknown
  reg [127:0] mem [0:255];
  integer i;

  // Read data is unknown after an idle cycle. An unknown enable or address
  // spoils every word that the access may have written.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 128'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 128'bx;
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (i = 0; i < 256; i = i + 1)
            mem[i] <= 128'bx;
        end else begin
          mem[addr_in] <= 128'bx;
        end
      end
    end
  end

endmodule
