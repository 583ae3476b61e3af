// A false neighbour of the register port property, which the proof must refute.

// At the acknowledge of a write the port shows the read data of the last
// read, not what the copy loaded at the write, so the check without the read
// condition must fail.
module tsr_read_bad_checks (
  input logic clk,
  input logic reg_clk,
  input logic rst,
  input logic reg_rst,
  input logic accept,
  input logic [31:0] read_value,
  input logic request,
  input logic ack_seen,
  input logic held_we,
  input logic reg_ack,
  input logic [31:0] reg_rdata
);

  logic core_reset_seen = 1'b0;
  logic armed = 1'b0;
  logic [31:0] core_value;
  logic [31:0] port_value;

  always @(posedge clk) begin
    if (rst)
      core_reset_seen <= 1'b1;
    if (accept)
      core_value <= read_value;
  end

  always @(posedge reg_clk) begin
    if (reg_rst && core_reset_seen)
      armed <= 1'b1;
    if (request && ack_seen)
      port_value <= core_value;
  end

  always @(posedge reg_clk) begin
    if (armed)
      read_data_on_every_ack: assert (!reg_ack || reg_rdata == port_value);
  end

endmodule

bind tsr_top tsr_read_bad_checks u_read_bad_checks (
  .clk        (clk),
  .reg_clk    (reg_clk),
  .rst        (rst),
  .reg_rst    (!reg_rst_sync_n),
  .accept     (u_reg_core.accept),
  .read_value (u_reg_core.read_value),
  .request    (request),
  .ack_seen   (u_reg_front.ack_seen),
  .held_we    (held_we),
  .reg_ack    (reg_ack),
  .reg_rdata  (reg_rdata)
);
