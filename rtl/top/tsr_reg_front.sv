// Register port front end on reg_clk, handing each access to the core.
module tsr_reg_front (
  input  logic reg_clk,
  input  logic rst_async_n,
  input  logic rst_sync_n,

  // HOST PORT
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic request,               // level, qualifies the held access
  output logic held_we,
  output logic [7:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic core_ack,              // level from the core domain
  input  logic [31:0] core_rdata      // stable from acceptance until the request falls
);

  logic rst;
  logic ack_seen;
  logic ack_pulse;
  logic start;

  assign rst = ~rst_sync_n;

  // ACKNOWLEDGE SYNCHRONIZER
  tsr_sync2 u_ack_sync (
    .clk      (reg_clk),
    .rst      (rst),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // REQUEST LEVEL
  // A new access starts only once the previous acknowledge has fallen, so a
  // late acknowledge after a register reset cannot complete the next access.
  assign start = reg_req & ~request & ~ack_seen & ~ack_pulse;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  // HELD ACCESS
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // COMPLETION
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= request & ack_seen;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request & ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // The acknowledge falls with the reset port, before the logic is reset.
  assign reg_ack = ack_pulse & rst_async_n & rst_sync_n;

endmodule
