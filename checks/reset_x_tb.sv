`timescale 1ps/1ps
module reset_x_tb;

  localparam int CLOCK_PERIOD = 1000;
  localparam int REGISTER_PERIOD = 8000;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 120;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  int unknown = 0;
  int watched = 0;
  string first_unknown = "none";

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  // DESIGN
  // Inputs are idle and the test pins are off. Memories and flops start unknown.
`ifdef LEVEL_TOP
  wire synd_ready;
  wire mask_valid;
  wire mask_last;
  wire reg_ack;
  tsr_top dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .synd_valid(1'b0), .synd_ready(synd_ready), .synd_data(256'b0), .synd_last(1'b0),
    .mask_valid(mask_valid), .mask_ready(1'b1), .mask_data(), .mask_column(), .mask_last(mask_last),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0), .reg_ack(reg_ack), .reg_rdata(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(72'b0), .scan_out()
  );
  wire [3:0] col_credit = {dut.u_slice3.col_credit, dut.u_slice2.col_credit, dut.u_slice1.col_credit,
                           dut.u_slice0.col_credit};
  wire [3:0] match_valid = {dut.u_slice3.match_valid, dut.u_slice2.match_valid, dut.u_slice1.match_valid,
                            dut.u_slice0.match_valid};
  wire [3:0] match_end = {dut.u_slice3.match_end, dut.u_slice2.match_end, dut.u_slice1.match_end,
                          dut.u_slice0.match_end};
  wire [15:0] watch = {synd_ready, mask_valid, mask_last, reg_ack, col_credit, match_valid, match_end};
  localparam string NAMES = "synd_ready mask_valid mask_last reg_ack col_credit[3:0] match_valid[3:0] match_end[3:0]";
`else
  wire col_credit;
  wire match_valid;
  wire match_end;
  tsr_slice dut (
    .clk(clk), .rst(~rst_n), .cfg_slice_id(2'b0), .cfg_threshold(3'd3), .cfg_anchor_limit(8'd64),
    .wr_valid(1'b0), .wr_kind(2'b0), .wr_addr(11'b0), .wr_data(256'b0),
    .col_valid(1'b0), .col_credit(col_credit), .col_index(8'b0), .col_rows(16'b0), .col_shifts(32'b0),
    .col_slot(1'b0), .col_last(1'b0), .col_flush(1'b0),
    .match_valid(match_valid), .match_end(match_end), .match_weight(), .match_column(), .match_offset(),
    .match_count(), .match_vars(), .match_dropped(),
    .scan_en(1'b0), .scan_in(12'b0), .scan_out()
  );
  wire [2:0] watch = {col_credit, match_valid, match_end};
  localparam string NAMES = "col_credit match_valid match_end";
`endif

  // CHECK
  // From the edge that releases a reset, every watched output is read at
  // each falling clk edge.
  task automatic watch_outputs(string phase);
    unknown = 0;
    first_unknown = "none";
    for (watched = 0; watched < WATCH_CYCLES; watched++) begin
      @(negedge clk);
      if ($isunknown(watch)) begin
        unknown++;
        if (unknown == 1)
          first_unknown = $sformatf("cycle %0d, %b", watched, watch);
      end
    end
    $display("PHASE %s cycles %0d unknown %0d first %s", phase, WATCH_CYCLES, unknown, first_unknown);
  endtask

  // RESETS
  // Each reset is held for its minimum low time, first both from power-up,
  // then each alone.
  initial begin
    $display("WATCH %s", NAMES);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watch_outputs("power_up");

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    watch_outputs("core_reset");

`ifdef LEVEL_TOP
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    watch_outputs("register_reset");
`endif
    $display("XCHECK END");
    $finish;
  end

endmodule
