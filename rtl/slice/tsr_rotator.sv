// One rotator: rotates a syndrome row by an 8-bit amount over two clock cycles.
module tsr_rotator (
  input  logic clk,
  input  logic [7:0] amount,         // the cycle before its row is read out
  input  logic [255:0] row,          // straight from the syndrome memory
  output logic [255:0] rotated       // one cycle after row
);

  localparam int WIDTH = 256;
  localparam int COPIES = 4;
  localparam int SPAN = WIDTH / COPIES;
  localparam int EARLY = 5;          // levels between the memory and the register
  localparam int LATE = 8 - EARLY;

  logic [LATE-1:0] amount_late;
  logic [COPIES-1:0][EARLY-1:0] select_early;
  logic [COPIES-1:0][LATE-1:0] select_late;
  logic [COPIES-1:0][EARLY-1:0] keep_early;  // complements of the selects
  logic [COPIES-1:0][LATE-1:0] keep_late;
  logic [WIDTH*(EARLY+1)-1:0] early_levels;
  logic [WIDTH-1:0] partial_q;
  logic [WIDTH*(LATE+1)-1:0] late_levels;

  // SELECT COPIES
  // Each copy drives one quarter of the muxes of a level. The keep attribute
  // stops synthesis from merging the copies back into one register. The
  // complement is registered too, so every mux maps to one AND-OR cell.
  always_ff @(posedge clk) begin
    amount_late <= amount[7:EARLY];
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [EARLY-1:0] early;
    logic [LATE-1:0] late;
    logic [EARLY-1:0] early_n;
    logic [LATE-1:0] late_n;

    (* keep *)
    always_ff @(posedge clk) begin
      early <= amount[EARLY-1:0];
      late <= amount_late;
      early_n <= ~amount[EARLY-1:0];
      late_n <= ~amount_late;
    end

    assign select_early[c] = early;
    assign select_late[c] = late;
    assign keep_early[c] = early_n;
    assign keep_late[c] = late_n;
  end

  // SHIFTS BY 1 TO 16
  // Level b of the vector below holds the row after the first b shifts.
  assign early_levels[WIDTH-1:0] = row;

  for (genvar b = 0; b < EARLY; b++) begin : g_early
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      assign early_levels[WIDTH*(b+1) + i] =
        (select_early[i / SPAN][b] & early_levels[WIDTH*b + (i + (1 << b)) % WIDTH])
        | (keep_early[i / SPAN][b] & early_levels[WIDTH*b + i]);
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= early_levels[WIDTH*EARLY +: WIDTH];
  end

  // SHIFTS BY 32 TO 128
  assign late_levels[WIDTH-1:0] = partial_q;

  for (genvar b = 0; b < LATE; b++) begin : g_late
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      assign late_levels[WIDTH*(b+1) + i] =
        (select_late[i / SPAN][b] & late_levels[WIDTH*b + (i + (1 << (b + EARLY))) % WIDTH])
        | (keep_late[i / SPAN][b] & late_levels[WIDTH*b + i]);
    end
  end

  assign rotated = late_levels[WIDTH*LATE +: WIDTH];

endmodule
