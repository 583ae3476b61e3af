// Environment of the top for the proofs: functional mode, the two clock rates and resets of the specified length.

// Both reset synchronizers are cut, so the reset nets behind them are free
// apart from these assumptions. Once asserted, each synchronous reset holds
// for the eight cycles of its own clock that the port's minimum low time
// gives at least. The clocks are free inputs with no fixed phase, but clk
// rises at least eight times between two edges of reg_clk, as the periods of
// 943.4 ps and 8 ns give. The register crossing depends on that ratio: with
// only two clk edges per reg_clk cycle, the late acknowledge of an access
// that the core repeats after its own reset completes the host's next access.
module tsr_top_environment (
  input logic clk,
  input logic reg_clk,
  input logic rst,
  input logic reg_rst,
  input logic scan_en,
  input logic test_mode
);

  logic [3:0] core_cycles = '0;
  logic [3:0] reg_cycles = '0;
  logic reg_edge_toggle = 1'b0;
  logic reg_edge_seen = 1'b0;
  logic [3:0] clk_edges_since = '0;

  always @(posedge reg_clk)
    reg_edge_toggle <= !reg_edge_toggle;

  always @(posedge clk) begin
    reg_edge_seen <= reg_edge_toggle;
    if (reg_edge_seen != reg_edge_toggle)
      clk_edges_since <= '0;
    else if (clk_edges_since != 4'd15)
      clk_edges_since <= clk_edges_since + 4'd1;
  end

  always @(posedge clk) begin
    if (!rst)
      core_cycles <= '0;
    else if (core_cycles != 4'd15)
      core_cycles <= core_cycles + 4'd1;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst)
      reg_cycles <= '0;
    else if (reg_cycles != 4'd15)
      reg_cycles <= reg_cycles + 4'd1;
  end

  always @(posedge clk) begin
    function_mode: assume (!scan_en && !test_mode);
    core_reset_length: assume (rst || core_cycles == 4'd0 || core_cycles >= 4'd8);
  end

  always @(posedge reg_clk) begin
    reg_reset_length: assume (reg_rst || reg_cycles == 4'd0 || reg_cycles >= 4'd8);
    clock_rates: assume (reg_edge_seen == reg_edge_toggle && clk_edges_since >= 4'd7);
  end

endmodule

bind tsr_top tsr_top_environment u_top_environment (
  .clk       (clk),
  .reg_clk   (reg_clk),
  .rst       (rst),
  .reg_rst   (!reg_rst_sync_n),
  .scan_en   (scan_en),
  .test_mode (test_mode)
);
