// Anchor-vector queue of the rescue slice, with the anchor count of each scanned column.
module tsr_slice_anchor (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // scan results, in issue order
  input  logic scan_done,
  input  logic [255:0] scan_vector,
  input  logic [7:0] scan_column,
  input  logic [15:0] scan_rows,
  input  logic [31:0] scan_shifts,
  input  logic scan_slot,
  input  logic scan_last,
  output logic scan_empty,             // the result has no anchor

  // head towards the active column
  input  logic pop,
  output logic [1:0] count,
  output logic [255:0] head_vector,
  output logic head_several,           // two or more anchors in head_vector
  output logic [7:0] head_column,
  output logic [15:0] head_rows,
  output logic [31:0] head_shifts,
  output logic head_slot,
  output logic head_last,

  // anchors per scanned column
  output logic tally_valid,
  output logic [8:0] tally,
  output logic tally_busy
);

  localparam int DEPTH = 2;
  localparam int META_BITS = 58;
  localparam int GROUPS = 16;

  logic [255:0] vectors [DEPTH];
  logic severals [DEPTH];
  logic scan_found [9][256];
  logic scan_several [9][256];
  logic [META_BITS-1:0] meta [DEPTH];
  logic [0:0] write_pointer;
  logic [0:0] read_pointer;
  logic stored;
  logic [META_BITS-1:0] head_meta;

  logic count0_valid;
  logic [0:0] count0_entry;
  logic [255:0] count0_vector;
  logic count1_valid;
  logic [5*GROUPS-1:0] group_sum;
  logic [5*GROUPS-1:0] group_q;
  logic count2_valid;
  logic [27:0] quad_sum;
  logic [27:0] quad_q;

  // TWO OR MORE ANCHORS
  // Counted on the scan result as it is stored and kept beside its entry, so
  // that the issue logic loads the active column's count from a register.
  // Counted over the head's vector in the issue logic, the tree lay along the
  // 256-bit bus from this queue, and it missed setup by 182 ps at SS in run 40.
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      scan_found[0][i] = scan_vector[i];
      scan_several[0][i] = 1'b0;
    end
    for (int l = 1; l <= 8; l++) begin
      for (int n = 0; n < 256; n++) begin
        if (n < (256 >> l)) begin
          scan_found[l][n] = scan_found[l-1][2*n] | scan_found[l-1][2*n+1];
          scan_several[l][n] = scan_several[l-1][2*n] | scan_several[l-1][2*n+1] | (scan_found[l-1][2*n] & scan_found[l-1][2*n+1]);
        end else begin
          scan_found[l][n] = 1'b0;
          scan_several[l][n] = 1'b0;
        end
      end
    end
  end

  // STORAGE
  // Every result is written into the free entry at the write pointer, but only
  // a result with anchors moves the pointer, so an empty column costs no entry.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [255:0] vector;
    logic several;
    logic [META_BITS-1:0] fields;

    tsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (scan_done && write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      vector <= scan_vector;
      several <= scan_several[8][0];
      fields <= {scan_last, scan_slot, scan_shifts, scan_rows, scan_column};
    end

    assign vectors[e] = vector;
    assign severals[e] = several;
    assign meta[e] = fields;
  end

  assign scan_empty = !(|scan_vector);
  assign stored = scan_done && !scan_empty;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 1'(stored);
      read_pointer <= read_pointer + 1'(pop);
      count <= count + 2'(stored) - 2'(pop);
    end
  end

  // HEAD
  assign head_vector = vectors[read_pointer];
  assign head_several = severals[read_pointer];
  assign head_meta = meta[read_pointer];
  assign head_column = head_meta[7:0];
  assign head_rows = head_meta[23:8];
  assign head_shifts = head_meta[55:24];
  assign head_slot = head_meta[56];
  assign head_last = head_meta[57];

  // ANCHOR COUNT, FOUR STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      count0_valid <= 1'b0;
      count1_valid <= 1'b0;
      count2_valid <= 1'b0;
      tally_valid <= 1'b0;
    end else begin
      count0_valid <= scan_done;
      count1_valid <= count0_valid;
      count2_valid <= count1_valid;
      tally_valid <= count2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_done) begin
      count0_entry <= write_pointer;
    end
  end

  assign count0_vector = vectors[count0_entry];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [15:0] bits;
    logic [4:0] sum;

    assign bits = count0_vector[16*g +: 16];

    always_comb begin
      sum = '0;
      for (int i = 0; i < 16; i++) begin
        sum = sum + 5'(bits[i]);
      end
    end

    assign group_sum[5*g +: 5] = sum;
  end

  always_ff @(posedge clk) begin
    if (count0_valid) begin
      group_q <= group_sum;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign quad_sum[7*q +: 7] = 7'(group_q[20*q +: 5]) + 7'(group_q[20*q + 5 +: 5]) + 7'(group_q[20*q + 10 +: 5]) + 7'(group_q[20*q + 15 +: 5]);
  end

  always_ff @(posedge clk) begin
    if (count1_valid) begin
      quad_q <= quad_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (count2_valid) begin
      tally <= 9'(quad_q[6:0]) + 9'(quad_q[13:7]) + 9'(quad_q[20:14]) + 9'(quad_q[27:21]);
    end
  end

  assign tally_busy = count0_valid || count1_valid || count2_valid || tally_valid;

  // CHECKS
  // From a random start, rst holds any value until the reset port of the
  // level above has passed its synchronizer, so the checks wait for the
  // first reset that they see. The flag has no other load.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(stored && !pop && count == 2'(DEPTH)));
      assert (!(pop && count == 2'd0));
    end
  end

endmodule
