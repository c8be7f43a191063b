// Simulation model of the fakeram7_64x28 macro, in which a write replaces the row
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [27:0] wd_in,
  input clk,
  input ce_in
);

  reg [27:0] mem [0:63];

  // A read in the cycle of a write returns the old row. The read port is
  // unknown after a cycle without ce_in, as on the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
