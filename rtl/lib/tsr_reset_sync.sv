// Reset synchronizer with a registered synchronous reset behind it.
module tsr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_async_n,   // asserts with rst_n, releases on clk
  output logic rst_sync_n     // two cycles behind, changes only on clk
);

  logic stage1_n;
  logic stage2_n;
  logic delay1_n;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // In test mode the reset port drives the logic directly, so scan controls it.
  assign rst_async_n = test_mode ? rst_n : stage2_n;

  // REGISTERED RESET
  always_ff @(posedge clk) begin
    delay1_n <= rst_async_n;
    rst_sync_n <= delay1_n;
  end

endmodule
