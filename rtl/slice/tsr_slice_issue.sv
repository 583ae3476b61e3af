// Rotator scheduler of the rescue slice: scans, probes in offset order, the anchor limit and the end token.
module tsr_slice_issue #(
  parameter int ROTATORS = tsr_pkg::ROTATORS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [7:0] anchor_limit,

  // syndrome slots
  input  logic row_write,
  input  logic [4:0] row_address,

  // column queue head
  input  logic column_valid,
  input  logic [7:0] column_index,
  input  logic [15:0] column_rows,
  input  logic [31:0] column_shifts,
  input  logic column_slot,
  input  logic column_last,
  output logic column_pop,

  // scan results
  input  logic scan_done,
  input  logic scan_empty,
  input  logic scan_slot,
  input  logic scan_last,

  // anchor-vector queue head
  input  logic [1:0] anchor_count,
  input  logic [255:0] anchor_vector,
  input  logic anchor_several,         // two or more anchors in anchor_vector
  input  logic [7:0] anchor_column,
  input  logic [15:0] anchor_rows,
  input  logic [31:0] anchor_shifts,
  input  logic anchor_slot,
  input  logic anchor_last,
  output logic anchor_pop,

  // anchors per scanned column
  input  logic tally_valid,
  input  logic [8:0] tally,
  input  logic tally_busy,

  // issue registers
  output logic issue_valid,
  output logic issue_scan,
  output logic issue_probe,
  output logic issue_end,
  output logic [7:0] issue_column,
  output logic [7:0] issue_offset,
  output logic [15:0] issue_rows,
  output logic [31:0] issue_shifts,
  output logic issue_slot,
  output logic issue_last,
  output logic [13:0] dropped          // valid from the end token on
);

  localparam int PHASES = 4 / ROTATORS;
  localparam int ANCHOR_DEPTH = 2;

  logic [1:0] slot_full;
  logic [1:0] scans_in_flight;

  // active column
  logic active_valid;
  logic active_clk;
  logic [255:0] active_vector;
  logic [7:0] active_column;
  logic [15:0] active_rows;
  logic [31:0] active_shifts;
  logic active_slot;
  logic active_last;

  // lowest anchor of the active column
  logic found [9][256];
  logic several [9][256];
  logic many [9][256];
  logic [7:0] position [9][256];
  logic [7:0] offset;
  logic more;
  logic [255:0] remaining;

  // two or more anchors in the active vector after its lowest anchor is probed
  logic active_more;

  // codeword state
  logic [7:0] probes;
  logic [7:0] probes_next;
  logic [13:0] anchors;
  logic end_pending;
  logic end_slot;

  // decisions
  logic can_issue;
  logic limit_open;
  logic scan_room;
  logic do_scan;
  logic do_probe;
  logic do_end;
  logic do_issue;
  logic drop;
  logic active_done;
  logic active_load;
  logic end_ready;
  logic last_empty_scan;

  // LOWEST ANCHOR
  // Binary tree over the vector: each node keeps whether it has an anchor,
  // whether it has two or more, whether it has three or more, and the offset
  // of its lowest one.
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      found[0][i] = active_vector[i];
      several[0][i] = 1'b0;
      many[0][i] = 1'b0;
      position[0][i] = '0;
    end
    for (int l = 1; l <= 8; l++) begin
      for (int n = 0; n < 256; n++) begin
        if (n < (256 >> l)) begin
          found[l][n] = found[l-1][2*n] | found[l-1][2*n+1];
          several[l][n] = several[l-1][2*n] | several[l-1][2*n+1] | (found[l-1][2*n] & found[l-1][2*n+1]);
          many[l][n] = many[l-1][2*n] | many[l-1][2*n+1] | (several[l-1][2*n] & found[l-1][2*n+1]) | (found[l-1][2*n] & several[l-1][2*n+1]);
          position[l][n] = found[l-1][2*n] ? position[l-1][2*n] : (position[l-1][2*n+1] | 8'(1 << (l-1)));
        end else begin
          found[l][n] = 1'b0;
          several[l][n] = 1'b0;
          many[l][n] = 1'b0;
          position[l][n] = '0;
        end
      end
    end
  end

  assign offset = position[8][0];

  // Whether the active vector has anchors left after this probe is kept in
  // a register, loaded beside the vector from the queue head's own count, so
  // that the enable of the active column's clock gate comes from registered
  // state through a few gates rather than through the tree above. It equals
  // several[8][0] whenever the active column is valid, which the checks below
  // assert.
  always_ff @(posedge clk) begin
    if (active_load) begin
      active_more <= anchor_several;
    end else if (do_probe) begin
      active_more <= many[8][0];
    end
  end

  assign more = active_more;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      remaining[i] = active_vector[i] & (offset != 8'(i));
    end
  end

  // DECISIONS
  // Scans go first, so the anchor-vector queue fills ahead of the probes.
  // Both are bounded by the queue, counting the scans still in the rotators.
  assign can_issue = (PHASES == 1) || !issue_valid;
  assign scan_room = 3'(scans_in_flight) + 3'(anchor_count) < 3'(ANCHOR_DEPTH);
  assign do_scan = can_issue && column_valid && slot_full[column_slot] && scan_room;
  assign do_probe = can_issue && !do_scan && active_valid && limit_open;
  assign drop = active_valid && !limit_open;
  assign active_done = (do_probe && !more) || drop;
  assign active_load = anchor_count != 2'd0 && (!active_valid || active_done);
  assign end_ready = end_pending && !active_valid && anchor_count == 2'd0 && scans_in_flight == 2'd0 && !tally_busy;
  assign do_end = can_issue && !do_scan && !do_probe && end_ready;
  assign do_issue = do_scan || do_probe || do_end;
  assign last_empty_scan = scan_done && scan_empty && scan_last;

  assign column_pop = do_scan;
  assign anchor_pop = active_load;

  // ACTIVE COLUMN
  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (active_load) begin
      active_valid <= 1'b1;
    end else if (active_done) begin
      active_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (active_load) begin
      active_vector <= anchor_vector;
    end else if (do_probe) begin
      active_vector <= remaining;
    end
  end

  tsr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_column <= anchor_column;
    active_rows <= anchor_rows;
    active_shifts <= anchor_shifts;
    active_slot <= anchor_slot;
    active_last <= anchor_last;
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_scan <= 1'b0;
      issue_probe <= 1'b0;
      issue_end <= 1'b0;
    end else begin
      issue_valid <= do_issue;
      if (do_issue) begin
        issue_scan <= do_scan;
        issue_probe <= do_probe;
        issue_end <= do_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_issue) begin
      issue_column <= do_scan ? column_index : active_column;
      issue_offset <= do_probe ? offset : 8'd0;
      issue_rows <= do_scan ? column_rows : active_rows;
      issue_shifts <= do_scan ? column_shifts : active_shifts;
      issue_slot <= do_scan ? column_slot : active_slot;
      issue_last <= do_scan ? column_last : active_last;
    end
  end

  // SCANS IN THE ROTATORS
  always_ff @(posedge clk) begin
    if (rst) begin
      scans_in_flight <= '0;
    end else begin
      scans_in_flight <= scans_in_flight + 2'(do_scan) - 2'(scan_done);
    end
  end

  // SYNDROME SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (row_write && row_address == {1'(s), 4'd15}) begin
          slot_full[s] <= 1'b1;
        end else if (do_end && end_slot == 1'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  // CODEWORD COUNTS AND END
  assign probes_next = (rst || do_end) ? 8'd0 : probes + 8'(do_probe);

  always_ff @(posedge clk) begin
    probes <= probes_next;
  end

  // Whether the limit allows another probe is registered, computed from the
  // next count, so that the compare is off the path from the count into the
  // active vector's select (run 42: -122.3 ps at SS). A new limit therefore
  // takes effect a cycle later. L never changes inside a codeword, and a
  // codeword's first probe comes many cycles after its admission, so no
  // probe decision differs.
  always_ff @(posedge clk) begin
    limit_open <= probes_next < anchor_limit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      anchors <= '0;
      end_pending <= 1'b0;
    end else if (do_end) begin
      anchors <= '0;
      end_pending <= 1'b0;
    end else begin
      if (tally_valid) begin
        anchors <= anchors + 14'(tally);
      end
      if (last_empty_scan || (active_done && active_last)) begin
        end_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_empty_scan) begin
      end_slot <= scan_slot;
    end else if (active_done && active_last) begin
      end_slot <= active_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (do_end) begin
      dropped <= anchors - 14'(probes);
    end
  end

  // CHECKS
  // The dropped count is held in one register, so an end token must have
  // left the pipeline before the next one is issued.
  logic [2:0] end_age;

  always_ff @(posedge clk) begin
    if (rst || do_end) begin
      end_age <= '0;
    end else if (end_age != 3'd7) begin
      end_age <= end_age + 3'd1;
    end
  end

  // The limit as the registered compare saw it. No other load.
  logic [7:0] checked_limit;

  always_ff @(posedge clk) begin
    checked_limit <= anchor_limit;
  end

  // From a random start, rst holds any value until the reset port of the
  // level above has passed its synchronizer, so the checks wait for the
  // first reset that they see. The flag has no other load.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(do_end && end_age != 3'd7));
      assert (!(do_scan && end_pending));
      assert (!(scan_done && scans_in_flight == 2'd0));
      assert (!(tally_valid && do_end));
      assert (!(active_valid && active_more != several[8][0]));
      assert (limit_open == (probes < checked_limit));
    end
  end

endmodule
