// Column sequencer: per-slice walks of the column table with credit-based issue.
module tsr_sequencer
  import tsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic checks_on,             // assertions only

  // CODEWORD STATE
  input  logic admit,
  input  logic next_slot,
  output logic prefetch_done,

  // COLUMN TABLE COMMAND
  input  logic table_write,
  input  logic [7:0] table_column,
  input  logic [47:0] table_data,
  input  logic table_flush,

  // COLUMN ISSUE
  input  logic [SLICES-1:0] col_credit,   // registered at the top
  output logic [SLICES-1:0] col_valid,
  output logic [SLICES-1:0][7:0] col_index,
  output logic [SLICES-1:0][15:0] col_rows,
  output logic [SLICES-1:0][31:0] col_shifts,
  output logic [SLICES-1:0] col_slot,
  output logic [SLICES-1:0] col_last,
  output logic [SLICES-1:0] col_flush
);

  localparam int WALK_LENGTH = COLUMNS / SLICES;

  logic [SLICES-1:0][5:0] step;       // walk position, column = {step, slice}
  logic [SLICES-1:0][3:0] credit;
  logic [SLICES-1:0] walk_next;       // walking a codeword not yet admitted
  logic [SLICES-1:0] walk_slot;
  logic [SLICES-1:0][3:0] prefetched;
  logic [SLICES-1:0] eligible;

  logic [1:0] last_served;
  logic [1:0] pick;
  logic pick_valid;
  logic blocked;

  logic read_valid;
  logic [1:0] read_slice;
  logic [7:0] read_column;
  logic read_slot;
  logic read_last;

  logic sram_enable;
  logic [7:0] sram_address;
  logic [63:0] sram_read_data;

  // ROUND ROBIN
  // The table command owns the SRAM in the write cycle and the walks are
  // reset in the flush cycle, so no read is made in either.
  assign blocked = table_write | table_flush;

  for (genvar s = 0; s < SLICES; s++) begin : g_eligible
    assign eligible[s] = (credit[s] != 4'd0) & ~blocked;
  end

  always_comb begin
    pick = last_served;
    pick_valid = 1'b0;
    for (int i = SLICES; i >= 1; i--) begin
      if (eligible[2'(last_served + 2'(i))]) begin
        pick = 2'(last_served + 2'(i));
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 2'(SLICES - 1);
    end else if (pick_valid) begin
      last_served <= pick;
    end
  end

  // WALKS AND CREDITS
  for (genvar s = 0; s < SLICES; s++) begin : g_walk
    logic read_here;
    logic at_end;

    assign read_here = pick_valid & (pick == 2'(s));
    assign at_end = (step[s] == 6'(WALK_LENGTH - 1));

    always_ff @(posedge clk) begin
      if (rst) begin
        step[s] <= 6'd0;
        walk_next[s] <= 1'b1;
        walk_slot[s] <= 1'b0;
      end else if (table_flush) begin
        step[s] <= 6'd0;
        walk_next[s] <= 1'b1;
        walk_slot[s] <= next_slot;
      end else if (read_here & at_end) begin
        step[s] <= 6'd0;
        walk_next[s] <= 1'b1;
        walk_slot[s] <= ~walk_slot[s];
      end else begin
        if (read_here) begin
          step[s] <= step[s] + 6'd1;
        end
        if (admit) begin
          walk_next[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst | table_flush) begin
        credit[s] <= 4'(QUEUE_DEPTH);
      end else begin
        credit[s] <= credit[s] - 4'(read_here) + 4'(col_credit[s]);
      end
    end

    credit_bound: assert property (@(posedge clk) disable iff (!checks_on) credit[s] <= 4'(QUEUE_DEPTH));

    // PREFETCH COUNT
    always_ff @(posedge clk) begin
      if (rst | table_flush | admit) begin
        prefetched[s] <= 4'd0;
      end else if (read_here & walk_next[s] & (prefetched[s] != 4'(QUEUE_DEPTH))) begin
        prefetched[s] <= prefetched[s] + 4'd1;
      end
    end
  end

  // Counted at the read, and registered once more, so the last prefetched
  // column is issued before the offer can rise.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_done <= 1'b0;
    end else begin
      prefetch_done <= (prefetched[0] == 4'(QUEUE_DEPTH)) & (prefetched[1] == 4'(QUEUE_DEPTH)) & (prefetched[2] == 4'(QUEUE_DEPTH)) & (prefetched[3] == 4'(QUEUE_DEPTH)) & ~table_flush & ~admit;
    end
  end

  // COLUMN TABLE
  assign sram_enable = pick_valid | table_write;
  assign sram_address = table_write ? table_column : {step[pick], pick};

  tsr_sram_column u_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (table_write),
    .address    (sram_address),
    .write_data ({16'd0, table_data}),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_slice <= pick;
      read_column <= {step[pick], pick};
      read_slot <= walk_slot[pick];
      read_last <= (step[pick] == 6'(WALK_LENGTH - 1));
    end
  end

  // A flush must follow every column read before it, so the slice drops them.
  flush_after_reads: assert property (@(posedge clk) disable iff (!checks_on) ~(table_flush & read_valid));

  // ISSUE REGISTERS
  // One register set per slice, placed beside it.
  for (genvar s = 0; s < SLICES; s++) begin : g_issue
    logic issue_here;

    assign issue_here = read_valid & (read_slice == 2'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        col_valid[s] <= 1'b0;
        col_flush[s] <= 1'b0;
      end else begin
        col_valid[s] <= issue_here;
        col_flush[s] <= table_flush;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_here) begin
        col_index[s] <= read_column;
        col_rows[s] <= sram_read_data[47:32];
        col_shifts[s] <= sram_read_data[31:0];
        col_slot[s] <= read_slot;
        col_last[s] <= read_last;
      end
    end
  end

endmodule
