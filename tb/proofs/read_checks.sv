// Property of the register port behind one mutation survivor.

// The read data register of the core is loaded again on every accepted
// access, writes included, as the mutant does, and the front end's read data
// register is followed from that copy. At the acknowledge of every read the
// port must show the same value either way, because the front end samples the
// core only while the core holds the acknowledge of that same read. The check
// starts after a register reset that comes once the core has been reset, as
// at power-up, because before that the state of the crossing is not defined.
module tsr_read_checks (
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
      read_data_on_ack: assert (!(reg_ack && !held_we) || reg_rdata == port_value);
  end

endmodule

bind tsr_top tsr_read_checks u_read_checks (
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
