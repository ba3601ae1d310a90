module oc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic sync_meta;

  // asynchronous assertion, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_meta <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_rst_n <= sync_meta;
    end
  end

endmodule
