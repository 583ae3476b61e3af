// Properties of the column supply to slice 2 inside the engine, behind top mutant 102.

// With its last-column flag inverted, slice 2 raises end_pending at the first
// column of a walk, so its end token could leave early only at a moment in a
// walk when it has nothing queued, active, in the rotators or in the tally.
// The conditions that rule such a moment out are asserted as one property,
// so that the engine proves them as one invariant: every credit of the
// slice's queue is held somewhere between the sequencer and the queue, a
// walk lies inside a codeword, the column at the head of the queue in a walk
// has its slot full, and once the sequencer has read the walk's last column
// that column is still on its way.
module tsr_supply_checks (
  input logic clk,
  input logic rst,
  input logic slice_rst,
  input logic table_flush,
  input logic in_progress,
  input logic [3:0] sequencer_credit,
  input logic read_valid,
  input logic [1:0] read_slice,
  input logic pick_valid,
  input logic [1:0] pick,
  input logic [5:0] step,
  input logic walk_next,
  input logic col_valid,
  input logic col_valid_q,
  input logic [3:0] queue_count,
  input logic queue_credit,
  input logic col_credit,
  input logic column_valid,
  input logic column_slot,
  input logic column_pop,
  input logic column_last,
  input logic [1:0] slot_full,
  input logic active_valid,
  input logic [1:0] anchor_count,
  input logic [1:0] scans_in_flight,
  input logic tally_busy,
  input logic can_issue,
  input logic do_scan
);

  logic [3:0] reset_cycles = '0;
  logic armed = 1'b0;
  logic [3:0] reset_age = '0;
  logic [3:0] flush_age = '0;
  logic walking;
  logic last_on_its_way;
  logic [4:0] credits_held;
  logic settled;
  logic dry;

  // Armed after a full reset
  always @(posedge clk) begin
    if (!rst)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles >= 4'd8)
      armed <= 1'b1;
  end

  // The slice's reset lags the top's by two flops, and a flush reaches the
  // queue two cycles after the sequencer, so the invariants skip four
  // cycles after either.
  always @(posedge clk) begin
    if (rst)
      reset_age <= '0;
    else if (reset_age != 4'd15)
      reset_age <= reset_age + 4'd1;
    if (table_flush)
      flush_age <= '0;
    else if (flush_age != 4'd15)
      flush_age <= flush_age + 4'd1;
  end

  always @(posedge clk) begin
    if (slice_rst)
      walking <= 1'b0;
    else if (column_pop)
      walking <= !column_last;
  end

  always @(posedge clk) begin
    if (rst || slice_rst || table_flush)
      last_on_its_way <= 1'b0;
    else if (pick_valid && pick == 2'd2 && step == 6'd35)
      last_on_its_way <= 1'b1;
    else if (column_pop && column_last)
      last_on_its_way <= 1'b0;
  end

  assign credits_held = 5'(sequencer_credit) + 5'(read_valid && read_slice == 2'd2) + 5'(col_valid) + 5'(col_valid_q) + 5'(queue_count) + 5'(queue_credit) + 5'(col_credit);
  assign settled = reset_age >= 4'd4 && flush_age >= 4'd4;
  assign dry = !active_valid && anchor_count == 2'd0 && scans_in_flight == 2'd0 && !tally_busy && can_issue && !do_scan;

  always @(posedge clk) begin
    if (armed)
      supply_in_walk: assert (!(walking && dry)
        && (!settled || credits_held == 5'd8)
        && (reset_age < 4'd4 || !walking || in_progress)
        && (reset_age < 4'd4 || !walking || !column_valid || slot_full[column_slot])
        && (!settled || !walking || !walk_next || last_on_its_way));
  end

endmodule

bind tsr_top tsr_supply_checks u_supply_checks (
  .clk              (clk),
  .rst              (rst),
  .slice_rst        (u_slice2.rst_q),
  .table_flush      (table_flush),
  .in_progress      (in_progress),
  .sequencer_credit (u_sequencer.credit[2]),
  .read_valid       (u_sequencer.read_valid),
  .read_slice       (u_sequencer.read_slice),
  .pick_valid       (u_sequencer.pick_valid),
  .pick             (u_sequencer.pick),
  .step             (u_sequencer.step[2]),
  .walk_next        (u_sequencer.walk_next[2]),
  .col_valid        (col_valid[2]),
  .col_valid_q      (u_slice2.col_valid_q),
  .queue_count      (u_slice2.u_queue.count),
  .queue_credit     (u_slice2.u_queue.credit),
  .col_credit       (col_credit[2]),
  .column_valid     (u_slice2.u_issue.column_valid),
  .column_slot      (u_slice2.u_issue.column_slot),
  .column_pop       (u_slice2.u_issue.column_pop),
  .column_last      (u_slice2.u_issue.column_last),
  .slot_full        (u_slice2.u_issue.slot_full),
  .active_valid     (u_slice2.u_issue.active_valid),
  .anchor_count     (u_slice2.u_issue.anchor_count),
  .scans_in_flight  (u_slice2.u_issue.scans_in_flight),
  .tally_busy       (u_slice2.u_issue.tally_busy),
  .can_issue        (u_slice2.u_issue.can_issue),
  .do_scan          (u_slice2.u_issue.do_scan)
);
