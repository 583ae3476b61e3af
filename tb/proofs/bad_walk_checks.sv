// A false neighbour of the walk property, which the proof must refute.

// Between codewords a slice does run dry, so the same condition without the
// walk must be reachable.
module tsr_walk_bad_checks (
  input logic clk,
  input logic rst,
  input logic active_valid,
  input logic [1:0] anchor_count,
  input logic [1:0] scans_in_flight,
  input logic tally_busy,
  input logic can_issue,
  input logic do_scan
);

  logic [2:0] reset_cycles = '0;
  logic armed = 1'b0;

  // The slice's reset comes through two flops, which hold any value at the
  // start, so the check waits for a reset that has lasted five cycles and
  // has therefore reached the top's sequencer as well.
  always @(posedge clk) begin
    if (!rst)
      reset_cycles <= '0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles >= 3'd4)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed)
      never_dry: assert (!(!active_valid && anchor_count == 2'd0 && scans_in_flight == 2'd0 && !tally_busy && can_issue && !do_scan));
  end

endmodule

bind tsr_slice_issue tsr_walk_bad_checks u_walk_bad_checks (
  .clk             (clk),
  .rst             (rst),
  .active_valid    (active_valid),
  .anchor_count    (anchor_count),
  .scans_in_flight (scans_in_flight),
  .tally_busy      (tally_busy),
  .can_issue       (can_issue),
  .do_scan         (do_scan)
);
