// Rescue slice: scans its columns for anchors and looks each anchor up in its quarter of the dictionary.
module tsr_slice #(
  parameter int ROTATORS = tsr_pkg::ROTATORS
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] cfg_slice_id,
  input  logic [2:0] cfg_threshold,
  input  logic [7:0] cfg_anchor_limit,

  input  logic wr_valid,
  input  logic [1:0] wr_kind,
  input  logic [10:0] wr_addr,
  input  logic [255:0] wr_data,

  input  logic col_valid,
  input  logic [7:0] col_index,
  input  logic [15:0] col_rows,
  input  logic [31:0] col_shifts,
  input  logic col_slot,
  input  logic col_last,
  input  logic col_flush,
  output logic col_credit,

  output logic match_valid,
  output logic match_end,
  output logic [11:0] match_weight,
  output logic [7:0] match_column,
  output logic [7:0] match_offset,
  output logic [2:0] match_count,
  output logic [95:0] match_vars,
  output logic [13:0] match_dropped,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [tsr_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,   // used once chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [tsr_pkg::SLICE_SCAN_CHAINS-1:0] scan_out
);

  import tsr_pkg::*;

  // A probe's four rows must split evenly over the rotators.
  if (ROTATORS != 2 && ROTATORS != 4) begin : g_bad_rotators
    $error("tsr_slice: ROTATORS must be 2 or 4");
    tsr_slice_rotators_must_be_2_or_4 u_stop ();
  end

  // boundary registers
  logic rst_q;
  logic [1:0] slice_id_q;
  logic [2:0] threshold_q;
  logic [7:0] anchor_limit_q;
  logic wr_valid_q;
  logic [1:0] wr_kind_q;
  logic [10:0] wr_addr_q;
  logic [255:0] wr_data_q;
  logic col_valid_q;
  logic [7:0] col_index_q;
  logic [15:0] col_rows_q;
  logic [31:0] col_shifts_q;
  logic col_slot_q;
  logic col_last_q;
  logic col_flush_q;

  // write decode
  logic row_write;
  logic entry_write;
  logic clear_write;
  logic [3:0] way_write;
  logic [63:0] way_tag;
  logic [1:0] list_write;

  // column queue head
  logic column_valid;
  logic [7:0] column_index;
  logic [15:0] column_rows;
  logic [31:0] column_shifts;
  logic column_slot;
  logic column_last;
  logic column_pop;

  // issue registers
  logic issue_valid;
  logic issue_scan;
  logic issue_probe;
  logic issue_end;
  logic [7:0] issue_column;
  logic [7:0] issue_offset;
  logic [15:0] issue_rows;
  logic [31:0] issue_shifts;
  logic issue_slot;
  logic issue_last;
  logic [13:0] dropped;

  // scan results
  logic scan_done;
  logic scan_empty;
  logic [255:0] scan_vector;
  logic [7:0] scan_column;
  logic [15:0] scan_rows;
  logic [31:0] scan_shifts;
  logic scan_slot;
  logic scan_last;

  // anchor-vector queue head
  logic anchor_pop;
  logic [1:0] anchor_count;
  logic [255:0] anchor_vector;
  logic anchor_several;
  logic [7:0] anchor_column;
  logic [15:0] anchor_rows;
  logic [31:0] anchor_shifts;
  logic anchor_slot;
  logic anchor_last;
  logic tally_valid;
  logic [8:0] tally;
  logic tally_busy;

  // probe tokens
  logic probe_valid;
  logic end_valid;
  logic [7:0] probe_column;
  logic [7:0] probe_offset;
  logic [55:0] probe_folds;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    rst_q <= rst;
    slice_id_q <= cfg_slice_id;
    threshold_q <= cfg_threshold;
    anchor_limit_q <= cfg_anchor_limit;
    wr_valid_q <= wr_valid;
    wr_kind_q <= wr_kind;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    col_valid_q <= col_valid;
    col_index_q <= col_index;
    col_rows_q <= col_rows;
    col_shifts_q <= col_shifts;
    col_slot_q <= col_slot;
    col_last_q <= col_last;
    col_flush_q <= col_flush;
  end

  // WRITE DECODE
  // Writes are dropped during reset, so a row never lands in a slot whose
  // full flag is being cleared.
  assign row_write = wr_valid_q && !rst_q && wr_kind_q == WR_ROW;
  assign entry_write = wr_valid_q && !rst_q && wr_kind_q == WR_ENTRY && wr_addr_q[10:9] == slice_id_q;
  assign clear_write = wr_valid_q && !rst_q && wr_kind_q == WR_CLEAR;

  for (genvar w = 0; w < 4; w++) begin : g_way_write
    assign way_write[w] = clear_write || (entry_write && wr_addr_q[8:7] == 2'(w));
  end

  for (genvar m = 0; m < 2; m++) begin : g_list_write
    assign list_write[m] = entry_write && wr_addr_q[8] == 1'(m);
  end

  assign way_tag = clear_write ? {EMPTY_COLUMN, 56'd0} : wr_data_q[63:0];

  // COLUMN QUEUE
  tsr_slice_queue u_queue (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .push        (col_valid_q),
    .flush       (col_flush_q),
    .push_index  (col_index_q),
    .push_rows   (col_rows_q),
    .push_shifts (col_shifts_q),
    .push_slot   (col_slot_q),
    .push_last   (col_last_q),
    .pop         (column_pop),
    .head_valid  (column_valid),
    .head_index  (column_index),
    .head_rows   (column_rows),
    .head_shifts (column_shifts),
    .head_slot   (column_slot),
    .head_last   (column_last),
    .credit      (col_credit)
  );

  // SCHEDULER
  tsr_slice_issue #(
    .ROTATORS (ROTATORS)
  ) u_issue (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .anchor_limit   (anchor_limit_q),
    .row_write      (row_write),
    .row_address    (wr_addr_q[4:0]),
    .column_valid   (column_valid),
    .column_index   (column_index),
    .column_rows    (column_rows),
    .column_shifts  (column_shifts),
    .column_slot    (column_slot),
    .column_last    (column_last),
    .column_pop     (column_pop),
    .scan_done      (scan_done),
    .scan_empty     (scan_empty),
    .scan_slot      (scan_slot),
    .scan_last      (scan_last),
    .anchor_count   (anchor_count),
    .anchor_vector  (anchor_vector),
    .anchor_several (anchor_several),
    .anchor_column  (anchor_column),
    .anchor_rows    (anchor_rows),
    .anchor_shifts  (anchor_shifts),
    .anchor_slot    (anchor_slot),
    .anchor_last    (anchor_last),
    .anchor_pop     (anchor_pop),
    .tally_valid    (tally_valid),
    .tally          (tally),
    .tally_busy     (tally_busy),
    .issue_valid    (issue_valid),
    .issue_scan     (issue_scan),
    .issue_probe    (issue_probe),
    .issue_end      (issue_end),
    .issue_column   (issue_column),
    .issue_offset   (issue_offset),
    .issue_rows     (issue_rows),
    .issue_shifts   (issue_shifts),
    .issue_slot     (issue_slot),
    .issue_last     (issue_last),
    .dropped        (dropped)
  );

  // ROTATORS
  tsr_slice_rotate #(
    .ROTATORS (ROTATORS)
  ) u_rotate (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .threshold    (threshold_q),
    .row_write    (row_write),
    .row_address  (wr_addr_q[4:0]),
    .row_data     (wr_data_q),
    .issue_valid  (issue_valid),
    .issue_scan   (issue_scan),
    .issue_probe  (issue_probe),
    .issue_end    (issue_end),
    .issue_column (issue_column),
    .issue_offset (issue_offset),
    .issue_rows   (issue_rows),
    .issue_shifts (issue_shifts),
    .issue_slot   (issue_slot),
    .issue_last   (issue_last),
    .scan_done    (scan_done),
    .scan_vector  (scan_vector),
    .scan_column  (scan_column),
    .scan_rows    (scan_rows),
    .scan_shifts  (scan_shifts),
    .scan_slot    (scan_slot),
    .scan_last    (scan_last),
    .probe_valid  (probe_valid),
    .end_valid    (end_valid),
    .probe_column (probe_column),
    .probe_offset (probe_offset),
    .probe_folds  (probe_folds)
  );

  // ANCHOR-VECTOR QUEUE
  tsr_slice_anchor u_anchor (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .scan_done    (scan_done),
    .scan_vector  (scan_vector),
    .scan_column  (scan_column),
    .scan_rows    (scan_rows),
    .scan_shifts  (scan_shifts),
    .scan_slot    (scan_slot),
    .scan_last    (scan_last),
    .scan_empty   (scan_empty),
    .pop          (anchor_pop),
    .count        (anchor_count),
    .head_vector  (anchor_vector),
    .head_several (anchor_several),
    .head_column  (anchor_column),
    .head_rows    (anchor_rows),
    .head_shifts  (anchor_shifts),
    .head_slot    (anchor_slot),
    .head_last    (anchor_last),
    .tally_valid  (tally_valid),
    .tally        (tally),
    .tally_busy   (tally_busy)
  );

  // DICTIONARY LOOKUP
  tsr_slice_lookup u_lookup (
    .clk           (clk),
    .rst           (rst_q),
    .way_write     (way_write),
    .way_set       (wr_addr_q[6:0]),
    .way_tag       (way_tag),
    .list_write    (list_write),
    .list_address  (wr_addr_q[7:0]),
    .list_data     (wr_data_q[191:64]),
    .probe_valid   (probe_valid),
    .end_valid     (end_valid),
    .probe_column  (probe_column),
    .probe_offset  (probe_offset),
    .probe_folds   (probe_folds),
    .dropped       (dropped),
    .match_valid   (match_valid),
    .match_end     (match_end),
    .match_weight  (match_weight),
    .match_column  (match_column),
    .match_offset  (match_offset),
    .match_count   (match_count),
    .match_vars    (match_vars),
    .match_dropped (match_dropped)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
