// Reset synchroniser
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  // Assert at once, release after two clock edges
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst_sync = ~stage2_n;

endmodule
