// Syndrome copies and rotators of the rescue slice, with the fold for probes and the anchor test for scans.
module tsr_slice_rotate #(
  parameter int ROTATORS = tsr_pkg::ROTATORS
) (
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                // clock gate of the two-cycle slot only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0] threshold,

  // syndrome writes
  input  logic row_write,
  input  logic [4:0] row_address,      // {slot, row}
  input  logic [255:0] row_data,

  // issue registers, held for every cycle of the rotator slot
  input  logic issue_valid,            // first cycle of the slot
  input  logic issue_scan,
  input  logic issue_probe,
  input  logic issue_end,
  input  logic [7:0] issue_column,
  input  logic [7:0] issue_offset,
  input  logic [15:0] issue_rows,
  input  logic [31:0] issue_shifts,
  input  logic issue_slot,
  input  logic issue_last,

  // scan result, one cycle before it is stored
  output logic scan_done,
  output logic [255:0] scan_vector,
  output logic [7:0] scan_column,
  output logic [15:0] scan_rows,
  output logic [31:0] scan_shifts,
  output logic scan_slot,
  output logic scan_last,

  // probe and end tokens towards the lookup
  output logic probe_valid,
  output logic end_valid,
  output logic [7:0] probe_column,
  output logic [7:0] probe_offset,
  output logic [55:0] probe_folds      // {f0, f1, f2, f3}
);

  localparam int PHASES = 4 / ROTATORS;

  // Rotator r takes row r + ROTATORS * p in cycle p of the slot.
  logic second;
  logic phase;
  logic read;
  logic [3:0] row_pick [ROTATORS];
  logic [7:0] shift_pick [ROTATORS];
  logic [255:0] memory_row [ROTATORS];
  logic [255:0] rotated [ROTATORS];
  logic [13:0] folded [ROTATORS];

  // token stages beside the rotators
  logic stage1_valid;
  logic stage1_phase;
  logic stage1_scan;
  logic stage1_probe;
  logic stage1_end;
  logic [7:0] stage1_column;
  logic [7:0] stage1_offset;
  logic [15:0] stage1_rows;
  logic [31:0] stage1_shifts;
  logic stage1_slot;
  logic stage1_last;
  logic stage2_valid;
  logic stage2_phase;
  logic stage2_scan;
  logic stage2_probe;
  logic stage2_end;
  logic [7:0] stage2_column;
  logic [7:0] stage2_offset;
  logic [15:0] stage2_rows;
  logic [31:0] stage2_shifts;
  logic stage2_slot;
  logic stage2_last;
  logic stage2_final;

  logic [255:0] scan_rows_rotated [4];
  logic [13:0] folds_q [4];
  logic [4:0] at_least;

  // ROTATOR SLOT
  if (PHASES == 2) begin : g_two_cycles
    always_ff @(posedge clk) begin
      if (rst) begin
        second <= 1'b0;
      end else begin
        second <= issue_valid;
      end
    end
  end else begin : g_one_cycle
    assign second = 1'b0;
  end

  assign phase = second;
  assign read = (issue_valid || second) && (issue_scan || issue_probe);

  // SYNDROME MEMORIES AND ROTATORS
  for (genvar r = 0; r < ROTATORS; r++) begin : g_rotator
    logic [7:0] amount;
    logic [5:0] address;

    if (PHASES == 2) begin : g_pick_two
      assign row_pick[r] = phase ? issue_rows[4*(r+2) +: 4] : issue_rows[4*r +: 4];
      assign shift_pick[r] = phase ? issue_shifts[8*(r+2) +: 8] : issue_shifts[8*r +: 8];
    end else begin : g_pick_one
      assign row_pick[r] = issue_rows[4*r +: 4];
      assign shift_pick[r] = issue_shifts[8*r +: 8];
    end

    // A write takes the port over any read in the same cycle.
    assign address = row_write ? {1'b0, row_address} : {1'b0, issue_slot, row_pick[r]};
    assign amount = shift_pick[r] + issue_offset;

    tsr_sram_syndrome u_syndrome (
      .clk        (clk),
      .enable     (row_write || read),
      .write      (row_write),
      .address    (address),
      .write_data (row_data),
      .read_data  (memory_row[r])
    );

    tsr_rotator u_rotator (
      .clk     (clk),
      .amount  (amount),
      .row     (memory_row[r]),
      .rotated (rotated[r])
    );

    tsr_fold u_fold (
      .row  (rotated[r]),
      .fold (folded[r])
    );
  end

  // TOKEN STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid || second;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_phase <= phase;
    stage1_scan <= issue_scan;
    stage1_probe <= issue_probe;
    stage1_end <= issue_end;
    stage1_column <= issue_column;
    stage1_offset <= issue_offset;
    stage1_rows <= issue_rows;
    stage1_shifts <= issue_shifts;
    stage1_slot <= issue_slot;
    stage1_last <= issue_last;
    stage2_phase <= stage1_phase;
    stage2_scan <= stage1_scan;
    stage2_probe <= stage1_probe;
    stage2_end <= stage1_end;
    stage2_column <= stage1_column;
    stage2_offset <= stage1_offset;
    stage2_rows <= stage1_rows;
    stage2_shifts <= stage1_shifts;
    stage2_slot <= stage1_slot;
    stage2_last <= stage1_last;
  end

  assign stage2_final = stage2_valid && (PHASES == 1 || stage2_phase);

  // ROWS FOR THE ANCHOR TEST
  if (PHASES == 2) begin : g_hold
    logic hold_clk;
    logic [255:0] held [2];

    // Rows 0 and 1 wait here for rows 2 and 3 of the same scan.
    tsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage2_valid && !stage2_phase && stage2_scan),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held[0] <= rotated[0];
      held[1] <= rotated[1];
    end

    assign scan_rows_rotated[0] = held[0];
    assign scan_rows_rotated[1] = held[1];
    assign scan_rows_rotated[2] = rotated[0];
    assign scan_rows_rotated[3] = rotated[1];
  end else begin : g_direct
    for (genvar k = 0; k < 4; k++) begin : g_row
      assign scan_rows_rotated[k] = rotated[k];
    end
  end

  // ANCHOR TEST
  // T changes only between codewords, so its decode is registered.
  always_ff @(posedge clk) begin
    at_least[0] <= threshold == 3'd0;
    at_least[1] <= threshold == 3'd1;
    at_least[2] <= threshold == 3'd2;
    at_least[3] <= threshold == 3'd3;
    at_least[4] <= threshold == 3'd4;
  end

  for (genvar i = 0; i < 256; i++) begin : g_anchor
    logic a;
    logic b;
    logic c;
    logic d;
    logic one;
    logic two;
    logic three;
    logic four;

    assign a = scan_rows_rotated[0][i];
    assign b = scan_rows_rotated[1][i];
    assign c = scan_rows_rotated[2][i];
    assign d = scan_rows_rotated[3][i];
    assign one = a | b | c | d;
    assign two = (a & b) | (c & d) | ((a | b) & (c | d));
    assign three = (a & b & (c | d)) | (c & d & (a | b));
    assign four = a & b & c & d;
    assign scan_vector[i] = at_least[0] | (at_least[1] & one) | (at_least[2] & two) | (at_least[3] & three) | (at_least[4] & four);
  end

  assign scan_done = stage2_final && stage2_scan;
  assign scan_column = stage2_column;
  assign scan_rows = stage2_rows;
  assign scan_shifts = stage2_shifts;
  assign scan_slot = stage2_slot;
  assign scan_last = stage2_last;

  // FOLDS
  if (PHASES == 2) begin : g_folds_two
    always_ff @(posedge clk) begin
      if (stage2_valid && stage2_probe && !stage2_phase) begin
        folds_q[0] <= folded[0];
        folds_q[1] <= folded[1];
      end
      if (stage2_valid && stage2_probe && stage2_phase) begin
        folds_q[2] <= folded[0];
        folds_q[3] <= folded[1];
      end
    end
  end else begin : g_folds_one
    always_ff @(posedge clk) begin
      if (stage2_valid && stage2_probe) begin
        for (int k = 0; k < 4; k++) begin
          folds_q[k] <= folded[k];
        end
      end
    end
  end

  // PROBE TOKEN
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      probe_valid <= stage2_final && stage2_probe;
      end_valid <= stage2_final && stage2_end;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_final) begin
      probe_column <= stage2_column;
      probe_offset <= stage2_offset;
    end
  end

  assign probe_folds = {folds_q[0], folds_q[1], folds_q[2], folds_q[3]};

  // CHECKS
  // From a random start, rst holds any value until the reset port of the
  // level above has passed its synchronizer, so the checks wait for the
  // first reset that they see. The flag has no other load.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(row_write && read));
    end
  end

endmodule
