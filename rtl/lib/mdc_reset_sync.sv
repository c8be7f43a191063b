// Reset synchronizer: asserted asynchronously, released after STAGES edges
module mdc_reset_sync #(
  parameter int STAGES = 2
) (
  input logic clk,
  input logic rst_n,
  output logic rst
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '1;
    end
    else begin
      chain <= {chain[STAGES-2:0], 1'b0};
    end
  end

  assign rst = chain[STAGES-1];

endmodule
