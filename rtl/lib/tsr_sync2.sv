// Two-flop synchronizer for a level from another clock domain.
module tsr_sync2 (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
      data_out <= 1'b0;
    end else begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
