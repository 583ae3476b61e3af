// Column queue of the rescue slice, eight entries in arrival order.
module tsr_slice_queue (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic flush,
  input  logic [7:0] push_index,
  input  logic [15:0] push_rows,
  input  logic [31:0] push_shifts,
  input  logic push_slot,
  input  logic push_last,
  input  logic pop,
  output logic head_valid,
  output logic [7:0] head_index,
  output logic [15:0] head_rows,
  output logic [31:0] head_shifts,
  output logic head_slot,
  output logic head_last,
  output logic credit
);

  localparam int DEPTH = tsr_pkg::QUEUE_DEPTH;
  localparam int ENTRY_BITS = 58;

  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [ENTRY_BITS-1:0] head;

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    tsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_last, push_slot, push_shifts, push_rows, push_index};
    end

    assign entries[e] = entry;
  end

  // POINTERS
  // A flush drops every stored column, but a column pushed in the same cycle
  // arrived after the flush and is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      if (flush) begin
        read_pointer <= write_pointer;
        count <= 4'(push);
      end else begin
        read_pointer <= read_pointer + 3'(pop);
        count <= count + 4'(push) - 4'(pop);
      end
    end
  end

  // HEAD
  assign head = entries[read_pointer];
  assign head_valid = count != 4'd0;
  assign head_index = head[7:0];
  assign head_rows = head[23:8];
  assign head_shifts = head[55:24];
  assign head_slot = head[56];
  assign head_last = head[57];

  // CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // CHECKS
  // From a random start, rst holds any value until the reset port of the
  // level above has passed its synchronizer, so the checks wait for the
  // first reset that they see. The flag has no other load.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(push && !pop && !flush && count == 4'(DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
