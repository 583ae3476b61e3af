// A false neighbour of the supply property, which the proof must refute.

// A column-table write refills the sequencer's credit count two cycles before
// its flush empties the queue, so across a flush the credits are not all held.
module tsr_supply_bad_checks (
  input logic clk,
  input logic rst,
  input logic [3:0] sequencer_credit,
  input logic read_valid,
  input logic [1:0] read_slice,
  input logic col_valid,
  input logic col_valid_q,
  input logic [3:0] queue_count,
  input logic queue_credit,
  input logic col_credit
);

  logic [3:0] reset_cycles = '0;
  logic armed = 1'b0;
  logic [3:0] reset_age = '0;
  logic [4:0] credits_held;

  always @(posedge clk) begin
    if (!rst)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles >= 4'd8)
      armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      reset_age <= '0;
    else if (reset_age != 4'd15)
      reset_age <= reset_age + 4'd1;
  end

  assign credits_held = 5'(sequencer_credit) + 5'(read_valid && read_slice == 2'd2) + 5'(col_valid) + 5'(col_valid_q) + 5'(queue_count) + 5'(queue_credit) + 5'(col_credit);

  always @(posedge clk) begin
    if (armed && reset_age >= 4'd4)
      credits_through_flush: assert (credits_held == 5'd8);
  end

endmodule

bind tsr_top tsr_supply_bad_checks u_supply_bad_checks (
  .clk              (clk),
  .rst              (rst),
  .sequencer_credit (u_sequencer.credit[2]),
  .read_valid       (u_sequencer.read_valid),
  .read_slice       (u_sequencer.read_slice),
  .col_valid        (col_valid[2]),
  .col_valid_q      (u_slice2.col_valid_q),
  .queue_count      (u_slice2.u_queue.count),
  .queue_credit     (u_slice2.u_queue.credit),
  .col_credit       (col_credit[2])
);
