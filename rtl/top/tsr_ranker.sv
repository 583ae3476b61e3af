// Keeps the sixteen greatest matches of the open codeword in rank order.
module tsr_ranker (
  input  logic clk,
  input  logic rst,
  input  logic checks_on,             // assertions only
  input  logic open_codeword,
  input  logic [3:0] match_valid,
  input  logic [3:0] match_end,
  input  logic [3:0][11:0] match_weight,
  input  logic [3:0][7:0] match_column,
  input  logic [3:0][7:0] match_offset,
  input  logic [3:0][2:0] match_count,
  input  logic [3:0][95:0] match_vars,
  input  logic [3:0][13:0] match_dropped,
  output logic list_free,
  output logic close_pulse,
  output logic [3:0][13:0] close_dropped,
  output logic list_valid,
  input  logic list_ready,
  output logic [15:0] list_used,
  output logic [15:0][2:0] list_count,
  output logic [15:0][95:0] list_vars
);

  import tsr_pkg::*;

  // The key orders matches by weight, then by lower column, then by lower
  // offset, so a greater key always ranks first.
  typedef struct packed {
    logic [27:0] key;
    logic [2:0] count;
    logic [95:0] vars;
  } entry_t;

  // INPUT REGISTERS
  logic [SLICES-1:0] arrival_valid;
  logic [SLICES-1:0] arrival_end;
  logic [SLICES-1:0][11:0] arrival_weight;
  logic [SLICES-1:0][7:0] arrival_column;
  logic [SLICES-1:0][7:0] arrival_offset;
  logic [SLICES-1:0][2:0] arrival_count;
  logic [SLICES-1:0][95:0] arrival_vars;
  logic [SLICES-1:0][13:0] arrival_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= '0;
      arrival_end <= '0;
    end else begin
      arrival_valid <= match_valid;
      arrival_end <= match_end;
    end
  end

  always_ff @(posedge clk) begin
    arrival_weight <= match_weight;
    arrival_column <= match_column;
    arrival_offset <= match_offset;
    arrival_count <= match_count;
    arrival_vars <= match_vars;
    arrival_dropped <= match_dropped;
  end

  // LIST AND FRESH REGISTERS
  entry_t [RANK_DEPTH-1:0] rank_entry;
  logic [RANK_DEPTH-1:0] rank_used;
  logic [RANK_DEPTH-1:0][SLICES:0] source_entry;              // [k][m]: slot k took list entry k-m
  logic [RANK_DEPTH-1:0][SLICES-1:0] source_fresh;            // [k][j]: slot k took fresh match j
  entry_t [SLICES-1:0] fresh_entry;
  logic [SLICES-1:0] fresh_valid;                             // assertions only
  logic [SLICES-1:0][SLICES-1:0] fresh_order;                 // [a][b]: a ranks above b, for a < b
  logic [RANK_DEPTH-1:0][SLICES-1:0] fresh_over_entry;        // [i][j]: j outranks entry i before the merge
  logic [SLICES-1:0][SLICES-1:0] fresh_over_fresh;            // [f][j]: j outranks the match merged from f

  // ARRIVAL COMPARES
  entry_t [SLICES-1:0] arrival_entry;
  logic [SLICES-1:0][SLICES-1:0] arrival_order;
  logic [RANK_DEPTH-1:0][SLICES-1:0] arrival_over_entry;
  logic [SLICES-1:0][SLICES-1:0] arrival_over_fresh;

  always_comb begin
    for (int a = 0; a < SLICES; a++) begin
      arrival_entry[a].key = {arrival_weight[a], ~arrival_column[a], ~arrival_offset[a]};
      arrival_entry[a].count = arrival_count[a];
      arrival_entry[a].vars = arrival_vars[a];
    end
  end

  // Invalid arrivals rank below valid ones, and equal keys fall back to the
  // slice number, so the ranks always form a permutation.
  always_comb begin
    arrival_order = '0;
    for (int a = 0; a < SLICES; a++) begin
      for (int b = a + 1; b < SLICES; b++) begin
        arrival_order[a][b] = arrival_valid[a] && (!arrival_valid[b] || arrival_entry[a].key >= arrival_entry[b].key);
      end
    end
  end

  // The arrivals are compared with the list and with the fresh matches while
  // those are merged, a cycle ahead of their own merge. Every list slot then
  // holds one of the compared entries, so the merge picks the result by the
  // slot's source instead of comparing keys. On equal keys the older match
  // stays ahead. An arrival that is invalid or meets a reset outranks
  // nothing, and a valid one outranks a free entry and every entry of a list
  // that is emptied at this edge.
  always_comb begin
    for (int a = 0; a < SLICES; a++) begin
      for (int i = 0; i < RANK_DEPTH; i++) begin
        arrival_over_entry[i][a] = !rst && arrival_valid[a] && (open_codeword || !rank_used[i] || arrival_entry[a].key > rank_entry[i].key);
      end
      for (int f = 0; f < SLICES; f++) begin
        arrival_over_fresh[f][a] = !rst && arrival_valid[a] && (open_codeword || arrival_entry[a].key > fresh_entry[f].key);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid <= '0;
    end else begin
      fresh_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    fresh_entry <= arrival_entry;
    fresh_order <= arrival_order;
    fresh_over_entry <= arrival_over_entry;
    fresh_over_fresh <= arrival_over_fresh;
  end

  // FRESH RANKS
  logic [SLICES-1:0][1:0] fresh_rank;                         // [j]: fresh matches that outrank j
  logic [RANK_DEPTH-1:0][SLICES-1:0] fresh_above;             // [i][j]: fresh j ranks above entry i
  logic [RANK_DEPTH-1:0][SLICES-1:0] rank_above;              // [i][r]: the fresh match of rank r ranks above entry i

  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      fresh_rank[j] = '0;
      for (int b = 0; b < j; b++) begin
        fresh_rank[j] = fresh_rank[j] + 2'(fresh_order[b][j]);
      end
      for (int b = j + 1; b < SLICES; b++) begin
        fresh_rank[j] = fresh_rank[j] + 2'(!fresh_order[j][b]);
      end
    end
  end

  always_comb begin
    fresh_above = '0;
    for (int i = 0; i < RANK_DEPTH; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        for (int m = 0; m <= SLICES; m++) begin
          if (i >= m) begin
            fresh_above[i][j] = fresh_above[i][j] | source_entry[i][m] & fresh_over_entry[i-m][j];
          end
        end
        for (int f = 0; f < SLICES; f++) begin
          fresh_above[i][j] = fresh_above[i][j] | source_fresh[i][f] & fresh_over_fresh[f][j];
        end
      end
    end
  end

  // The fresh matches above an entry are always the best ranked ones, so
  // each row of rank_above is a thermometer code.
  always_comb begin
    rank_above = '0;
    for (int i = 0; i < RANK_DEPTH; i++) begin
      for (int r = 0; r < SLICES; r++) begin
        for (int j = 0; j < SLICES; j++) begin
          if (fresh_rank[j] == 2'(r) && fresh_above[i][j]) begin
            rank_above[i][r] = 1'b1;
          end
        end
      end
    end
  end

  // MERGE INTO THE LIST
  logic [RANK_DEPTH-1:0][SLICES:0] take_entry;
  logic [RANK_DEPTH-1:0][SLICES-1:0] take_fresh;
  entry_t [RANK_DEPTH-1:0] merged_entry;
  logic [RANK_DEPTH-1:0] merged_used;

  // Entry i moves down by the number of fresh matches above it. Fresh match
  // j lands below the entries above it and the fresh matches that outrank it.
  always_comb begin
    take_entry = '0;
    take_fresh = '0;
    for (int k = 0; k < RANK_DEPTH; k++) begin
      take_entry[k][0] = !rank_above[k][0];
      for (int m = 1; m < SLICES; m++) begin
        if (k >= m) begin
          take_entry[k][m] = rank_above[k-m][m-1] && !rank_above[k-m][m];
        end
      end
      if (k >= SLICES) begin
        take_entry[k][SLICES] = rank_above[k-SLICES][SLICES-1];
      end
      for (int j = 0; j < SLICES; j++) begin
        for (int r = 0; r < SLICES; r++) begin
          if (k == r) begin
            if (fresh_rank[j] == 2'(r) && fresh_above[0][j]) begin
              take_fresh[k][j] = 1'b1;
            end
          end else if (k > r) begin
            if (fresh_rank[j] == 2'(r) && fresh_above[k-r][j] && !fresh_above[k-r-1][j]) begin
              take_fresh[k][j] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    merged_entry = '0;
    merged_used = '0;
    for (int k = 0; k < RANK_DEPTH; k++) begin
      for (int m = 0; m <= SLICES; m++) begin
        if (k >= m) begin
          if (take_entry[k][m]) begin
            merged_entry[k] = merged_entry[k] | rank_entry[k-m];
            merged_used[k] = merged_used[k] | rank_used[k-m];
          end
        end
      end
      for (int j = 0; j < SLICES; j++) begin
        if (take_fresh[k][j]) begin
          merged_entry[k] = merged_entry[k] | fresh_entry[j];
          merged_used[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || open_codeword) begin
      rank_used <= '0;
    end else begin
      rank_used <= merged_used;
    end
  end

  always_ff @(posedge clk) begin
    rank_entry <= merged_entry;
    source_entry <= take_entry;
    source_fresh <= take_fresh;
  end

  always_comb begin
    for (int i = 0; i < RANK_DEPTH; i++) begin
      list_count[i] = rank_entry[i].count;
      list_vars[i] = rank_entry[i].vars;
    end
  end

  assign list_used = rank_used;

  // CLOSE
  logic codeword_open;
  logic [SLICES-1:0] slice_ended;
  logic closing;
  logic [SLICES-1:0][13:0] ended_dropped;

  // The close waits one cycle after the last end so that the matches that
  // arrived with it have passed the merge.
  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_open <= 1'b0;
      slice_ended <= '0;
      closing <= 1'b0;
      close_pulse <= 1'b0;
      list_valid <= 1'b0;
    end else begin
      closing <= codeword_open && |arrival_end && &(slice_ended | arrival_end);
      close_pulse <= closing;

      if (open_codeword) begin
        codeword_open <= 1'b1;
        slice_ended <= '0;
      end else begin
        if (closing) begin
          codeword_open <= 1'b0;
        end
        slice_ended <= slice_ended | arrival_end;
      end

      if (closing) begin
        list_valid <= 1'b1;
      end else if (list_ready) begin
        list_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (arrival_end[s]) begin
        ended_dropped[s] <= arrival_dropped[s];
      end
    end
    if (closing) begin
      close_dropped <= ended_dropped;
    end
  end

  assign list_free = !codeword_open && !list_valid;

  // PROTOCOL ASSERTIONS
  open_while_busy : assert property (@(posedge clk) disable iff (!checks_on)
    !open_codeword || !codeword_open && !list_valid);

  // The registered compare must agree with a direct compare of the keys.
  for (genvar i = 0; i < RANK_DEPTH; i++) begin : g_entry_checks
    for (genvar j = 0; j < SLICES; j++) begin : g_fresh
      compare_in_step : assert property (@(posedge clk) disable iff (!checks_on)
        fresh_above[i][j] == (fresh_valid[j] && (!rank_used[i] || fresh_entry[j].key > rank_entry[i].key)));
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_checks
    match_outside_codeword : assert property (@(posedge clk) disable iff (!checks_on)
      !arrival_valid[s] || codeword_open && !slice_ended[s]);

    end_outside_codeword : assert property (@(posedge clk) disable iff (!checks_on)
      !arrival_end[s] || codeword_open && !slice_ended[s]);
  end

endmodule
