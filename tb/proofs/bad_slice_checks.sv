// A false neighbour of the anchor queue's spacing property, which the proof must refute.

// Scans may issue two cycles apart, so their results may arrive two cycles
// apart as well.
module tsr_anchor_bad_checks (
  input logic clk,
  input logic rst,
  input logic scan_done
);

  logic armed = 1'b0;
  logic [1:0] scan_done_before;

  always @(posedge clk) begin
    scan_done_before <= {scan_done_before[0], scan_done};
    if (rst)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed)
      no_results_two_apart: assert (!(scan_done && scan_done_before[1]));
  end

endmodule

bind tsr_slice_anchor tsr_anchor_bad_checks u_anchor_bad_checks (
  .clk       (clk),
  .rst       (rst),
  .scan_done (scan_done)
);
