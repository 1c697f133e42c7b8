// ------------------------------------------------------------------------------
// csf_reset_sync.sv
// Reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------------------

module csf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_n
);

  logic first_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_n <= 1'b0;
      sync_n  <= 1'b0;
    end else begin
      first_n <= 1'b1;
      sync_n  <= first_n;
    end
  end

endmodule
