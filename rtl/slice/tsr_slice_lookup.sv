// Dictionary lookup of the rescue slice: hash, four-way tag compare, variable list and match register.
module tsr_slice_lookup (
  input  logic clk,
  input  logic rst,

  // dictionary writes
  input  logic [3:0] way_write,
  input  logic [6:0] way_set,
  input  logic [63:0] way_tag,
  input  logic [1:0] list_write,
  input  logic [7:0] list_address,
  input  logic [127:0] list_data,

  // probe and end tokens
  input  logic probe_valid,
  input  logic end_valid,
  input  logic [7:0] probe_column,
  input  logic [7:0] probe_offset,
  input  logic [55:0] probe_folds,
  input  logic [13:0] dropped,

  // matches
  output logic match_valid,
  output logic match_end,
  output logic [11:0] match_weight,
  output logic [7:0] match_column,
  output logic [7:0] match_offset,
  output logic [2:0] match_count,
  output logic [95:0] match_vars,
  output logic [13:0] match_dropped
);

  localparam int WAYS = tsr_pkg::WAYS;
  localparam int HASH_TERMS = 10;

  logic [63:0] signature;
  logic [HASH_TERMS-1:0] hash_terms [7];
  logic [6:0] hash;

  // compare stage
  logic compare_probe;
  logic compare_end;
  logic [63:0] compare_signature;
  logic [6:0] compare_set;
  logic [7:0] compare_offset;
  logic [63:0] tags [WAYS];
  logic [WAYS-1:0] hits;

  // list stage
  logic list_end;
  logic [7:0] list_column;
  logic [7:0] list_offset;
  logic list_hit;
  logic list_low;
  logic [127:0] lists [2];
  logic [127:0] entry;
  logic [95:0] placed;

  // HASH
  assign signature = {probe_column, probe_folds};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      for (int m = 0; m < HASH_TERMS; m++) begin
        hash_terms[i][m] = (i + 7 * m < 64) ? signature[i + 7 * m] : 1'b0;
      end
      hash[i] = ^hash_terms[i];
    end
  end

  // WAY MEMORIES
  // A dictionary write takes the port over a probe in the same cycle.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tsr_sram_way u_way (
      .clk        (clk),
      .enable     (way_write[w] || probe_valid),
      .write      (way_write[w]),
      .address    (way_write[w] ? way_set : hash),
      .write_data (way_tag),
      .read_data  (tags[w])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_probe <= 1'b0;
      compare_end <= 1'b0;
    end else begin
      compare_probe <= probe_valid;
      compare_end <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_valid || end_valid) begin
      compare_signature <= signature;
      compare_set <= hash;
      compare_offset <= probe_offset;
    end
  end

  // TAG COMPARE
  // The list address needs only the hits of ways 0 and 2: list memory 0 holds
  // ways 0 and 1, list memory 1 ways 2 and 3, each way at {way[0], set}.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hits[w] = compare_probe && tags[w] == compare_signature;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_list
    logic read;

    assign read = hits[2*m] || hits[2*m+1];

    tsr_sram_varlist u_list (
      .clk        (clk),
      .enable     (list_write[m] || read),
      .write      (list_write[m]),
      .address    (list_write[m] ? list_address : {!hits[2*m], compare_set}),
      .write_data (list_data),
      .read_data  (lists[m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_end <= 1'b0;
      list_hit <= 1'b0;
    end else begin
      list_end <= compare_end;
      list_hit <= |hits;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_probe || compare_end) begin
      list_column <= compare_signature[63:56];
      list_offset <= compare_offset;
      list_low <= hits[0] || hits[1];
    end
  end


  // VARIABLE LIST
  // The lowest hitting way wins, so memory 0 is taken whenever way 0 or 1 hit.
  assign entry = list_low ? lists[0] : lists[1];

  always_comb begin
    for (int v = 0; v < tsr_pkg::MAX_VARS; v++) begin
      placed[16*v +: 8] = entry[16*v +: 8] + list_offset;
      placed[16*v + 8 +: 8] = entry[16*v + 8 +: 8];
    end
  end

  // MATCH REGISTER
  // Fields are forced to zero without a hit, so they never carry unknown list data.
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_end <= 1'b0;
    end else begin
      match_valid <= list_hit;
      match_end <= list_end;
    end
  end

  always_ff @(posedge clk) begin
    match_weight <= list_hit ? entry[110:99] : '0;
    match_column <= list_hit ? list_column : '0;
    match_offset <= list_hit ? list_offset : '0;
    match_count <= list_hit ? entry[98:96] : '0;
    match_vars <= list_hit ? placed : '0;
    match_dropped <= list_end ? dropped : '0;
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
      assert (!(probe_valid && |way_write));
      assert (!((hits[0] || hits[1]) && list_write[0]));
      assert (!((hits[2] || hits[3]) && list_write[1]));
    end
  end

endmodule
