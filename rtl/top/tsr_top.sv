// Sheathbill-TSR top level: intake, sequencer, register port, ranker, builder and four slices.
module tsr_top
  import tsr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // SYNDROME STREAM
  input  logic synd_valid,
  output logic synd_ready,
  input  logic [255:0] synd_data,
  input  logic synd_last,

  // MASK STREAM
  output logic mask_valid,
  input  logic mask_ready,
  output logic [255:0] mask_data,
  output logic [7:0] mask_column,
  output logic mask_last,

  // REGISTER PORT
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // RESETS
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic rst;
  logic reg_rst_async_n;
  logic reg_rst_sync_n;

  tsr_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  tsr_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (reg_rst_async_n),
    .rst_sync_n  (reg_rst_sync_n)
  );

  assign rst = ~core_rst_sync_n;

  // From a random start every flop, rst included, holds any value until the
  // reset has passed the synchronizer, so the assertions also wait for the
  // reset port, the one signal that is known from the first edge.
  logic checks_on;

  assign checks_on = rst_n & ~rst;

  // Checks that must also hold through a later core reset start once the
  // first reset is over, and stay on.
  logic checks_armed;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | checks_on;
  end

  // REGISTER PORT
  logic request;
  logic held_we;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic core_ack;
  logic [31:0] core_rdata;

  tsr_reg_front u_reg_front (
    .reg_clk     (reg_clk),
    .rst_async_n (reg_rst_async_n),
    .rst_sync_n  (reg_rst_sync_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata)
  );

  logic in_progress;
  logic offer;
  logic admit;
  logic frame_error_set;
  logic close_pulse;
  logic [SLICES-1:0][13:0] close_dropped;
  logic command_busy;
  logic command_arriving;
  logic [2:0] cfg_threshold;
  logic [7:0] cfg_anchor_limit;
  logic dict_valid;
  logic [1:0] dict_kind;
  logic [10:0] dict_addr;
  logic [SLICES-1:0] dict_slices;
  logic [191:0] dict_data;
  logic table_write;
  logic [7:0] table_column;
  logic [47:0] table_data;
  logic table_flush;

  tsr_reg_core u_reg_core (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .checks_armed     (checks_armed),
    .request          (request),
    .held_we          (held_we),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .in_progress      (in_progress),
    .offer            (offer),
    .frame_error_set  (frame_error_set),
    .close_pulse      (close_pulse),
    .close_dropped    (close_dropped),
    .command_busy     (command_busy),
    .command_arriving (command_arriving),
    .cfg_threshold    (cfg_threshold),
    .cfg_anchor_limit (cfg_anchor_limit),
    .dict_valid       (dict_valid),
    .dict_kind        (dict_kind),
    .dict_addr        (dict_addr),
    .dict_slices      (dict_slices),
    .dict_data        (dict_data),
    .table_write      (table_write),
    .table_column     (table_column),
    .table_data       (table_data),
    .table_flush      (table_flush)
  );

  // SLICE RETURN REGISTERS
  logic [SLICES-1:0] slice_match_valid;
  logic [SLICES-1:0] slice_match_end;
  logic [SLICES-1:0][11:0] slice_match_weight;
  logic [SLICES-1:0][7:0] slice_match_column;
  logic [SLICES-1:0][7:0] slice_match_offset;
  logic [SLICES-1:0][2:0] slice_match_count;
  logic [SLICES-1:0][95:0] slice_match_vars;
  logic [SLICES-1:0][13:0] slice_match_dropped;
  logic [SLICES-1:0] slice_col_credit;
  logic [SLICES-1:0] match_end;
  logic [SLICES-1:0] col_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_end <= '0;
      col_credit <= '0;
    end else begin
      match_end <= slice_match_end;
      col_credit <= slice_col_credit;
    end
  end

  // INTAKE
  logic list_free;
  logic prefetch_done;
  logic open_codeword;
  logic next_slot;
  logic [SLICES-1:0] row_valid;
  logic row_slot;
  logic [3:0] row_index;
  logic [255:0] row_data;

  tsr_intake u_intake (
    .clk              (clk),
    .rst              (rst),
    .rst_async_n      (core_rst_async_n),
    .scan_en          (scan_en),
    .synd_valid       (synd_valid),
    .synd_ready       (synd_ready),
    .synd_data        (synd_data),
    .synd_last        (synd_last),
    .match_end        (match_end),
    .list_free        (list_free),
    .prefetch_done    (prefetch_done),
    .command_busy     (command_busy),
    .command_arriving (command_arriving),
    .close_pulse      (close_pulse),
    .offer            (offer),
    .admit            (admit),
    .open_codeword    (open_codeword),
    .in_progress      (in_progress),
    .next_slot        (next_slot),
    .frame_error_set  (frame_error_set),
    .row_valid        (row_valid),
    .row_slot         (row_slot),
    .row_index        (row_index),
    .row_data         (row_data)
  );

  // WRITE BUS
  logic [SLICES-1:0] wr_valid;
  logic [SLICES-1:0][1:0] wr_kind;
  logic [SLICES-1:0][10:0] wr_addr;
  logic [SLICES-1:0][255:0] wr_data;

  tsr_write_bus u_write_bus (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .row_valid   (row_valid),
    .row_slot    (row_slot),
    .row_index   (row_index),
    .row_data    (row_data),
    .dict_valid  (dict_valid),
    .dict_kind   (dict_kind),
    .dict_addr   (dict_addr),
    .dict_slices (dict_slices),
    .dict_data   (dict_data),
    .wr_valid    (wr_valid),
    .wr_kind     (wr_kind),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data)
  );

  // COLUMN SEQUENCER
  logic [SLICES-1:0] col_valid;
  logic [SLICES-1:0][7:0] col_index;
  logic [SLICES-1:0][15:0] col_rows;
  logic [SLICES-1:0][31:0] col_shifts;
  logic [SLICES-1:0] col_slot;
  logic [SLICES-1:0] col_last;
  logic [SLICES-1:0] col_flush;

  tsr_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .checks_on     (checks_on),
    .admit         (admit),
    .next_slot     (next_slot),
    .prefetch_done (prefetch_done),
    .table_write   (table_write),
    .table_column  (table_column),
    .table_data    (table_data),
    .table_flush   (table_flush),
    .col_credit    (col_credit),
    .col_valid     (col_valid),
    .col_index     (col_index),
    .col_rows      (col_rows),
    .col_shifts    (col_shifts),
    .col_slot      (col_slot),
    .col_last      (col_last),
    .col_flush     (col_flush)
  );

  // SLICES
  // Each slice takes its reset from its own flop and registers it again.
  logic [SLICES-1:0] slice_rst;

  always_ff @(posedge clk) begin
    slice_rst <= {SLICES{rst}};
  end

  tsr_slice u_slice0 (
    .clk              (clk),
    .rst              (slice_rst[0]),
    .cfg_slice_id     (2'd0),
    .cfg_threshold    (cfg_threshold),
    .cfg_anchor_limit (cfg_anchor_limit),
    .wr_valid         (wr_valid[0]),
    .wr_kind          (wr_kind[0]),
    .wr_addr          (wr_addr[0]),
    .wr_data          (wr_data[0]),
    .col_valid        (col_valid[0]),
    .col_index        (col_index[0]),
    .col_rows         (col_rows[0]),
    .col_shifts       (col_shifts[0]),
    .col_slot         (col_slot[0]),
    .col_last         (col_last[0]),
    .col_flush        (col_flush[0]),
    .col_credit       (slice_col_credit[0]),
    .match_valid      (slice_match_valid[0]),
    .match_end        (slice_match_end[0]),
    .match_weight     (slice_match_weight[0]),
    .match_column     (slice_match_column[0]),
    .match_offset     (slice_match_offset[0]),
    .match_count      (slice_match_count[0]),
    .match_vars       (slice_match_vars[0]),
    .match_dropped    (slice_match_dropped[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS])
  );

  tsr_slice u_slice1 (
    .clk              (clk),
    .rst              (slice_rst[1]),
    .cfg_slice_id     (2'd1),
    .cfg_threshold    (cfg_threshold),
    .cfg_anchor_limit (cfg_anchor_limit),
    .wr_valid         (wr_valid[1]),
    .wr_kind          (wr_kind[1]),
    .wr_addr          (wr_addr[1]),
    .wr_data          (wr_data[1]),
    .col_valid        (col_valid[1]),
    .col_index        (col_index[1]),
    .col_rows         (col_rows[1]),
    .col_shifts       (col_shifts[1]),
    .col_slot         (col_slot[1]),
    .col_last         (col_last[1]),
    .col_flush        (col_flush[1]),
    .col_credit       (slice_col_credit[1]),
    .match_valid      (slice_match_valid[1]),
    .match_end        (slice_match_end[1]),
    .match_weight     (slice_match_weight[1]),
    .match_column     (slice_match_column[1]),
    .match_offset     (slice_match_offset[1]),
    .match_count      (slice_match_count[1]),
    .match_vars       (slice_match_vars[1]),
    .match_dropped    (slice_match_dropped[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS])
  );

  tsr_slice u_slice2 (
    .clk              (clk),
    .rst              (slice_rst[2]),
    .cfg_slice_id     (2'd2),
    .cfg_threshold    (cfg_threshold),
    .cfg_anchor_limit (cfg_anchor_limit),
    .wr_valid         (wr_valid[2]),
    .wr_kind          (wr_kind[2]),
    .wr_addr          (wr_addr[2]),
    .wr_data          (wr_data[2]),
    .col_valid        (col_valid[2]),
    .col_index        (col_index[2]),
    .col_rows         (col_rows[2]),
    .col_shifts       (col_shifts[2]),
    .col_slot         (col_slot[2]),
    .col_last         (col_last[2]),
    .col_flush        (col_flush[2]),
    .col_credit       (slice_col_credit[2]),
    .match_valid      (slice_match_valid[2]),
    .match_end        (slice_match_end[2]),
    .match_weight     (slice_match_weight[2]),
    .match_column     (slice_match_column[2]),
    .match_offset     (slice_match_offset[2]),
    .match_count      (slice_match_count[2]),
    .match_vars       (slice_match_vars[2]),
    .match_dropped    (slice_match_dropped[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS])
  );

  tsr_slice u_slice3 (
    .clk              (clk),
    .rst              (slice_rst[3]),
    .cfg_slice_id     (2'd3),
    .cfg_threshold    (cfg_threshold),
    .cfg_anchor_limit (cfg_anchor_limit),
    .wr_valid         (wr_valid[3]),
    .wr_kind          (wr_kind[3]),
    .wr_addr          (wr_addr[3]),
    .wr_data          (wr_data[3]),
    .col_valid        (col_valid[3]),
    .col_index        (col_index[3]),
    .col_rows         (col_rows[3]),
    .col_shifts       (col_shifts[3]),
    .col_slot         (col_slot[3]),
    .col_last         (col_last[3]),
    .col_flush        (col_flush[3]),
    .col_credit       (slice_col_credit[3]),
    .match_valid      (slice_match_valid[3]),
    .match_end        (slice_match_end[3]),
    .match_weight     (slice_match_weight[3]),
    .match_column     (slice_match_column[3]),
    .match_offset     (slice_match_offset[3]),
    .match_count      (slice_match_count[3]),
    .match_vars       (slice_match_vars[3]),
    .match_dropped    (slice_match_dropped[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS])
  );

  // The top chains are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // RANKER
  logic list_valid;
  logic list_ready;
  logic [RANK_DEPTH-1:0] list_used;
  logic [RANK_DEPTH-1:0][2:0] list_count;
  logic [RANK_DEPTH-1:0][95:0] list_vars;

  tsr_ranker u_ranker (
    .clk           (clk),
    .rst           (rst),
    .checks_on     (checks_on),
    .open_codeword (open_codeword),
    .match_valid   (slice_match_valid),
    .match_end     (slice_match_end),
    .match_weight  (slice_match_weight),
    .match_column  (slice_match_column),
    .match_offset  (slice_match_offset),
    .match_count   (slice_match_count),
    .match_vars    (slice_match_vars),
    .match_dropped (slice_match_dropped),
    .list_free     (list_free),
    .close_pulse   (close_pulse),
    .close_dropped (close_dropped),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_used     (list_used),
    .list_count    (list_count),
    .list_vars     (list_vars)
  );

  // FLIP-MASK BUILDER
  logic builder_mask_valid;
  logic mask_open;

  // The mask handshake falls with the reset port, and the builder sees the
  // same qualified ready, so no mask is counted as taken that was not offered.
  assign mask_open = core_rst_async_n & core_rst_sync_n;
  assign mask_valid = builder_mask_valid & mask_open;

  tsr_mask_builder u_mask_builder (
    .clk         (clk),
    .rst         (rst),
    .checks_on   (checks_on),
    .scan_en     (scan_en),
    .list_valid  (list_valid),
    .list_ready  (list_ready),
    .list_used   (list_used),
    .list_count  (list_count),
    .list_vars   (list_vars),
    .mask_valid  (builder_mask_valid),
    .mask_ready  (mask_ready & mask_open),
    .mask_data   (mask_data),
    .mask_column (mask_column),
    .mask_last   (mask_last)
  );

  // ASSERTIONS
  // Written without implication, which the synthesis front end does not take.
  row_inside_codeword: assert property (@(posedge clk) disable iff (!checks_on) ~row_valid[0] | in_progress);
  command_between_codewords: assert property (@(posedge clk) disable iff (!checks_on) ~(dict_valid | table_write | table_flush) | ~in_progress);
  admission_without_command: assert property (@(posedge clk) disable iff (!checks_on) ~admit | ~command_busy);

endmodule
