// Syndrome intake: admission, beat count and the row handed to the write bus.
module tsr_intake
  import tsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_async_n,
  input  logic scan_en,

  // SYNDROME STREAM
  input  logic synd_valid,
  output logic synd_ready,
  input  logic [255:0] synd_data,
  input  logic synd_last,

  // ADMISSION CONDITIONS
  input  logic [SLICES-1:0] match_end,    // registered at the top
  input  logic list_free,
  input  logic prefetch_done,
  input  logic command_busy,
  input  logic command_arriving,
  input  logic close_pulse,

  // CODEWORD STATE
  output logic offer,
  output logic admit,
  output logic open_codeword,
  output logic in_progress,
  output logic next_slot,
  output logic frame_error_set,

  // ROW TO THE WRITE BUS
  output logic [SLICES-1:0] row_valid,   // one copy per slice bus
  output logic row_slot,
  output logic [3:0] row_index,
  output logic [255:0] row_data
);

  logic receiving;                    // admitted, beats 1 to 15 to come
  logic offer_next;
  logic receiving_next;
  logic ready_next;
  logic ready;                        // registered copy of the reset-gated ready
  logic open;
  logic transfer;
  logic [3:0] beat;
  logic slot;
  logic [SLICES-1:0] slice_done;
  logic admissible;
  logic beat_clk;

  // PORT HANDSHAKE
  // Ready falls with the reset port, two cycles before the logic is reset,
  // and the transfer is qualified the same way so no beat is half taken.
  // The rest of the gating is registered in ready from the next offer and
  // receive state, which the synchronous reset holds low until two cycles
  // after the synchronizer output rises. The reset port itself is not
  // sampled, so it never meets a flop without a synchronizer.
  assign open = ready & rst_async_n;
  assign synd_ready = open;
  assign transfer = synd_valid & open;
  assign admit = transfer & ~receiving;

  // ADMISSION
  assign admissible = (&slice_done) & list_free & prefetch_done & ~command_busy & ~command_arriving & ~in_progress;

  // The offer is withdrawn without a beat taken when a command arrives, so
  // an idle port never keeps a command waiting.
  always_comb begin
    if (rst) begin
      offer_next = 1'b0;
    end else begin
      offer_next = admissible & ~admit;
    end
  end

  // The port's valid arrives late in the cycle, so the transfer is the last
  // select of receiving and ready and the other terms come from flops. Ready
  // is still offer_next | receiving_next.
  always_comb begin
    if (rst) begin
      receiving_next = 1'b0;
    end else if (transfer) begin
      receiving_next = beat != 4'd15;
    end else begin
      receiving_next = receiving;
    end
  end

  always_comb begin
    if (rst) begin
      ready_next = 1'b0;
    end else if (transfer) begin
      ready_next = (beat != 4'd15) | (admissible & receiving);
    end else begin
      ready_next = admissible | receiving;
    end
  end

  always_ff @(posedge clk) begin
    offer <= offer_next;
    receiving <= receiving_next;
    ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 4'd0;
    end else if (transfer) begin
      beat <= beat + 4'd1;
    end
  end

  // CODEWORD STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      in_progress <= 1'b0;
    end else if (admit) begin
      in_progress <= 1'b1;
    end else if (close_pulse) begin
      in_progress <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_codeword <= 1'b0;
    end else begin
      open_codeword <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_done <= '1;
    end else if (admit) begin
      slice_done <= '0;
    end else begin
      slice_done <= slice_done | match_end;
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
      slot <= 1'b0;
    end else if (admit) begin
      next_slot <= ~next_slot;
      slot <= next_slot;
    end
  end

  // FRAME CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error_set <= 1'b0;
    end else begin
      frame_error_set <= transfer & (synd_last != (beat == 4'd15));
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      row_valid <= {SLICES{transfer}};
    end
  end

  // The write bus reads the row only with row_valid, so its index and slot
  // load in every cycle and its data whenever ready is high. The port's
  // valid then reaches neither them nor the gate, whose clock arrives early.
  always_ff @(posedge clk) begin
    row_index <= beat;
    row_slot <= receiving ? slot : next_slot;
  end

  tsr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    row_data <= synd_data;
  end

endmodule
