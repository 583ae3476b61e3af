// Properties of the rescue slice behind three of its mutation survivors and one of the top's.

// ANCHOR-VECTOR QUEUE
// Two scan results never arrive in consecutive cycles, and none arrives in
// the cycle after a reset, so the count stage always reads the entry that
// the previous result was written to. No flop samples an entry in the cycle
// in which it is written.
module tsr_anchor_checks (
  input logic clk,
  input logic rst,
  input logic scan_done,
  input logic pop,
  input logic [0:0] write_pointer,
  input logic [0:0] read_pointer,
  input logic count0_valid,
  input logic [0:0] count0_entry
);

  logic armed = 1'b0;
  logic scan_done_before;
  logic rst_before;

  always @(posedge clk) begin
    scan_done_before <= scan_done;
    rst_before <= rst;
    if (rst)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed) begin
      results_apart: assert (!(scan_done && scan_done_before));
      result_after_reset: assert (!(scan_done && rst_before));
      head_not_written: assert (!(scan_done && pop && write_pointer == read_pointer));
      count_not_written: assert (!(scan_done && count0_valid && write_pointer == count0_entry));
    end
  end

endmodule

bind tsr_slice_anchor tsr_anchor_checks u_anchor_checks (
  .clk           (clk),
  .rst           (rst),
  .scan_done     (scan_done),
  .pop           (pop),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer),
  .count0_valid  (count0_valid),
  .count0_entry  (count0_entry)
);

// ISSUE REGISTERS
// The scan flag is read only in the two cycles of a rotator slot, and by
// then it has been loaded since the last reset, so its reset value is never
// seen. The copy of the rotator's second-cycle flag is its own flop, with the
// same reset.
module tsr_issue_checks (
  input logic clk,
  input logic rst,
  input logic do_issue,
  input logic do_scan,
  input logic issue_valid,
  input logic issue_scan
);

  logic armed = 1'b0;
  logic second;
  logic scan_reset_high;

  always @(posedge clk) begin
    if (rst)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      scan_reset_high <= 1'b1;
    end else begin
      second <= issue_valid;
      if (do_issue)
        scan_reset_high <= do_scan;
    end
  end

  always @(posedge clk) begin
    if (armed) begin
      scan_flag_loaded: assert (!(issue_valid || second) || scan_reset_high == issue_scan);
    end
  end

endmodule

bind tsr_slice_issue tsr_issue_checks u_issue_checks (
  .clk         (clk),
  .rst         (rst),
  .do_issue    (do_issue),
  .do_scan     (do_scan),
  .issue_valid (issue_valid),
  .issue_scan  (issue_scan)
);

// MATCH REGISTER
// A slice issues at most one probe every second cycle, so it never reports
// matches in two consecutive cycles. The ranker's proof assumes this.
module tsr_match_checks (
  input logic clk,
  input logic rst,
  input logic match_valid
);

  logic armed = 1'b0;
  logic match_before;

  always @(posedge clk) begin
    match_before <= match_valid;
    if (rst)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (armed)
      matches_apart: assert (!(match_valid && match_before));
  end

endmodule

bind tsr_slice_lookup tsr_match_checks u_match_checks (
  .clk         (clk),
  .rst         (rst),
  .match_valid (match_valid)
);
