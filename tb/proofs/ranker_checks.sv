// Property of the ranker behind one of its mutation survivors.

// The merge's compare for list slot 6 is worked out again with the term for
// the entry that moved down by four inverted. Slot 6 takes that entry only
// when four fresh matches ranked above it, one from every slice, and no
// slice matches in two consecutive cycles. Otherwise the inverted term adds
// a fresh match that outranks list entry 2 of the cycle before, which also
// outranks whatever slot 6 holds now, since the list is kept in rank order.
// The order of the list and the direct compare that the design asserts in
// simulation are proved beside it, because the induction needs them.
module tsr_ranker_checks (
  input logic clk,
  input logic rst,
  input logic [3:0] match_valid,
  input logic [3:0] fresh_valid,
  input logic [3:0] arrival_valid,
  input logic [15:0] rank_used,
  input logic [15:0][27:0] rank_key,
  input logic [3:0][27:0] fresh_key,
  input logic [15:0][4:0] source_entry,
  input logic [15:0][3:0] source_fresh,
  input logic [15:0][3:0] fresh_over_entry,
  input logic [3:0][3:0] fresh_over_fresh,
  input logic [15:0][3:0] fresh_above
);

  logic armed = 1'b0;
  logic [3:0] valid_before = '0;
  logic [3:0] inverted_term;

  always @(posedge clk) begin
    valid_before <= match_valid;
    if (rst)
      armed <= 1'b1;
  end

  // A slice issues at most one probe every second cycle at R = 2, so its
  // matches keep that spacing through the input and fresh registers.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always @(posedge clk) begin
      one_match_per_slot: assume (!(match_valid[s] && valid_before[s]));
      if (armed) begin
        arrivals_apart: assert (!(match_valid[s] && arrival_valid[s]));
        fresh_apart: assert (!(arrival_valid[s] && fresh_valid[s]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      inverted_term[j] = !source_entry[6][4] & fresh_over_entry[2][j];
      for (int m = 0; m < 4; m++)
        inverted_term[j] = inverted_term[j] | source_entry[6][m] & fresh_over_entry[6-m][j];
      for (int f = 0; f < 4; f++)
        inverted_term[j] = inverted_term[j] | source_fresh[6][f] & fresh_over_fresh[f][j];
    end
  end

  always @(posedge clk) begin
    if (armed)
      slot6_moved_by_four: assert (inverted_term == fresh_above[6]);
  end

  // LIST ORDER
  for (genvar i = 0; i < 15; i++) begin : g_order
    always @(posedge clk) begin
      if (armed) begin
        used_in_front: assert (rank_used[i] || !rank_used[i+1]);
        keys_in_order: assert (!rank_used[i+1] || rank_key[i] >= rank_key[i+1]);
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_compare
    for (genvar j = 0; j < 4; j++) begin : g_fresh
      always @(posedge clk) begin
        if (armed)
          compare_in_step: assert (fresh_above[i][j] == (fresh_valid[j] && (!rank_used[i] || fresh_key[j] > rank_key[i])));
      end
    end
  end

endmodule

bind tsr_ranker tsr_ranker_checks u_ranker_checks (
  .clk              (clk),
  .rst              (rst),
  .match_valid      (match_valid),
  .fresh_valid      (fresh_valid),
  .arrival_valid    (arrival_valid),
  .rank_used        (rank_used),
  .rank_key         ({rank_entry[15].key, rank_entry[14].key, rank_entry[13].key, rank_entry[12].key,
                      rank_entry[11].key, rank_entry[10].key, rank_entry[9].key, rank_entry[8].key,
                      rank_entry[7].key, rank_entry[6].key, rank_entry[5].key, rank_entry[4].key,
                      rank_entry[3].key, rank_entry[2].key, rank_entry[1].key, rank_entry[0].key}),
  .fresh_key        ({fresh_entry[3].key, fresh_entry[2].key, fresh_entry[1].key, fresh_entry[0].key}),
  .source_entry     (source_entry),
  .source_fresh     (source_fresh),
  .fresh_over_entry (fresh_over_entry),
  .fresh_over_fresh (fresh_over_fresh),
  .fresh_above      (fresh_above)
);
