// Reset synchronizer: asserted asynchronously, released after STAGES edges
module mdc_reset_sync #(
  parameter int STAGES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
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

  // In test mode the raw reset pin drives the domain, so that scan shift
  // and capture never wait on these unscanned flops.
  assign rst = scan_mode ? !rst_n : chain[STAGES-1];

endmodule
