// A false neighbour of the ranker property, which the proof must refute.

// Inverting the term of the entry that stays in slot 6 does change the
// compare, because a fresh match often outranks some entries and not others.
module tsr_ranker_bad_checks (
  input logic clk,
  input logic rst,
  input logic [15:0][4:0] source_entry,
  input logic [15:0][3:0] source_fresh,
  input logic [15:0][3:0] fresh_over_entry,
  input logic [3:0][3:0] fresh_over_fresh,
  input logic [15:0][3:0] fresh_above
);

  logic armed = 1'b0;
  logic [3:0] inverted_term;

  always @(posedge clk) begin
    if (rst)
      armed <= 1'b1;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      inverted_term[j] = !source_entry[6][0] & fresh_over_entry[6][j];
      for (int m = 1; m <= 4; m++)
        inverted_term[j] = inverted_term[j] | source_entry[6][m] & fresh_over_entry[6-m][j];
      for (int f = 0; f < 4; f++)
        inverted_term[j] = inverted_term[j] | source_fresh[6][f] & fresh_over_fresh[f][j];
    end
  end

  always @(posedge clk) begin
    if (armed)
      slot6_kept_inverted: assert (inverted_term == fresh_above[6]);
  end

endmodule

bind tsr_ranker tsr_ranker_bad_checks u_ranker_bad_checks (
  .clk              (clk),
  .rst              (rst),
  .source_entry     (source_entry),
  .source_fresh     (source_fresh),
  .fresh_over_entry (fresh_over_entry),
  .fresh_over_fresh (fresh_over_fresh),
  .fresh_above      (fresh_above)
);
