module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] words [0:255];

  // read data is only defined after a cycle with the chip enable high
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
