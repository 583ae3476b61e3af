// Keeps the sixteen greatest matches of the open codeword in rank order.
module tsr_ranker (
  input  logic clk,
  input  logic rst,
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

  // SORT THE ARRIVALS
  entry_t [SLICES-1:0] arrival_entry;
  logic [SLICES-1:0][SLICES-1:0] arrival_above;  // [a][b]: a ranks above b
  logic [SLICES-1:0][1:0] arrival_rank;
  entry_t [SLICES-1:0] sorted_entry;
  logic [SLICES-1:0] sorted_valid;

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
    arrival_above = '0;
    for (int a = 0; a < SLICES; a++) begin
      for (int b = a + 1; b < SLICES; b++) begin
        arrival_above[a][b] = {arrival_valid[a], arrival_entry[a].key} >= {arrival_valid[b], arrival_entry[b].key};
        arrival_above[b][a] = !arrival_above[a][b];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < SLICES; a++) begin
      arrival_rank[a] = '0;
      for (int b = 0; b < SLICES; b++) begin
        if (b != a) begin
          arrival_rank[a] = arrival_rank[a] + {1'b0, arrival_above[b][a]};
        end
      end
    end
  end

  always_comb begin
    sorted_entry = '0;
    sorted_valid = '0;
    for (int k = 0; k < SLICES; k++) begin
      for (int a = 0; a < SLICES; a++) begin
        if (arrival_rank[a] == k[1:0]) begin
          sorted_entry[k] = sorted_entry[k] | arrival_entry[a];
          sorted_valid[k] = sorted_valid[k] | arrival_valid[a];
        end
      end
    end
  end

  // FRESH REGISTERS
  entry_t [SLICES-1:0] fresh_entry;
  logic [SLICES-1:0] fresh_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid <= '0;
    end else begin
      fresh_valid <= sorted_valid;
    end
  end

  always_ff @(posedge clk) begin
    fresh_entry <= sorted_entry;
  end

  // MERGE INTO THE LIST
  entry_t [RANK_DEPTH-1:0] rank_entry;
  logic [RANK_DEPTH-1:0] rank_used;
  logic [RANK_DEPTH-1:0][SLICES-1:0] fresh_above;  // [i][j]: fresh j ranks above entry i
  entry_t [RANK_DEPTH-1:0] merged_entry;
  logic [RANK_DEPTH-1:0] merged_used;

  // A free list entry ranks below every valid fresh match, and on equal keys
  // the list entry stays ahead, which keeps both relations monotonic.
  always_comb begin
    for (int i = 0; i < RANK_DEPTH; i++) begin
      for (int j = 0; j < SLICES; j++) begin
        fresh_above[i][j] = fresh_valid[j] && (!rank_used[i] || fresh_entry[j].key > rank_entry[i].key);
      end
    end
  end

  // Entry i moves down by the number of fresh matches above it, and fresh
  // match j lands below the entries above it. Both counts are thermometer
  // codes, so each output slot picks the candidate at the edge of its code.
  logic [RANK_DEPTH-1:0][SLICES+1:0] fresh_edge;
  logic [SLICES-1:0][RANK_DEPTH:0] entry_edge;

  always_comb begin
    for (int i = 0; i < RANK_DEPTH; i++) begin
      fresh_edge[i] = {1'b0, fresh_above[i], 1'b1};
    end
    for (int j = 0; j < SLICES; j++) begin
      entry_edge[j][0] = 1'b1;
      for (int i = 0; i < RANK_DEPTH; i++) begin
        entry_edge[j][i+1] = !fresh_above[i][j];
      end
    end
  end

  always_comb begin
    merged_entry = '0;
    merged_used = '0;
    for (int k = 0; k < RANK_DEPTH; k++) begin
      for (int m = 0; m <= SLICES; m++) begin
        if (k >= m) begin
          if (fresh_edge[k-m][m] && !fresh_edge[k-m][m+1]) begin
            merged_entry[k] = merged_entry[k] | rank_entry[k-m];
            merged_used[k] = merged_used[k] | rank_used[k-m];
          end
        end
      end
      for (int j = 0; j < SLICES; j++) begin
        if (k >= j) begin
          if (entry_edge[j][k-j] && fresh_above[k-j][j]) begin
            merged_entry[k] = merged_entry[k] | fresh_entry[j];
            merged_used[k] = merged_used[k] | fresh_valid[j];
          end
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
  open_while_busy : assert property (@(posedge clk) disable iff (rst)
    !open_codeword || !codeword_open && !list_valid);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_checks
    match_outside_codeword : assert property (@(posedge clk) disable iff (rst)
      !arrival_valid[s] || codeword_open && !slice_ended[s]);

    end_outside_codeword : assert property (@(posedge clk) disable iff (rst)
      !arrival_end[s] || codeword_open && !slice_ended[s]);
  end

endmodule
