// Untimed reference model of what Sheathbill-TSR returns for a codeword.
package tsr_model_pkg;

  // SIZES
  localparam int BLOCK_ROWS = 16;
  localparam int CIRCULANT = 256;
  localparam int COLUMNS = 144;
  localparam int SLICES = 4;
  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam int ENTRIES = SLICES * WAYS * SETS;
  localparam int FOLD_BITS = 14;
  localparam int KEPT = 16;
  localparam int LISTED = 6;
  localparam logic [7:0] EMPTY_COLUMN = 8'd255;

  typedef logic [CIRCULANT-1:0] row_t;
  typedef logic [BLOCK_ROWS-1:0][CIRCULANT-1:0] syndrome_t;

  // Column-table word as the table SRAM holds it
  typedef struct packed {
    logic [15:0] rows;
    logic [31:0] shifts;
  } column_entry_t;

  typedef struct packed {
    logic [127:0] vars;
    logic [63:0] tag;
  } dict_entry_t;

  typedef struct {
    int weight;
    int column;
    int offset;
    int count;
    int index;
    logic [LISTED-1:0][15:0] vars;   // absolute, offsets already moved by the anchor
  } match_t;

  typedef struct {
    logic [7:0] column;
    logic [CIRCULANT-1:0] mask;
    logic last;
  } beat_t;

  // FIELD HELPERS
  function automatic int row_of(column_entry_t entry, int k);
    return int'(entry.rows[4*k +: 4]);
  endfunction

  function automatic int shift_of(column_entry_t entry, int k);
    return int'(entry.shifts[8*k +: 8]);
  endfunction

  function automatic int entry_index(int slice, int way, int set);
    return slice * WAYS * SETS + way * SETS + set;
  endfunction

  function automatic logic [127:0] make_vars(int weight, int count, logic [LISTED-1:0][15:0] vars);
    logic [127:0] list;
    list = '0;
    for (int i = 0; i < LISTED; i++)
      list[16*i +: 16] = vars[i];
    list[98:96] = count[2:0];
    list[110:99] = weight[11:0];
    return list;
  endfunction

  function automatic logic [15:0] variable(int column, int offset);
    return {column[7:0], offset[7:0]};
  endfunction

  // ROTATE AND FOLD
  // Bit i of the result is x[(i + amount) mod 256].
  function automatic row_t rotate(row_t x, int amount);
    int a;
    a = amount % CIRCULANT;
    if (a < 0)
      a += CIRCULANT;
    if (a == 0)
      return x;
    return (x >> a) | (x << (CIRCULANT - a));
  endfunction

  // XOR of the 14-bit slices of the row, the last one holding bits 255:252
  function automatic logic [FOLD_BITS-1:0] fold(row_t p);
    logic [FOLD_BITS-1:0] f;
    logic [19*FOLD_BITS-1:0] wide;
    wide = '0;
    wide[CIRCULANT-1:0] = p;
    f = '0;
    for (int i = 0; i < 19; i++)
      f ^= wide[FOLD_BITS*i +: FOLD_BITS];
    return f;
  endfunction

  // ANCHORS
  function automatic row_t anchor_vector(syndrome_t syndrome, column_entry_t entry, int threshold);
    row_t a;
    row_t b;
    row_t c;
    row_t d;
    a = rotate(syndrome[row_of(entry, 0)], shift_of(entry, 0));
    b = rotate(syndrome[row_of(entry, 1)], shift_of(entry, 1));
    c = rotate(syndrome[row_of(entry, 2)], shift_of(entry, 2));
    d = rotate(syndrome[row_of(entry, 3)], shift_of(entry, 3));
    case (threshold)
      0: return '1;
      1: return a | b | c | d;
      2: return (a & b) | (a & c) | (a & d) | (b & c) | (b & d) | (c & d);
      3: return (a & b & c) | (a & b & d) | (a & c & d) | (b & c & d);
      4: return a & b & c & d;
      default: return '0;
    endcase
  endfunction

  // SIGNATURE AND HASH
  function automatic logic [63:0] signature(syndrome_t syndrome, int column, column_entry_t entry, int offset);
    logic [63:0] sig;
    sig[63:56] = column[7:0];
    for (int k = 0; k < 4; k++)
      sig[FOLD_BITS*(3-k) +: FOLD_BITS] = fold(rotate(syndrome[row_of(entry, k)], shift_of(entry, k) + offset));
    return sig;
  endfunction

  function automatic logic [6:0] hash(logic [63:0] sig);
    logic [6:0] h;
    h = '0;
    for (int b = 0; b < 64; b++)
      h[b % 7] ^= sig[b];
    return h;
  endfunction

  // RANKING ORDER
  function automatic bit ranks_before(match_t x, match_t y);
    if (x.weight != y.weight)
      return x.weight > y.weight;
    if (x.column != y.column)
      return x.column < y.column;
    return x.offset < y.offset;
  endfunction

  // RESULT OF ONE CODEWORD
  class tsr_result;
    int anchors[SLICES];
    int dropped[SLICES];
    match_t hits[$];
    match_t kept[$];
    beat_t beats[$];
    bit unknown;          // a probe read table or dictionary content that was never written
    string unknown_reason;

    function int dropped_total();
      return dropped[0] + dropped[1] + dropped[2] + dropped[3];
    endfunction

    function int kept_count();
      return kept.size();
    endfunction
  endclass

  // ENGINE STATE SEEN BY SOFTWARE
  class tsr_model;
    column_entry_t columns[256];
    bit column_known[256];
    dict_entry_t dictionary[ENTRIES];
    bit entry_known[ENTRIES];
    int threshold;
    int anchor_limit;

    function new();
      threshold = 3;
      anchor_limit = 64;
      foreach (column_known[c])
        column_known[c] = 0;
      foreach (entry_known[e])
        entry_known[e] = 0;
    endfunction

    function tsr_model copy();
      tsr_model other;
      other = new();
      other.columns = columns;
      other.column_known = column_known;
      other.dictionary = dictionary;
      other.entry_known = entry_known;
      other.threshold = threshold;
      other.anchor_limit = anchor_limit;
      return other;
    endfunction

    // The clear leaves bits 55:0 of a tag unspecified, so only its column byte is modelled.
    function void clear_dictionary();
      for (int e = 0; e < ENTRIES; e++) begin
        dictionary[e] = '0;
        dictionary[e].tag[63:56] = EMPTY_COLUMN;
        entry_known[e] = 1;
      end
    endfunction

    function void write_entry(int index, logic [63:0] tag, logic [127:0] vars);
      dictionary[index].tag = tag;
      dictionary[index].vars = vars;
      entry_known[index] = 1;
    endfunction

    function void write_column(int column, logic [15:0] rows, logic [31:0] shifts);
      columns[column].rows = rows;
      columns[column].shifts = shifts;
      column_known[column] = 1;
    endfunction

    function void write_ctrl(logic [31:0] value);
      threshold = int'(value[2:0]);
      anchor_limit = int'(value[15:8]);
    endfunction

    // Way that a probe of this signature hits in its own slice, or -1
    function int lookup(logic [63:0] sig, int column, output bit unknown);
      int set;
      int index;
      unknown = 0;
      set = int'(hash(sig));
      for (int way = 0; way < WAYS; way++) begin
        index = entry_index(column % SLICES, way, set);
        if (!entry_known[index]) begin
          unknown = 1;
          return -1;
        end
        if (dictionary[index].tag[63:56] != EMPTY_COLUMN && dictionary[index].tag == sig)
          return way;
      end
      return -1;
    endfunction

    function tsr_result evaluate(syndrome_t syndrome);
      tsr_result result;
      logic [CIRCULANT-1:0] masks[COLUMNS];
      bit any;
      result = new();
      result.unknown = 0;
      for (int c = 0; c < COLUMNS; c++)
        masks[c] = '0;

      for (int s = 0; s < SLICES; s++) begin
        int probed;
        probed = 0;
        result.anchors[s] = 0;
        for (int c = s; c < COLUMNS; c += SLICES) begin
          row_t anchors;
          if (!column_known[c]) begin
            result.unknown = 1;
            result.unknown_reason = $sformatf("column %0d of the table was never written", c);
            continue;
          end
          anchors = anchor_vector(syndrome, columns[c], threshold);
          for (int j = 0; j < CIRCULANT; j++) begin
            if (!anchors[j])
              continue;
            result.anchors[s]++;
            if (probed >= anchor_limit)
              continue;
            probed++;
            probe(syndrome, c, j, result);
          end
        end
        result.dropped[s] = result.anchors[s] - probed;
      end

      rank(result);

      foreach (result.kept[m]) begin
        int listed;
        listed = result.kept[m].count > LISTED ? LISTED : result.kept[m].count;
        for (int i = 0; i < listed; i++) begin
          int column;
          column = int'(result.kept[m].vars[i][15:8]);
          if (column < COLUMNS)
            masks[column][result.kept[m].vars[i][7:0]] = 1'b1;
        end
      end

      any = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        beat_t beat;
        if (masks[c] == '0)
          continue;
        beat.column = c[7:0];
        beat.mask = masks[c];
        beat.last = 0;
        result.beats.push_back(beat);
        any = 1;
      end
      if (!any) begin
        beat_t beat;
        beat.column = EMPTY_COLUMN;
        beat.mask = '0;
        beat.last = 1;
        result.beats.push_back(beat);
      end
      result.beats[result.beats.size() - 1].last = 1;
      return result;
    endfunction

    function void probe(syndrome_t syndrome, int column, int offset, tsr_result result);
      logic [63:0] sig;
      int way;
      bit unknown;
      int index;
      match_t found;
      sig = signature(syndrome, column, columns[column], offset);
      way = lookup(sig, column, unknown);
      if (unknown) begin
        result.unknown = 1;
        result.unknown_reason = $sformatf("anchor (%0d, %0d) probes a set that was never written", column, offset);
        return;
      end
      if (way < 0)
        return;
      index = entry_index(column % SLICES, way, int'(hash(sig)));
      found.weight = int'(dictionary[index].vars[110:99]);
      found.count = int'(dictionary[index].vars[98:96]);
      found.column = column;
      found.offset = offset;
      found.index = index;
      for (int i = 0; i < LISTED; i++) begin
        logic [15:0] listed;
        listed = dictionary[index].vars[16*i +: 16];
        found.vars[i] = {listed[15:8], listed[7:0] + offset[7:0]};
      end
      result.hits.push_back(found);
    endfunction

    // Keep the 16 first in ranking order
    function void rank(tsr_result result);
      match_t sorted[$];
      foreach (result.hits[m]) begin
        int at;
        at = sorted.size();
        for (int i = 0; i < sorted.size(); i++) begin
          if (ranks_before(result.hits[m], sorted[i])) begin
            at = i;
            break;
          end
        end
        sorted.insert(at, result.hits[m]);
      end
      for (int i = 0; i < sorted.size() && i < KEPT; i++)
        result.kept.push_back(sorted[i]);
    endfunction
  endclass

endpackage
