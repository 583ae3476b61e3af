// XOR fold of a rotated row to 14 bits, bit i taking every bit b with b mod 14 = i.
module tsr_fold (
  input  logic [255:0] row,
  output logic [13:0] fold
);

  localparam int WIDTH = 256;
  localparam int BITS = tsr_pkg::FOLD_BITS;
  localparam int TERMS = (WIDTH + BITS - 1) / BITS;

  logic [TERMS-1:0] terms [BITS];

  always_comb begin
    for (int i = 0; i < BITS; i++) begin
      for (int m = 0; m < TERMS; m++) begin
        terms[i][m] = (i + BITS * m < WIDTH) ? row[i + BITS * m] : 1'b0;
      end
      fold[i] = ^terms[i];
    end
  end

endmodule
