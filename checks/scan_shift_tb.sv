`timescale 1ps/1ps
module scan_shift_tb;

  localparam int PERIOD = 10000;

`ifdef LEVEL_TOP
  localparam int CHAINS = 72;
`else
  localparam int CHAINS = 12;
`endif

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] state [CHAINS];
  int cycles;

  // DESIGN
  // Every input but the clocks and the test pins is held at 0.
`ifdef LEVEL_TOP
  tsr_top dut (
    .clk(clk), .rst_n(1'b1), .reg_clk(clk), .reg_rst_n(1'b1),
    .synd_valid(1'b0), .synd_ready(), .synd_data(256'b0), .synd_last(1'b0),
    .mask_valid(), .mask_ready(1'b0), .mask_data(), .mask_column(), .mask_last(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0), .reg_ack(), .reg_rdata(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  tsr_slice dut (
    .clk(clk), .rst(1'b0), .cfg_slice_id(2'b0), .cfg_threshold(3'b0), .cfg_anchor_limit(8'b0),
    .wr_valid(1'b0), .wr_kind(2'b0), .wr_addr(11'b0), .wr_data(256'b0),
    .col_valid(1'b0), .col_credit(), .col_index(8'b0), .col_rows(16'b0), .col_shifts(32'b0),
    .col_slot(1'b0), .col_last(1'b0), .col_flush(1'b0),
    .match_valid(), .match_end(), .match_weight(), .match_column(), .match_offset(), .match_count(),
    .match_vars(), .match_dropped(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  // A 32-bit xorshift per chain gives each scan_in its own sequence. The
  // pattern changes and scan_out is read at the falling edge, half a period
  // away from the shift edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
