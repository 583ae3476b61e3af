// Write bus to the slices, carrying syndrome rows and dictionary writes.
module tsr_write_bus
  import tsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // ROWS FROM INTAKE
  input  logic [SLICES-1:0] row_valid,
  input  logic row_slot,
  input  logic [3:0] row_index,
  input  logic [255:0] row_data,

  // DICTIONARY WRITES FROM THE COMMAND ENGINE
  input  logic dict_valid,
  input  logic [1:0] dict_kind,
  input  logic [10:0] dict_addr,
  input  logic [SLICES-1:0] dict_slices,
  input  logic [191:0] dict_data,

  // SLICE PORTS
  output logic [SLICES-1:0] wr_valid,
  output logic [SLICES-1:0][1:0] wr_kind,
  output logic [SLICES-1:0][10:0] wr_addr,
  output logic [SLICES-1:0][255:0] wr_data
);

  // Every slice has its own copy of the bus registers, so that placement can
  // put each copy beside its slice and the broadcast crosses the die only
  // once, between the beat register and these flops. Rows and dictionary
  // writes never meet, because commands run only between codewords.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic dict_here;
    logic load_data;
    logic data_clk;

    assign dict_here = dict_valid & dict_slices[s];
    assign load_data = row_valid[s] | (dict_here & (dict_kind == WR_ENTRY));

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_valid[s] <= 1'b0;
      end else begin
        wr_valid[s] <= row_valid[s] | dict_here;
      end
    end

    always_ff @(posedge clk) begin
      if (row_valid[s]) begin
        wr_kind[s] <= WR_ROW;
        wr_addr[s] <= {6'd0, row_slot, row_index};
      end else if (dict_here) begin
        wr_kind[s] <= dict_kind;
        wr_addr[s] <= dict_addr;
      end
    end

    // The data is loaded 16 times a codeword and once per entry written.
    tsr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_data),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [255:0] data;

    always_ff @(posedge data_clk) begin
      data <= row_valid[s] ? row_data : {64'd0, dict_data};
    end

    assign wr_data[s] = data;
  end

endmodule
