// Merges the ranked variable lists into column masks and streams them in order.
module tsr_mask_builder (
  input  logic clk,
  input  logic rst,
  input  logic checks_on,             // assertions only
  input  logic scan_en,
  input  logic list_valid,
  output logic list_ready,
  input  logic [15:0] list_used,
  input  logic [15:0][2:0] list_count,
  input  logic [15:0][95:0] list_vars,
  output logic mask_valid,
  input  logic mask_ready,
  output logic [255:0] mask_data,
  output logic [7:0] mask_column,
  output logic mask_last
);

  import tsr_pkg::*;

  localparam int LISTS = RANK_DEPTH;
  localparam int BITMAP_NODES = 256;

  // BUFFER STATE
  logic [1:0] buffer_busy;                     // holds a codeword not yet streamed out
  logic [1:0] buffer_done;                     // merge of that codeword finished
  logic [1:0] buffer_empty;                    // owes the empty beat
  logic [1:0][7:0] buffer_last_column;
  logic [1:0][COLUMNS-1:0] buffer_bitmap;      // masks written and not yet streamed
  logic head_buffer;                           // buffer of the codeword now streaming
  logic merge_buffer;                          // buffer of the codeword now merging

  logic merging;
  logic take;

  assign list_ready = !merging && !buffer_busy[merge_buffer];
  assign take = list_valid && list_ready;

  // LIST COPY
  logic copy_clk;
  logic [LISTS-1:0][MAX_VARS-1:0][7:0] copy_offsets;
  logic [LISTS-1:0][MAX_VARS-1:1][7:0] copy_columns;  // column 0 goes to the head
  logic [LISTS-1:0][2:0] copy_length;

  tsr_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < LISTS; i++) begin
      for (int v = 0; v < MAX_VARS; v++) begin
        copy_offsets[i][v] <= list_vars[i][16*v +: 8];
      end
      for (int v = 1; v < MAX_VARS; v++) begin
        copy_columns[i][v] <= list_vars[i][16*v+8 +: 8];
      end
      if (!list_used[i]) begin
        copy_length[i] <= 3'd0;
      end else if (list_count[i] > 3'(MAX_VARS)) begin
        copy_length[i] <= 3'(MAX_VARS);
      end else begin
        copy_length[i] <= list_count[i];
      end
    end
  end

  // LIST HEADS
  logic [LISTS-1:0][2:0] head_position;
  logic [LISTS-1:0][7:0] head_column;
  logic [LISTS-1:0][7:0] head_offset;
  logic [LISTS-1:0] head_live;                 // head is a variable below column 144
  logic [LISTS-1:0] head_active;
  logic [LISTS-1:0][7:0] next_column;
  logic [LISTS-1:0] next_live;

  // Lists are sorted by column, so the first variable at column 144 or
  // above ends its list. The head column is held in a register and the one
  // after it is looked up while it waits, which keeps the copy's select out
  // of the comparisons.
  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      head_offset[i] = '0;
      next_column[i] = '0;
      for (int v = 0; v < MAX_VARS; v++) begin
        if (head_position[i] == 3'(v)) begin
          head_offset[i] = copy_offsets[i][v];
        end
      end
      for (int v = 1; v < MAX_VARS; v++) begin
        if (head_position[i] == 3'(v - 1)) begin
          next_column[i] = copy_columns[i][v];
        end
      end
      next_live[i] = 4'(head_position[i]) + 4'd1 < 4'(copy_length[i]) && next_column[i] < 8'(COLUMNS);
      head_active[i] = merging && head_live[i];
    end
  end

  // SMALLEST HEAD
  logic [LISTS-1:0][LISTS-1:0] head_before;    // [a][b]: head a goes before head b
  logic [LISTS-1:0] head_winner;
  logic [7:0] winner_column;
  logic [7:0] winner_offset;

  always_comb begin
    head_before = '0;
    for (int a = 0; a < LISTS; a++) begin
      for (int b = a + 1; b < LISTS; b++) begin
        head_before[a][b] = head_column[a] <= head_column[b];
        head_before[b][a] = !head_before[a][b];
      end
    end
  end

  always_comb begin
    winner_column = '0;
    winner_offset = '0;
    for (int a = 0; a < LISTS; a++) begin
      head_winner[a] = head_active[a];
      for (int b = 0; b < LISTS; b++) begin
        if (b != a && head_active[b] && head_before[b][a]) begin
          head_winner[a] = 1'b0;
        end
      end
      if (head_winner[a]) begin
        winner_column = winner_column | head_column[a];
        winner_offset = winner_offset | head_offset[a];
      end
    end
  end

  // VARIABLE REGISTER
  logic select_variable;
  logic select_end;
  logic end_sent;
  logic variable_valid;
  logic variable_end;
  logic [7:0] variable_column;
  logic [7:0] variable_offset;
  logic variable_taken;
  logic variable_load;

  assign select_variable = |head_active;
  assign select_end = merging && !end_sent && !select_variable;
  assign variable_load = !variable_valid || variable_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      variable_valid <= 1'b0;
      variable_end <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      if (variable_load) begin
        variable_valid <= select_variable || select_end;
        variable_end <= select_end;
      end
      if (take) begin
        end_sent <= 1'b0;
      end else if (variable_load && select_end) begin
        end_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (variable_load) begin
      variable_column <= winner_column;
      variable_offset <= winner_offset;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LISTS; i++) begin
      if (take) begin
        head_position[i] <= '0;
        head_column[i] <= list_vars[i][15:8];
        head_live[i] <= list_used[i] && list_count[i] != 3'd0 && list_vars[i][15:8] < 8'(COLUMNS);
      end else if (variable_load && head_winner[i]) begin
        head_position[i] <= head_position[i] + 3'd1;
        head_column[i] <= next_column[i];
        head_live[i] <= next_live[i];
      end
    end
  end

  // ACCUMULATOR
  logic accumulator_valid;
  logic [7:0] accumulator_column;
  logic [255:0] accumulator_mask;
  logic same_column;
  logic flush_needed;
  logic flush_direct;
  logic flush_write;
  logic empty_end;
  logic direct_open;
  logic port_free;

  // A finished mask goes straight to the output when its codeword is at the
  // head of the stream and nothing of it waits in the buffer, otherwise it
  // is written to the buffer. The write waits while a replay read holds the
  // port.
  assign same_column = accumulator_valid && variable_column == accumulator_column;
  assign flush_needed = variable_valid && accumulator_valid && (variable_end || !same_column);
  assign flush_direct = flush_needed && direct_open;
  assign flush_write = flush_needed && !direct_open && port_free;
  assign empty_end = variable_valid && variable_end && !accumulator_valid;
  assign variable_taken = variable_valid && (!flush_needed || flush_direct || flush_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_valid <= 1'b0;
    end else if (variable_taken) begin
      accumulator_valid <= !variable_end;
    end
  end

  always_ff @(posedge clk) begin
    if (variable_taken && !variable_end) begin
      accumulator_column <= variable_column;
      for (int b = 0; b < 256; b++) begin
        accumulator_mask[b] <= (same_column && accumulator_mask[b]) || variable_offset == 8'(b);
      end
    end
  end

  // MERGE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      merging <= 1'b0;
      merge_buffer <= 1'b0;
    end else if (take) begin
      merging <= 1'b1;
    end else if (variable_taken && variable_end) begin
      merging <= 1'b0;
      merge_buffer <= !merge_buffer;
    end
  end

  // REPLAY SELECT
  logic [1:0] replay_pending;                  // buffer has a column to replay
  logic [1:0][7:0] replay_next;                // its lowest pending column
  logic [1:0] later_any;
  logic [1:0][7:0] later_column;
  logic head_pending;
  logic [7:0] replay_column;
  logic replay_issue;

  assign head_pending = replay_pending[head_buffer];
  assign replay_column = replay_next[head_buffer];

  logic skid_valid;
  logic replay_inflight;
  logic replay_buffer;
  logic [7:0] replay_inflight_column;
  logic replay_last;
  logic replay_accept;
  logic replay_restore;

  // A read is only started while the skid register is free. Its data is
  // dropped when the skid register has filled in the meantime, and the
  // column is marked pending again. The drop ignores mask_ready, which
  // keeps the late port input off the bitmap.
  assign replay_issue = head_pending && !skid_valid;
  assign direct_open = head_buffer == merge_buffer && !head_pending && !skid_valid && !replay_inflight;
  assign port_free = !(replay_issue && head_buffer == merge_buffer);

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_inflight <= 1'b0;
    end else begin
      replay_inflight <= replay_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_issue) begin
      replay_buffer <= head_buffer;
      replay_inflight_column <= replay_column;
      replay_last <= buffer_done[head_buffer] && replay_column == buffer_last_column[head_buffer];
    end
  end

  // LOWEST PENDING COLUMN
  // Each buffer holds its lowest pending column in a register, and the one
  // after it is found ahead by a search of the bitmap. Masks are
  // written in ascending column order and a restored column was the lowest
  // when it was read, so a write replaces the held column only in an empty
  // buffer and a restore always replaces it. A buffer is never written and
  // read in the same cycle, because the read holds the port.
  for (genvar b = 0; b < 2; b++) begin : g_replay
    logic issued;
    logic written;
    logic restored;
    logic [BITMAP_NODES-1:0] node_any;
    logic [BITMAP_NODES-1:0] node_many;
    logic [BITMAP_NODES-1:0][7:0] node_first;
    logic [BITMAP_NODES-1:0][7:0] node_second;
    logic pending;
    logic [7:0] lowest;

    assign issued = replay_issue && head_buffer == 1'(b);
    assign written = flush_write && merge_buffer == 1'(b);
    assign restored = replay_restore && replay_buffer == 1'(b);

    // Binary tree keeping the two lowest columns below each node. Every
    // column of a left child is below every column of its right child.
    always_comb begin
      node_any = BITMAP_NODES'(buffer_bitmap[b]);
      node_many = '0;
      node_first = '0;
      node_second = '0;
      for (int level = 0; level < 8; level++) begin
        for (int n = 0; n < (BITMAP_NODES >> (level + 1)); n++) begin
          if (node_many[2*n]) begin
            node_second[n] = node_second[2*n];
          end else if (node_any[2*n]) begin
            node_second[n] = node_first[2*n+1] | 8'(1 << level);
          end else begin
            node_second[n] = node_second[2*n+1] | 8'(1 << level);
          end
          if (node_any[2*n]) begin
            node_first[n] = node_first[2*n];
          end else begin
            node_first[n] = node_first[2*n+1] | 8'(1 << level);
          end
          node_many[n] = node_many[2*n] || node_many[2*n+1] || (node_any[2*n] && node_any[2*n+1]);
          node_any[n] = node_any[2*n] || node_any[2*n+1];
        end
      end
    end

    // The lowest column is the held one, so the next is the second lowest.
    assign later_any[b] = node_many[0];
    assign later_column[b] = node_second[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
      end else if (restored || written) begin
        pending <= 1'b1;
      end else if (issued) begin
        pending <= later_any[b];
      end
    end

    always_ff @(posedge clk) begin
      if (restored) begin
        lowest <= replay_inflight_column;
      end else if (issued && later_any[b]) begin
        lowest <= later_column[b];
      end else if (written && !pending) begin
        lowest <= accumulator_column;
      end
    end

    assign replay_pending[b] = pending;
    assign replay_next[b] = lowest;

    // held column against the bitmap
    lowest_pending_kept: assert property (@(posedge clk) disable iff (!checks_on)
      pending == |buffer_bitmap[b] && (!pending || (buffer_bitmap[b][lowest] && (buffer_bitmap[b] & ((COLUMNS'(1) << lowest) - COLUMNS'(1))) == '0)));
  end

  // MASK BUFFERS
  logic [1:0] sram_enable;
  logic [1:0] sram_write;
  logic [1:0][7:0] sram_address;
  logic [1:0][255:0] sram_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic reading;
    logic writing;

    assign reading = replay_issue && head_buffer == 1'(b);
    assign writing = flush_write && merge_buffer == 1'(b);
    assign sram_enable[b] = reading || writing;
    assign sram_write[b] = writing;
    assign sram_address[b] = reading ? replay_column : accumulator_column;

    tsr_sram_mask u_sram (
      .clk        (clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (accumulator_mask),
      .read_data  (sram_read_data[b])
    );
  end

  // OUTPUT REGISTERS
  logic pop;
  logic out_load;
  logic push_valid;
  logic [255:0] push_data;
  logic [7:0] push_column;
  logic push_last;
  logic direct_push;
  logic empty_push;
  logic [255:0] skid_data;
  logic [7:0] skid_column;
  logic skid_last;

  assign pop = mask_valid && mask_ready;
  assign out_load = !mask_valid || pop;
  assign replay_accept = replay_inflight && !skid_valid;
  assign replay_restore = replay_inflight && !replay_accept;
  assign direct_push = flush_direct || (empty_end && direct_open);
  assign empty_push = buffer_empty[head_buffer] && !skid_valid && !replay_inflight;
  assign push_valid = replay_accept || direct_push || empty_push;

  always_comb begin
    if (replay_inflight) begin
      push_data = sram_read_data[replay_buffer];
      push_column = replay_inflight_column;
      push_last = replay_last;
    end else if (flush_direct) begin
      push_data = accumulator_mask;
      push_column = accumulator_column;
      push_last = variable_end;
    end else begin
      push_data = '0;
      push_column = EMPTY_COLUMN;
      push_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      mask_valid <= skid_valid || push_valid;
      skid_valid <= skid_valid && push_valid;
    end else begin
      skid_valid <= skid_valid || push_valid;
    end
  end

  // The output register loads through a clock gate, so mask_ready, which
  // arrives late, drives one gate enable instead of the enables of its 265
  // flops.
  logic out_clk;

  tsr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      mask_data <= skid_data;
      mask_column <= skid_column;
      mask_last <= skid_last;
    end else begin
      mask_data <= push_data;
      mask_column <= push_column;
      mask_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && (skid_valid || !out_load)) begin
      skid_data <= push_data;
      skid_column <= push_column;
      skid_last <= push_last;
    end
  end

  // BUFFER BOOKKEEPING
  logic stream_done;

  assign stream_done = pop && mask_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
      buffer_done <= '0;
      buffer_empty <= '0;
      buffer_bitmap <= '0;
      head_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (take && merge_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (stream_done && head_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b0;
        end

        if (variable_taken && variable_end && merge_buffer == 1'(b)) begin
          buffer_done[b] <= 1'b1;
        end else if (stream_done && head_buffer == 1'(b)) begin
          buffer_done[b] <= 1'b0;
        end

        if (variable_taken && variable_end && merge_buffer == 1'(b)) begin
          buffer_empty[b] <= empty_end && !direct_open;
        end else if (empty_push && head_buffer == 1'(b)) begin
          buffer_empty[b] <= 1'b0;
        end

        for (int c = 0; c < COLUMNS; c++) begin
          if (replay_issue && head_buffer == 1'(b) && replay_next[b] == 8'(c)) begin
            buffer_bitmap[b][c] <= 1'b0;
          end else if (flush_write && merge_buffer == 1'(b) && accumulator_column == 8'(c)) begin
            buffer_bitmap[b][c] <= 1'b1;
          end else if (replay_restore && replay_buffer == 1'(b) && replay_inflight_column == 8'(c)) begin
            buffer_bitmap[b][c] <= 1'b1;
          end
        end
      end

      if (stream_done) begin
        head_buffer <= !head_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (variable_taken && variable_end) begin
      buffer_last_column[merge_buffer] <= accumulator_valid ? accumulator_column : EMPTY_COLUMN;
    end
  end

endmodule
