// Property of the column walk behind two mutation survivors.

// Between the first and the last column of its walk a slice never runs dry:
// whenever it has nothing in the rotators, in the anchor queue or in the
// tally and could issue, it scans the next column. Only such a moment would
// let a wrong last flag send the end token early.
module tsr_walk_checks (
  input logic clk,
  input logic rst,
  input logic column_pop,
  input logic column_last,
  input logic active_valid,
  input logic [1:0] anchor_count,
  input logic [1:0] scans_in_flight,
  input logic tally_busy,
  input logic can_issue,
  input logic do_scan
);

  logic [2:0] reset_cycles = '0;
  logic armed = 1'b0;
  logic walking;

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
    if (rst)
      walking <= 1'b0;
    else if (column_pop)
      walking <= !column_last;
  end

  always @(posedge clk) begin
    if (armed)
      never_dry_in_walk: assert (!(walking && !active_valid && anchor_count == 2'd0 && scans_in_flight == 2'd0 && !tally_busy && can_issue && !do_scan));
  end

endmodule

bind tsr_slice_issue tsr_walk_checks u_walk_checks (
  .clk             (clk),
  .rst             (rst),
  .column_pop      (column_pop),
  .column_last     (column_last),
  .active_valid    (active_valid),
  .anchor_count    (anchor_count),
  .scans_in_flight (scans_in_flight),
  .tally_busy      (tally_busy),
  .can_issue       (can_issue),
  .do_scan         (do_scan)
);
