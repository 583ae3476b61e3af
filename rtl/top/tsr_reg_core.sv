// Core side of the register port: configuration, status and the command engine.
module tsr_reg_core
  import tsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic checks_armed,          // assertions only

  // CROSSING FROM THE FRONT END
  input  logic request,               // from the reg_clk domain
  input  logic held_we,
  input  logic [7:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,

  // CODEWORD STATE
  input  logic in_progress,
  input  logic offer,                 // intake offers admission this cycle
  input  logic frame_error_set,
  input  logic close_pulse,
  input  logic [SLICES-1:0][13:0] close_dropped,
  output logic command_busy,          // pending or running
  output logic command_arriving,

  // CONFIGURATION
  output logic [2:0] cfg_threshold,
  output logic [7:0] cfg_anchor_limit,

  // DICTIONARY WRITES
  output logic dict_valid,
  output logic [1:0] dict_kind,
  output logic [10:0] dict_addr,
  output logic [SLICES-1:0] dict_slices,
  output logic [191:0] dict_data,

  // COLUMN TABLE
  output logic table_write,
  output logic [7:0] table_column,
  output logic [47:0] table_data,
  output logic table_flush
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CMD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_DICT_DATA0 = 8'h04;
  localparam logic [7:0] ADDR_DICT_INDEX = 8'h0A;
  localparam logic [7:0] ADDR_COL_SHIFTS = 8'h0B;
  localparam logic [7:0] ADDR_COL_ROWS = 8'h0C;
  localparam logic [7:0] ADDR_COL_INDEX = 8'h0D;
  localparam logic [7:0] ADDR_DROPPED0 = 8'h10;
  localparam logic [7:0] ADDR_DROPPED_TOTAL = 8'h14;
  localparam logic [7:0] ADDR_CODEWORDS = 8'h15;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    CLEAR,
    FLUSH,
    ACK
  } state_t;

  state_t state;
  logic request_seen;
  logic request_served;
  logic is_command;
  logic accept;
  logic start;
  logic finish;
  logic request_withdrawn;
  logic [6:0] clear_set;
  logic [31:0] read_value;

  logic frame_error;
  logic clear_done;
  logic [SLICES-1:0][13:0] dropped;
  logic [15:0] dropped_total;
  logic [31:0] codewords;
  logic [31:0] col_shifts;
  logic [15:0] col_rows;
  logic [5:0][31:0] dict_staging;

  // REQUEST SYNCHRONIZER
  // Kept out of the core reset, so a request held over a core reset is seen
  // at the first edge after it.
  tsr_sync2 u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (request),
    .data_out (request_seen)
  );

  // DECODE
  assign is_command = held_we & ((held_addr == ADDR_CTRL) | (held_addr == ADDR_CMD) | (held_addr == ADDR_DICT_INDEX) | (held_addr == ADDR_COL_INDEX));
  // An access is accepted once, outside the core reset. One that the core
  // has served is only acknowledged again after a core reset (see SERVED
  // ACCESS below).
  assign accept = (state == IDLE) & request_seen & ~request_served & ~rst;
  assign command_arriving = accept & is_command;
  assign command_busy = (state == PENDING) | (state == CLEAR) | (state == FLUSH);

  // A command starts once no codeword is in progress and none is offered, so
  // the first beat of a codeword and a command never meet.
  assign start = (state == PENDING) & request_seen & ~in_progress & ~offer;

  // COMMAND ENGINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= is_command ? PENDING : ACK;
          end else if (request_seen & request_served) begin
            state <= ACK;
          end
        end
        PENDING: begin
          if (~request_seen) begin
            state <= IDLE;
          end else if (start) begin
            if ((held_addr == ADDR_CMD) & held_wdata[0]) begin
              state <= CLEAR;
            end else if (held_addr == ADDR_COL_INDEX) begin
              state <= FLUSH;
            end else begin
              state <= ACK;
            end
          end
        end
        CLEAR: begin
          if (clear_set == 7'd127) begin
            state <= (finish & ~request_withdrawn) ? ACK : IDLE;
          end
        end
        FLUSH: begin
          state <= finish ? ACK : IDLE;
        end
        ACK: begin
          if (~request_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A request withdrawn by a register reset gets no acknowledge.
  assign finish = request_seen;

  // SERVED ACCESS
  // Set once a read or a plain write is accepted, or once a command reaches
  // its acknowledge, and cleared when the core sees the request fall. Like
  // the request synchronizer it is kept out of the core reset: after a core
  // reset, a served access is acknowledged again without being performed
  // again, since its first acknowledge may already be crossing to the front
  // end, and a read keeps the data that it took at its acceptance. A command
  // cut by a core reset before its acknowledge is still performed again.
  always_ff @(posedge clk) begin
    if (~request_seen) begin
      request_served <= 1'b0;
    end else if ((accept & ~is_command) | (state == ACK)) begin
      request_served <= 1'b1;
    end
  end

  // The acknowledge level crosses to reg_clk, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= (state == ACK);
    end
  end

  // A request withdrawn during a clear gets no acknowledge at its end, even
  // when the host's next request is already seen by then: that one is taken
  // from IDLE once the clear is over.
  always_ff @(posedge clk) begin
    if (rst | (state != CLEAR)) begin
      request_withdrawn <= 1'b0;
    end else if (~request_seen) begin
      request_withdrawn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state != CLEAR)) begin
      clear_set <= 7'd0;
    end else begin
      clear_set <= clear_set + 7'd1;
    end
  end

  // DICTIONARY WRITES
  assign dict_valid = (state == CLEAR) | (start & (held_addr == ADDR_DICT_INDEX));
  assign dict_kind = (state == CLEAR) ? WR_CLEAR : WR_ENTRY;
  assign dict_addr = (state == CLEAR) ? {4'd0, clear_set} : held_wdata[10:0];
  assign dict_data = {dict_staging[5], dict_staging[4], dict_staging[3], dict_staging[2], dict_staging[1], dict_staging[0]};

  always_comb begin
    dict_slices = '0;
    if (state == CLEAR) begin
      dict_slices = '1;
    end else begin
      dict_slices[held_wdata[10:9]] = 1'b1;
    end
  end

  // COLUMN TABLE
  assign table_write = start & (held_addr == ADDR_COL_INDEX);
  assign table_column = held_wdata[7:0];
  assign table_data = {col_rows, col_shifts};
  assign table_flush = (state == FLUSH);

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_threshold <= 3'd3;
      cfg_anchor_limit <= 8'd64;
    end else if (start & (held_addr == ADDR_CTRL)) begin
      cfg_threshold <= held_wdata[2:0];
      cfg_anchor_limit <= held_wdata[15:8];
    end
  end

  // STAGING
  // Each staging word has its own clock gate, because it loads only on a
  // register write.
  for (genvar w = 0; w < 6; w++) begin : g_dict_staging
    logic load;
    logic gated_clk;

    assign load = accept & held_we & (held_addr == ADDR_DICT_DATA0 + 8'(w));

    tsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [31:0] word;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        word <= 32'd0;
      end else begin
        word <= held_wdata;
      end
    end

    assign dict_staging[w] = word;
  end

  logic shifts_load;
  logic shifts_clk;
  logic rows_load;
  logic rows_clk;

  assign shifts_load = accept & held_we & (held_addr == ADDR_COL_SHIFTS);
  assign rows_load = accept & held_we & (held_addr == ADDR_COL_ROWS);

  tsr_clock_gate u_shifts_gate (
    .clk         (clk),
    .enable      (shifts_load | rst),
    .test_enable (scan_en),
    .gated_clk   (shifts_clk)
  );

  always_ff @(posedge shifts_clk) begin
    if (rst) begin
      col_shifts <= 32'd0;
    end else begin
      col_shifts <= held_wdata;
    end
  end

  tsr_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_load | rst),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (rst) begin
      col_rows <= 16'd0;
    end else begin
      col_rows <= held_wdata[15:0];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
    end else if (frame_error_set) begin
      frame_error <= 1'b1;
    end else if (start & (held_addr == ADDR_CMD) & held_wdata[1]) begin
      frame_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done <= 1'b0;
    end else if ((state == CLEAR) & (clear_set == 7'd127)) begin
      clear_done <= 1'b1;
    end
  end

  // CLOSE COUNTERS
  // The total is summed in two steps and lands a cycle after the four
  // counts. The codeword count carries into its upper half from a flag
  // that marks a full lower half, which keeps the increment to 16 bits.
  logic total_load;
  logic [1:0][14:0] dropped_pairs;
  logic codewords_low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_load <= 1'b0;
      dropped <= '0;
      codewords <= 32'd0;
      codewords_low_full <= 1'b0;
    end else begin
      total_load <= close_pulse;
      if (close_pulse) begin
        dropped <= close_dropped;
        codewords[15:0] <= codewords[15:0] + 16'd1;
        codewords[31:16] <= codewords[31:16] + 16'(codewords_low_full);
        codewords_low_full <= codewords[15:0] == 16'hFFFE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_pulse) begin
      dropped_pairs[0] <= 15'(close_dropped[0]) + 15'(close_dropped[1]);
      dropped_pairs[1] <= 15'(close_dropped[2]) + 15'(close_dropped[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_total <= 16'd0;
    end else if (total_load) begin
      dropped_total <= 16'(dropped_pairs[0]) + 16'(dropped_pairs[1]);
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    case (held_addr)
      ADDR_ID: read_value = 32'h5453_0000 | 32'(ROTATORS);
      ADDR_CTRL: read_value = {16'd0, cfg_anchor_limit, 5'd0, cfg_threshold};
      ADDR_STATUS: read_value = {29'd0, clear_done, frame_error, in_progress};
      ADDR_DICT_DATA0: read_value = dict_staging[0];
      ADDR_DICT_DATA0 + 8'd1: read_value = dict_staging[1];
      ADDR_DICT_DATA0 + 8'd2: read_value = dict_staging[2];
      ADDR_DICT_DATA0 + 8'd3: read_value = dict_staging[3];
      ADDR_DICT_DATA0 + 8'd4: read_value = dict_staging[4];
      ADDR_DICT_DATA0 + 8'd5: read_value = dict_staging[5];
      ADDR_COL_SHIFTS: read_value = col_shifts;
      ADDR_COL_ROWS: read_value = {16'd0, col_rows};
      ADDR_DROPPED0: read_value = {18'd0, dropped[0]};
      ADDR_DROPPED0 + 8'd1: read_value = {18'd0, dropped[1]};
      ADDR_DROPPED0 + 8'd2: read_value = {18'd0, dropped[2]};
      ADDR_DROPPED0 + 8'd3: read_value = {18'd0, dropped[3]};
      ADDR_DROPPED_TOTAL: read_value = {16'd0, dropped_total};
      ADDR_CODEWORDS: read_value = codewords;
      default: read_value = 32'd0;
    endcase
  end

  // The read data is captured as the access is accepted, and it holds until
  // the core sees the request fall, across a core reset too: an access is
  // accepted only once, and never while the core reset is asserted. The
  // front end samples it while the request is still high.
  always_ff @(posedge clk) begin
    if (accept & ~held_we) begin
      core_rdata <= read_value;
    end
  end

  // CHECKS
  // From the acknowledge until the core sees the request fall, the front end
  // may sample the read data, so it must not change then, whatever the core
  // reset does. The checks stay on through a core reset.
  logic ack_given;                    // assertions only

  always_ff @(posedge clk) begin
    if (~request_seen) begin
      ack_given <= 1'b0;
    end else if (core_ack) begin
      ack_given <= 1'b1;
    end
  end

  read_data_held: assert property (@(posedge clk) disable iff (!checks_armed)
    (core_ack | ack_given) & request_seen |=> $stable(core_rdata));

endmodule
