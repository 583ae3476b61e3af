// TEST HELPERS

function automatic logic [5:0][15:0] no_vars();
  return '0;
endfunction

function automatic logic [127:0] single(int weight, int column, int offset);
  logic [5:0][15:0] vars;
  vars = '0;
  vars[0] = variable(column, offset);
  return make_vars(weight, 1, vars);
endfunction

// Six variables in distinct ascending columns, from the random generator
function automatic logic [127:0] random_list(int weight);
  logic [5:0][15:0] vars;
  int column;
  column = random_below(20);
  for (int v = 0; v < LISTED; v++) begin
    vars[v] = variable(column, random_below(CIRCULANT));
    column += 1 + random_below(22);
    if (column > COLUMNS - 1)
      column = COLUMNS - 1;
  end
  return make_vars(weight, 6, vars);
endfunction

function automatic syndrome_t random_syndrome();
  syndrome_t rows;
  for (int r = 0; r < BLOCK_ROWS; r++)
    rows[r] = random_row();
  return rows;
endfunction

// The n-th anchor that slice s probes under the shadow's T
function automatic bit nth_anchor(syndrome_t rows, int slice, int n, output int column, output int offset);
  int seen;
  seen = 0;
  for (int c = slice; c < COLUMNS; c += SLICES) begin
    row_t anchors;
    anchors = anchor_vector(rows, shadow.columns[c], shadow.threshold);
    for (int j = 0; j < CIRCULANT; j++) begin
      if (!anchors[j])
        continue;
      if (seen == n) begin
        column = c;
        offset = j;
        return 1;
      end
      seen++;
    end
  end
  return 0;
endfunction

// Entry that the probe of anchor (column, offset) hits
task automatic hit(syndrome_t rows, int column, int offset, logic [127:0] vars);
  logic [63:0] sig;
  sig = sig_of(rows, column, offset);
  void'(post_entry(free_index(sig, column), sig, vars));
endtask

function automatic int index_at(logic [63:0] sig, int slice, int way);
  int index;
  index = entry_index(slice, way, int'(hash(sig)));
  if (way_used.exists(index))
    fail($sformatf("testbench: entry %0d is already in use", index));
  way_used[index] = 1;
  return index;
endfunction

task automatic wait_started(int number);
  while (!(reg_busy && reg_current.number == number))
    @(posedge clk);
endtask

// Commands are posted while a codeword is in intake, so that they must wait for its close
task automatic wait_intake();
  while (!(beats_taken > 0 && beats_taken < 12))
    @(posedge clk);
endtask

task automatic stage_entry(logic [63:0] tag, logic [127:0] vars);
  int last;
  last = post_entry(-1, tag, vars);
  reg_wait(last);
endtask

task automatic settle(int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic wait_admitted(int count, int cycles, string what);
  int start;
  start = 0;
  while (admitted < count && start < cycles) begin
    @(posedge clk);
    start++;
  end
  if (admitted < count)
    fail($sformatf("%s: no codeword admitted within %0d cycles", what, cycles));
endtask

// Two small codewords with hits, used while something else is being tested
syndrome_t pattern_p;
syndrome_t pattern_q;

task automatic load_patterns();
  int p_anchors [4][2];
  int q_anchors [4][2];
  p_anchors = '{'{4, 10}, '{37, 99}, '{66, 3}, '{111, 240}};
  q_anchors = '{'{7, 50}, '{20, 199}, '{93, 128}, '{130, 77}};
  pattern_p = '0;
  pattern_q = '0;
  for (int i = 0; i < 4; i++) begin
    set_checks(pattern_p, shadow.columns[p_anchors[i][0]], p_anchors[i][1]);
    set_checks(pattern_q, shadow.columns[q_anchors[i][0]], q_anchors[i][1]);
  end
  for (int i = 0; i < 4; i++) begin
    hit(pattern_p, p_anchors[i][0], p_anchors[i][1], random_list(300 + 10 * i));
    hit(pattern_q, q_anchors[i][0], q_anchors[i][1], random_list(200 + 10 * i));
  end
  reg_wait(reg_posted - 1);
endtask

function automatic syndrome_t pick_pattern(int which);
  case (which % 3)
    0: return pattern_p;
    1: return pattern_q;
    default: return '0;
  endcase
endfunction

function automatic string pattern_name(int which);
  case (which % 3)
    0: return "P";
    1: return "Q";
    default: return "zero";
  endcase
endfunction

// SMOKE
task automatic test_smoke();
  syndrome_t rows;
  logic [63:0] sig;
  logic [5:0][15:0] vars;
  watchdog_ns = 80000.0;
  start_up();
  load_all();

  rows = '0;
  set_checks(rows, shadow.columns[5], 17);
  set_checks(rows, shadow.columns[70], 200);
  vars = '0;
  vars[0] = variable(5, 0);
  vars[1] = variable(9, 3);
  vars[2] = variable(130, 250);
  sig = sig_of(rows, 5, 17);
  write_entry(free_index(sig, 5), sig, make_vars(100, 3, vars));
  show_result("smoke hit", shadow.evaluate(rows));

  void'(send("hit", rows));
  void'(send("zero", '0));
  wait_quiet();
  check_counters("smoke");
endtask

// DICTIONARY CASES
task automatic test_dictionary();
  syndrome_t ranking;
  syndrome_t ways;
  syndrome_t misses;
  int top [20][3];
  logic [63:0] sig;
  logic [5:0][15:0] vars;
  int index;
  watchdog_ns = 120000.0;
  start_up();
  load_all();

  // Equal weights: ranked by column, then offset
  top = '{'{6, 40, 4095},
          '{10, 5, 500}, '{10, 9, 500}, '{21, 100, 500}, '{33, 0, 500}, '{47, 255, 500},
          '{58, 128, 500}, '{64, 64, 500}, '{77, 3, 500}, '{99, 200, 500}, '{143, 17, 500},
          '{3, 200, 200}, '{8, 30, 200}, '{15, 60, 200}, '{15, 61, 200}, '{40, 7, 200},
          '{40, 250, 200}, '{41, 3, 200}, '{90, 90, 200}, '{120, 1, 200}};
  ranking = '0;
  foreach (top[i])
    set_checks(ranking, shadow.columns[top[i][0]], top[i][1]);
  hit(ranking, top[0][0], top[0][1], make_vars(top[0][2], 0, no_vars()));
  for (int i = 1; i < 20; i++)
    hit(ranking, top[i][0], top[i][1], single(top[i][2], 20 + 6 * i, 11 * i));
  reg_wait(reg_posted - 1);
  show_result("ranking", shadow.evaluate(ranking));

  ways = '0;
  set_checks(ways, shadow.columns[9], 11);
  set_checks(ways, shadow.columns[26], 77);
  set_checks(ways, shadow.columns[0], 33);
  set_checks(ways, shadow.columns[13], 140);
  set_checks(ways, shadow.columns[30], 99);
  set_checks(ways, shadow.columns[45], 10);
  set_checks(ways, shadow.columns[82], 250);
  set_checks(ways, shadow.columns[101], 5);
  set_checks(ways, shadow.columns[143], 255);

  // Same tag in ways 1 and 3, and in ways 0 and 2: the lower way wins
  sig = sig_of(ways, 9, 11);
  void'(post_entry(index_at(sig, 1, 0), sig ^ 64'h1, single(900, 140, 0)));
  void'(post_entry(index_at(sig, 1, 1), sig, single(40, 50, 0)));
  void'(post_entry(index_at(sig, 1, 2), sig ^ 64'h0000_0100_0000_0000, single(900, 141, 0)));
  void'(post_entry(index_at(sig, 1, 3), sig, single(40, 51, 0)));
  sig = sig_of(ways, 26, 77);
  void'(post_entry(index_at(sig, 2, 0), sig, single(41, 52, 1)));
  void'(post_entry(index_at(sig, 2, 1), {8'd27, sig[55:0]}, single(900, 142, 0)));
  void'(post_entry(index_at(sig, 2, 2), sig, single(41, 53, 1)));

  // Column 0 anchor against column 4 entries whose folds differ only in low bits that a
  // column XOR would cancel, a misplaced column 4 tag and an empty tag with equal folds
  sig = sig_of(ways, 0, 33);
  if (hash({8'd4, sig[55:3], ~sig[2], sig[1:0]}) != hash(sig))
    fail("testbench: column 4 tag does not share the set of the column 0 anchor");
  void'(post_entry(index_at(sig, 0, 0), {8'd4, sig[55:3], ~sig[2], sig[1:0]}, single(900, 140, 1)));
  void'(post_entry(index_at(sig, 0, 1), {8'd4, sig[55:0]}, single(900, 141, 1)));
  void'(post_entry(index_at(sig, 0, 2), {8'd255, sig[55:0]}, single(900, 142, 1)));
  void'(post_entry(index_at(sig, 0, 3), sig, single(42, 54, 2)));

  // Entry stored in another slice never matches
  sig = sig_of(ways, 13, 140);
  void'(post_entry(index_at(sig, 2, 0), sig, single(900, 55, 3)));

  // Count 2 with more variables listed
  vars = '0;
  for (int v = 0; v < LISTED; v++)
    vars[v] = variable(56 + v, 4 + v);
  hit(ways, 30, 99, make_vars(43, 2, vars));

  // Count 7, repeated variables, columns 144 and above
  vars[0] = variable(10, 5);
  vars[1] = variable(10, 5);
  vars[2] = variable(10, 6);
  vars[3] = variable(143, 0);
  vars[4] = variable(144, 1);
  vars[5] = variable(255, 2);
  hit(ways, 45, 10, make_vars(9, 7, vars));

  // Offsets wrap, and one bit repeats a bit of the match above
  vars = '0;
  vars[0] = variable(10, 21);
  vars[1] = variable(10, 30);
  hit(ways, 82, 250, make_vars(44, 2, vars));
  hit(ways, 101, 5, make_vars(7, 0, no_vars()));
  hit(ways, 143, 255, single(4095, 143, 255));
  reg_wait(reg_posted - 1);
  show_result("ways", shadow.evaluate(ways));

  // Anchors with no entry, and a syndrome with no anchor
  misses = '0;
  set_checks(misses, shadow.columns[2], 2);
  set_checks(misses, shadow.columns[71], 171);
  set_checks(misses, shadow.columns[135], 35);
  show_result("misses", shadow.evaluate(misses));

  void'(send("ranking", ranking));
  void'(send("ways", ways));
  void'(send("misses", misses));
  void'(send("zero", '0));
  void'(send("ranking again", ranking));
  wait_quiet();
  check_counters("dictionary");
endtask

// THROUGHPUT
// 64 offsets out of the column's window of 96, so that signatures do not repeat along the window
typedef int offset_list_t [64];
offset_list_t window_offsets [int];

function automatic void choose_offsets(int column, int start);
  bit [95:0] taken;
  int n;
  taken = '0;
  for (int placed = 0; placed < 64; ) begin
    int at;
    at = random_below(96);
    if (!taken[at]) begin
      taken[at] = 1'b1;
      placed++;
    end
  end
  n = 0;
  for (int at = 0; at < 96; at++)
    if (taken[at])
      window_offsets[column][n++] = (start + at) % CIRCULANT;
endfunction

function automatic syndrome_t build_windows(int columns [4]);
  syndrome_t rows;
  rows = '0;
  foreach (columns[i])
    for (int j = 0; j < 64; j++)
      set_checks(rows, shadow.columns[columns[i]], window_offsets[columns[i]][j]);
  return rows;
endfunction

task automatic test_throughput();
  int first [4];
  int last [4];
  int mixed [4];
  int picks [4];
  syndrome_t variant [3];
  string names [3];
  int order [6];
  tsr_result result;
  watchdog_ns = 150000.0;
  start_up();
  load_all();
  reg_write(ADDR_CTRL, 32'h0000_4004);

  for (int i = 0; i < 8; i++)
    choose_offsets(int'(window_file[i][15:8]), int'(window_file[i][7:0]));
  first = '{0, 1, 2, 3};
  last = '{140, 141, 142, 143};
  mixed = '{0, 1, 142, 143};
  picks = '{3, 17, 38, 60};
  names = '{"first columns", "last columns", "slices 0 and 1 first, 2 and 3 last"};
  variant[0] = build_windows(first);
  variant[1] = build_windows(last);
  variant[2] = build_windows(mixed);

  // Entries for the first and the last columns share their variable lists, so the
  // mixed codeword also has 16 matches in 96 columns.
  for (int e = 0; e < 16; e++) begin
    logic [5:0][15:0] vars;
    for (int v = 0; v < LISTED; v++)
      vars[v] = variable(e + 16 * v, (7 * e + 29 * v) % CIRCULANT);
    hit(variant[0], first[e / 4], window_offsets[first[e / 4]][picks[e % 4]], make_vars(100 + e, 6, vars));
    hit(variant[1], last[e / 4], window_offsets[last[e / 4]][picks[e % 4]], make_vars(100 + e, 6, vars));
  end
  reg_wait(reg_posted - 1);

  foreach (variant[v]) begin
    result = shadow.evaluate(variant[v]);
    show_result(names[v], result);
    for (int s = 0; s < SLICES; s++)
      if (result.anchors[s] != 64)
        fail($sformatf("testbench: %s has %0d anchors in slice %0d, not 64", names[v], result.anchors[s], s));
    if (result.kept.size() != 16 || result.beats.size() != 96)
      fail($sformatf("testbench: %s has %0d matches and %0d masks, not 16 and 96", names[v], result.kept.size(), result.beats.size()));
  end

  order = '{0, 1, 2, 1, 2, 0};
  foreach (order[i])
    void'(send(names[order[i]], variant[order[i]]));
  show_clear = 1;
  wait_quiet();
  $display("FIGURE clear_cycles %0d", worst_clear);
  check_counters("throughput");
endtask

// BACKPRESSURE
// Two codewords whose masks together cover every column: entry e lists columns
// 6e to 6e + 5, and the first codeword hits entries 0 to 15, the second 16 to 23.
syndrome_t wide [2];

task automatic load_wide();
  int anchor_column [24];
  int anchor_offset [24];
  wide[0] = '0;
  wide[1] = '0;
  for (int e = 0; e < 24; e++) begin
    anchor_column[e] = (37 * e + 11) % COLUMNS;
    anchor_offset[e] = random_below(CIRCULANT);
    set_checks(wide[e / 16], shadow.columns[anchor_column[e]], anchor_offset[e]);
  end
  for (int e = 0; e < 24; e++) begin
    logic [5:0][15:0] vars;
    for (int v = 0; v < LISTED; v++)
      vars[v] = variable(6 * e + v, random_below(CIRCULANT));
    hit(wide[e / 16], anchor_column[e], anchor_offset[e], make_vars(500, 6, vars));
  end
  reg_wait(reg_posted - 1);
endtask

task automatic test_backpressure();
  int admitted_then;
  int stalled;
  tsr_result result;
  watchdog_ns = 150000.0;
  start_up();
  load_all();
  load_patterns();

  // Random mask_ready
  ready_mode = 1;
  ready_percent = 40;
  for (int i = 0; i < 8; i++)
    void'(send({"random ready ", pattern_name(i)}, pick_pattern(i)));
  wait_quiet();

  // mask_ready low across several codewords: admission must stop, nothing is lost
  ready_mode = 2;
  for (int i = 0; i < 6; i++)
    void'(send({"held ready ", pattern_name(i)}, pick_pattern(i)));
  settle(1500);
  admitted_then = admitted;
  stalled = admitted - delivered;
  settle(1000);
  if (admitted != admitted_then)
    fail($sformatf("codewords still admitted after 2500 cycles of mask_ready low (%0d)", admitted - admitted_then));
  if (stalled > 3)
    fail($sformatf("%0d codewords admitted while no mask was taken; two buffers and the ranker hold three", stalled));
  if (synd_ready)
    fail("synd_ready high while both mask buffers are full");
  $display("mask_ready low: %0d codewords admitted and held, %0d waiting", stalled, send_queue.size() + send_active);

  // Release in short bursts, then hold again
  ready_mode = 1;
  ready_percent = 10;
  settle(400);
  ready_mode = 2;
  settle(300);
  ready_mode = 1;
  ready_percent = 70;
  for (int i = 0; i < 4; i++)
    void'(send({"late ", pattern_name(i + 1)}, pick_pattern(i + 1)));
  wait_quiet();
  check_counters("backpressure");

  // Every column through both mask buffers, with mask_ready mostly low
  load_wide();
  for (int w = 0; w < 2; w++) begin
    result = shadow.evaluate(wide[w]);
    show_result($sformatf("wide %0d", w), result);
    if (result.beats.size() != 96 - 48 * w)
      fail($sformatf("testbench: wide codeword %0d has %0d masks, not %0d", w, result.beats.size(), 96 - 48 * w));
  end
  ready_percent = 25;
  void'(send("wide 0", wide[0]));
  void'(send("wide 1", wide[1]));
  void'(send("wide 1", wide[1]));
  void'(send("wide 0", wide[0]));
  wait_quiet();
  check_counters("wide backpressure");
endtask

// REGISTER LOADS DURING TRAFFIC
task automatic test_register_traffic();
  syndrome_t random_rows;
  column_entry_t changed;
  int anchor_column;
  int anchor_offset;
  logic [63:0] sig;
  int way;
  bit unknown;
  watchdog_ns = 200000.0;
  start_up();
  load_all();
  load_patterns();
  random_rows = random_syndrome();
  ready_mode = 1;
  ready_percent = 85;

  fork
    for (int i = 0; i < 36; i++) begin
      if (i % 6 == 5)
        void'(send("random", random_rows));
      else
        void'(send({"traffic ", pattern_name(i)}, pick_pattern(i)));
      if (send_queue.size() > 2)
        while (send_queue.size() > 2)
          @(posedge clk);
    end
    begin
      settle(200 + random_below(200));

      // Staging writes, then a dictionary write that changes a hit of P
      void'(nth_anchor(pattern_p, 1, 0, anchor_column, anchor_offset));
      sig = sig_of(pattern_p, anchor_column, anchor_offset);
      way = shadow.lookup(sig, anchor_column, unknown);
      if (way < 0)
        fail("testbench: pattern P has no hit in slice 1");
      stage_entry(sig, random_list(999));
      wait_intake();
      reg_write(ADDR_DICT_INDEX, 32'(entry_index(anchor_column % SLICES, way, int'(hash(sig)))));
      settle(random_below(300));

      // Threshold and limit, with values under which P and Q lose their hits
      wait_intake();
      reg_write(ADDR_CTRL, 32'h0000_4005);
      settle(random_below(300));
      wait_intake();
      reg_write(ADDR_CTRL, 32'h0000_0003);
      settle(random_below(300));
      wait_intake();
      reg_write(ADDR_CTRL, 32'h0000_4002);
      settle(random_below(300));
      wait_intake();
      reg_write(ADDR_CTRL, 32'h0000_4003);
      settle(random_below(300));

      // A column of Q with repeated rows and new shifts, then the original again
      changed.rows = {base_table[20].rows[15:12], base_table[20].rows[11:8], base_table[20].rows[3:0], base_table[20].rows[3:0]};
      changed.shifts = base_table[20].shifts ^ 32'h0513_2A07;
      reg_write(ADDR_COL_SHIFTS, changed.shifts);
      reg_write(ADDR_COL_ROWS, {16'd0, changed.rows});
      wait_intake();
      reg_write(ADDR_COL_INDEX, 32'd20);
      settle(random_below(400));
      wait_intake();
      reg_wait(post_column(20, base_table[20].rows, base_table[20].shifts));
      settle(random_below(300));

      // Table entries 144 to 255 are never walked
      wait_intake();
      reg_wait(post_column(200, 16'hFFFF, 32'hFFFF_FFFF));
      settle(random_below(300));
      wait_intake();
      reg_wait(post_column(255, 16'h4C81, 32'h0F1E_2D3C));
      settle(random_below(300));

      // Dictionary clear, then the entries again
      wait_intake();
      clear_dictionary();
      settle(random_below(300));
      load_patterns();
    end
  join
  wait_quiet();
  $display("register traffic: %0d codewords met a command in flight, %0d of them saw it", ambiguous, took_new);
  check_counters("register traffic");
endtask

// CORE RESET
task automatic core_reset_checked(real phase, real low_ns, string what);
  #(phase * clk_period);
  rst_n = 1'b0;
  #0.001;
  if (synd_ready !== 1'b0 || mask_valid !== 1'b0)
    fail($sformatf("%s: synd_ready %0d mask_valid %0d just after rst_n fell", what, synd_ready, mask_valid));
  #(low_ns - 0.001);
  rst_n = 1'b1;
endtask

task automatic test_core_reset();
  logic [31:0] value;
  int number;
  int start;
  real released;
  int index;
  logic [63:0] sig;
  watchdog_ns = 200000.0;
  start_up();
  load_all();
  load_patterns();

  // During a syndrome transfer, then a syndrome and a register access in the first cycle after
  reg_write(ADDR_CTRL, 32'h0000_2002);
  void'(send("reset in intake", pattern_p));
  void'(send("after reset", pattern_q));
  while (beats_taken < 5)
    @(posedge clk);
  wait (synd_valid && synd_ready);
  core_reset_checked(0.37, RESET_CYCLES * clk_period, "syndrome transfer");
  number = reg_post(0, ADDR_CTRL, '0);
  start = admitted;
  wait_admitted(start + 1, 300, "syndrome offered in the first cycle after rst_n");
  $display("synd_ready first seen high at clk edge %0d after rst_n rose", first_ready_edge);
  if (first_ready_edge < PREFETCH_EDGES || first_ready_edge > PREFETCH_EDGES + 1)
    fail($sformatf("synd_ready first high %0d clk edges after rst_n rose, the prefetch takes %0d cycles", first_ready_edge, PREFETCH_EDGES));
  reg_wait(number);
  if (reg_results[number] !== CTRL_RESET)
    fail($sformatf("CTRL reads 0x%08h after a core reset", reg_results[number]));
  wait_quiet();
  check_counters("after a reset in intake");

  // During a mask transfer
  ready_mode = 0;
  void'(send("reset in masks", pattern_p));
  while (!(expect_queue.size() > 0 && expect_queue[0].label == "reset in masks" && expect_queue[0].beat >= 3))
    @(posedge clk);
  wait (mask_valid && mask_ready);
  core_reset_checked(0.61, RESET_CYCLES * clk_period, "mask transfer");
  void'(send("after mask reset", pattern_p));
  wait_quiet();
  check_counters("after a reset in the masks");

  // Register accesses held across a core reset, then performed on the reset state
  fork
    core_reset_checked(0.2, 60 * clk_period, "register access");
    begin
      #(5.0);
      number = reg_post(1, ADDR_CTRL, 32'h0000_2A02);
      void'(reg_post(0, ADDR_CTRL, '0));
      void'(reg_post(0, ADDR_STATUS, '0));
    end
  join
  released = $realtime;
  reg_wait(number + 2);
  if (reg_ack_time[number] < released + RELEASE_EDGES * clk_period)
    fail("a register write finished while the core was in reset");
  if (reg_results[number + 1] !== 32'h0000_2A02)
    fail($sformatf("CTRL reads 0x%08h, the write held across the reset was 0x00002a02", reg_results[number + 1]));
  if (reg_results[number + 2][2] !== 1'b0)
    fail("STATUS.clear_done is still set after a core reset");
  reg_write(ADDR_CTRL, CTRL_RESET);
  void'(send("dictionary kept", pattern_p));
  wait_quiet();

  // A dictionary clear cut by a core reset starts again afterwards
  number = reg_post(1, ADDR_CMD, 32'h1);
  wait_started(number);
  #(3 * reg_period + 40.0);
  core_reset_checked(0.5, RESET_CYCLES * clk_period, "dictionary clear");
  reg_wait(number);
  way_used.delete();
  void'(send("cleared", pattern_p));
  wait_quiet();
  check_counters("after a clear cut by a reset");

  // A dictionary write cut by a core reset is performed again from the reset staging.
  // T = 0 makes every variable of column 0 an anchor whose signature is zero.
  reg_write(ADDR_CTRL, 32'h0000_4000);
  sig = '0;
  index = index_at(sig, 0, 1);
  write_entry(index, sig, single(5, 10, 0));
  void'(send("zero tag in way 1", '0));
  wait_quiet();
  for (int i = 0; i < 6; i++)
    void'(reg_post(1, ADDR_DICT_DATA0 + 8'(i), 32'h1234_5670 + 32'(i)));
  number = reg_post(1, ADDR_DICT_INDEX, 32'(entry_index(0, 0, 0)));
  wait_started(number);
  core_reset_checked(0.3, RESET_CYCLES * clk_period, "dictionary write");
  reg_wait(number);
  reg_write(ADDR_CTRL, 32'h0000_4000);
  void'(send("zero entry in way 0", '0));
  wait_quiet();
  reg_write(ADDR_CTRL, CTRL_RESET);

  // So is a column-table write: column 70 then has rows 0 and shifts 0, which
  // changes the anchors of slice 2 in a random syndrome.
  void'(reg_post(1, ADDR_COL_SHIFTS, 32'h5A5A_1234));
  void'(reg_post(1, ADDR_COL_ROWS, 32'h0000_7F3C));
  number = reg_post(1, ADDR_COL_INDEX, 32'd70);
  wait_started(number);
  core_reset_checked(0.45, RESET_CYCLES * clk_period, "column-table write");
  reg_wait(number);
  void'(send("column 70 zeroed", random_syndrome()));
  wait_quiet();
  check_counters("after a column-table write cut by a reset");
  reg_wait(post_column(70, base_table[70].rows, base_table[70].shifts));

  // Both resets together from a random start, during traffic with random mask_ready
  load_patterns();
  ready_mode = 1;
  ready_percent = 60;
  for (int round = 0; round < 3; round++) begin
    for (int i = 0; i < 5; i++)
      void'(send({"both ", pattern_name(i + round)}, pick_pattern(i + round)));
    #(random_below(1500) * 1.0 + random_below(1000) * 0.001);
    fork
      core_reset_checked(0.0, RESET_CYCLES * reg_period + random_below(20), "both resets");
      begin
        #(random_below(3000) * 0.001);
        reg_rst_n = 1'b0;
        #0.001;
        if (reg_ack !== 1'b0)
          fail("reg_ack high just after reg_rst_n fell");
        #(RESET_CYCLES * reg_period + random_below(30));
        reg_rst_n = 1'b1;
      end
    join
    number = reg_post(0, ADDR_DICT_DATA0, '0);
    void'(reg_post(0, ADDR_CTRL, '0));
    reg_wait(number + 1);
    if (reg_results[number] !== 32'h0 || reg_results[number + 1] !== CTRL_RESET)
      fail($sformatf("after both resets DICT_DATA0 reads 0x%08h and CTRL 0x%08h", reg_results[number], reg_results[number + 1]));
    wait_quiet();
    check_counters("after both resets");
  end

  // A dictionary write cut by both resets, swept over the cycles around its
  // start in the core. The register reset withdraws the request, so the write
  // is not repeated, and the entry must then be the old one or the new one.
  // The old entry has an empty tag, so a probe of the new tag finds nothing
  // unless the new entry was written whole.
  begin
    syndrome_t cut_rows;
    logic [63:0] cut_sig;
    logic [127:0] old_vars;
    logic [127:0] new_vars;
    logic [31:0] staged [6];
    int cut_offset;
    int took_before;
    int kept;

    cut_offset = -1;
    for (int j = 0; j < CIRCULANT && cut_offset < 0; j++) begin
      cut_rows = '0;
      set_checks(cut_rows, shadow.columns[12], j);
      cut_sig = sig_of(cut_rows, 12, j);
      cut_offset = j;
      for (int way = 0; way < WAYS; way++)
        if (way_used.exists(entry_index(0, way, int'(hash(cut_sig)))))
          cut_offset = -1;
    end
    if (cut_offset < 0)
      fail("testbench: no free set for the cut dictionary write");
    index = index_at(cut_sig, 0, 3);
    kept = 0;
    for (int trial = 0; trial < 12; trial++) begin
      old_vars = single(30 + trial, 100 + trial, trial);
      new_vars = single(600 + trial, 120 + trial, 2 * trial);
      write_entry(index, {EMPTY_COLUMN, cut_sig[55:0]}, old_vars);
      stage_entry(cut_sig, new_vars);
      for (int i = 0; i < 6; i++)
        staged[i] = dict_stage[i];
      number = reg_post(1, ADDR_DICT_INDEX, 32'(index));
      wait_started(number);
      @(posedge reg_clk);
      #(trial * 0.5 * clk_period + 0.05);
      fork
        core_reset_checked(0.0, 40 * clk_period, "dictionary write cut by both resets");
        reg_reset_checked(0.0, "dictionary write cut by both resets");
      join
      reg_wait(number);
      if (!reg_aborted[number])
        fail("a dictionary write completed across both resets");

      // The cut write can only have used the staging of before the resets.
      for (int i = 0; i < 6; i++)
        dict_stage[i] = staged[i];
      command_open = 1;
      command_op.we = 1;
      command_op.addr = ADDR_DICT_INDEX;
      command_op.data = 32'(index);
      command_op.number = number;
      took_before = took_new;
      void'(send($sformatf("cut write %0d", trial), cut_rows));
      wait_admitted(admitted + 1, 400, "codeword after a cut dictionary write");
      command_open = 0;
      reset_staging();
      wait_quiet();
      if (took_new == took_before)
        kept++;
    end
    $display("dictionary writes cut by both resets: %0d kept the old entry, %0d wrote the new one", kept, 12 - kept);
    write_entry(index, {EMPTY_COLUMN, cut_sig[55:0]}, '0);
  end

  // A core reset swept in clk steps across a read of CTRL, from the read's
  // start to past its acknowledge. The front end samples the read data at
  // the reg_clk edge before reg_ack is seen, once its synchronizer has
  // caught the core's acknowledge, which the core raised before the edge
  // three reg_clk periods before reg_ack is seen. A reset that falls after
  // that edge therefore comes after the core served the read, which must
  // return the value of before the reset. An earlier one may also make the
  // read wait for the end of the reset and return the reset value.
  begin
    int served_first = 0;
    real fell;
    for (int step = 0; step < 44; step++) begin
      reg_write(ADDR_CTRL, 32'h0000_2005);
      number = reg_post(0, ADDR_CTRL, '0);
      wait_started(number);
      #(step * clk_period + 0.05);
      fell = $realtime;
      core_reset_checked(0.0, RESET_CYCLES * clk_period, "read of CTRL");
      reg_wait(number);
      value = reg_results[number];
      if (value === 32'h0000_2005)
        served_first++;
      else if (value !== CTRL_RESET)
        fail($sformatf("read of CTRL with a core reset %0d clk periods after its start: 0x%08h, neither 0x00002005 nor the reset value", step, value));
      if (fell > reg_ack_time[number] - 3 * reg_period && value !== 32'h0000_2005)
        fail($sformatf("read of CTRL with a core reset %0.3f ns before reg_ack: 0x%08h, but the core had served it before the reset (0x00002005)",
                       reg_ack_time[number] - fell, value));
    end
    $display("reads of CTRL across a core reset: %0d returned the value of before it, %0d the reset value", served_first, 44 - served_first);
    reg_write(ADDR_CTRL, CTRL_RESET);
  end
endtask

// REGISTER RESET
task automatic reg_reset_checked(real phase, string what);
  #(phase * reg_period);
  reg_rst_n = 1'b0;
  #0.001;
  if (reg_ack !== 1'b0)
    fail($sformatf("%s: reg_ack high just after reg_rst_n fell", what));
  #(RESET_CYCLES * reg_period - 0.001);
  reg_rst_n = 1'b1;
endtask

task automatic test_reg_reset();
  int number;
  int latency;
  int kind;
  logic [31:0] value;
  watchdog_ns = 200000.0;
  start_up();
  load_all();
  load_patterns();
  reg_write(ADDR_CTRL, 32'h0000_4002);
  ready_mode = 1;
  ready_percent = 70;

  fork
    for (int i = 0; i < 40; i++) begin
      void'(send({"traffic ", pattern_name(i)}, pick_pattern(i)));
      if (send_queue.size() > 2)
        while (send_queue.size() > 2)
          @(posedge clk);
    end
    begin
      // Latency of one access
      number = reg_post(1, ADDR_DICT_DATA0 + 8'd5, 32'h0F0F_0F0F);
      reg_wait(number);
      latency = reg_latency[number];
      $display("register write took %0d reg_clk cycles", latency);

      // A reset in each cycle of a transfer, then the access again in the first cycle after
      for (int n = 0; n <= latency + 1; n++) begin
        kind = n % 3;
        case (kind)
          0: number = reg_post(1, ADDR_DICT_DATA0, 32'hA000_0000 + 32'(n));
          1: number = reg_post(0, ADDR_ID, '0);
          default: number = reg_post(1, ADDR_CTRL, 32'h0000_4002);
        endcase
        wait_started(number);
        while (reg_edges < reg_start_edge + n)
          @(posedge reg_clk);
        reg_reset_checked(0.37, $sformatf("reset %0d cycles into an access", n));
        case (kind)
          0: begin
            reg_write(ADDR_DICT_DATA0, 32'hA000_0000 + 32'(n));
            reg_expect(ADDR_DICT_DATA0, 32'hA000_0000 + 32'(n), '1, "staging write repeated after reg_rst_n");
          end
          1: reg_expect(ADDR_ID, ID_VALUE, '1, "ID read after reg_rst_n");
          default: reg_write(ADDR_CTRL, 32'h0000_4002);
        endcase
      end

      // A reset in the cycle where reg_ack is high takes no transfer
      for (int n = 0; n < 3; n++) begin
        case (n)
          0: number = reg_post(0, ADDR_CTRL, '0);
          1: number = reg_post(1, ADDR_DICT_DATA0 + 8'd1, 32'h5555_AAAA);
          default: number = reg_post(1, ADDR_CTRL, 32'h0000_4002);
        endcase
        wait_started(number);
        wait (reg_ack);
        reg_reset_checked(0.41, "reset while reg_ack is high");
        reg_wait(number);
        if (!reg_aborted[number])
          fail("an access completed at the edge after reg_rst_n fell");
        if (n == 1)
          reg_write(ADDR_DICT_DATA0 + 8'd1, 32'h5555_AAAA);
        if (n == 2)
          reg_write(ADDR_CTRL, 32'h0000_4002);
      end
      reg_expect(ADDR_CTRL, 32'h0000_4002, 32'h0000_FF07, "CTRL after register resets");
    end
  join
  wait_quiet();
  check_counters("register reset");

  // A register reset while a dictionary clear runs. The clear may still
  // complete, and software repeats it.
  number = reg_post(1, ADDR_CMD, 32'h1);
  wait_started(number);
  while (reg_edges < reg_start_edge + 4)
    @(posedge reg_clk);
  reg_reset_checked(0.3, "reset during a dictionary clear");
  reg_wait(number);
  if (!reg_aborted[number])
    fail("a dictionary clear completed across reg_rst_n");
  clear_dictionary();
  void'(send("after a cut clear", pattern_p));
  wait_quiet();
  check_counters("after a clear cut by reg_rst_n");

  // A register reset early in a dictionary clear, then a read at once. The
  // clear may still complete, but the read must be performed.
  for (int n = 0; n < 4; n++) begin
    reg_write(ADDR_COL_SHIFTS, 32'h1357_9BDF + 32'(n));
    reg_expect(ADDR_COL_SHIFTS, 32'h1357_9BDF + 32'(n), '1, "staging read before a cut clear");
    number = reg_post(1, ADDR_CMD, 32'h1);
    wait_started(number);
    while (reg_edges < reg_start_edge + 1 + n)
      @(posedge reg_clk);
    reg_reset_checked(0.3, "reset early in a dictionary clear");
    reg_wait(number);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID read at once after a clear cut by reg_rst_n");
    clear_dictionary();
  end
endtask

// SYNDROME GAPS
task automatic test_gaps();
  syndrome_t rows;
  send_item item;
  int high [$];
  int number;
  logic [31:0] status;
  watchdog_ns = 120000.0;
  start_up();
  load_all();

  // Probes whose four rows all arrive after the gap
  for (int c = 0; c < COLUMNS; c++) begin
    bit upper;
    upper = 1;
    for (int k = 0; k < 4; k++)
      if (row_of(shadow.columns[c], k) < 8)
        upper = 0;
    if (upper)
      high.push_back(c);
  end
  $display("columns on rows 8 to 15 only: %p", high);
  rows = '0;
  for (int i = 0; i < 6 && i < high.size(); i++)
    set_checks(rows, shadow.columns[high[i]], 40 * i + 7);
  set_checks(rows, shadow.columns[17], 123);
  for (int i = 0; i < 6 && i < high.size(); i++)
    hit(rows, high[i], 40 * i + 7, random_list(60 + i));
  hit(rows, 17, 123, random_list(50));
  reg_wait(reg_posted - 1);
  show_result("gaps", shadow.evaluate(rows));

  item = new("gap of 20 after row 7", rows);
  item.gap[8] = 20;
  send_item_now(item);
  item = new("random gaps", rows);
  for (int b = 0; b < BLOCK_ROWS; b++)
    item.gap[b] = random_below(4);
  send_item_now(item);
  wait_quiet();

  // busy while a codeword waits for its rows
  item = new("gap of 400 after row 7", rows);
  item.gap[8] = 400;
  send_item_now(item);
  while (beats_taken != 8)
    @(posedge clk);
  reg_read(ADDR_STATUS, status);
  if (status[0] !== 1'b1)
    fail("STATUS.busy is clear while a codeword is in intake");
  wait_quiet();
  check_counters("gaps");

  // synd_last on the wrong beats: the count still decides
  item = new("synd_last on row 3", rows);
  item.last_flag[3] = 1;
  item.last_flag[15] = 0;
  send_item_now(item);
  frame_error = 1;
  wait_quiet();
  check_counters("frame error");
  reg_write(ADDR_CMD, 32'h2);
  check_counters("frame error cleared");
  void'(send("after frame error", rows));
  wait_quiet();
  check_counters("gaps end");
endtask

// LIMITS
// Anchors of a column at T = 4 are exactly the offsets p and p + 1
function automatic bit pair_alone(syndrome_t rows, int column, int offset);
  row_t expected;
  expected = '0;
  expected[offset] = 1'b1;
  expected[offset + 1] = 1'b1;
  return anchor_vector(rows, shadow.columns[column], 4) == expected;
endfunction

task automatic test_limits();
  syndrome_t rows;
  int settings [12][2];
  int boundary [3][2];
  int depths [5];
  int column;
  int offset;
  int unplaced [SLICES][$];
  int pair_columns [$];
  int pair_offsets [$];
  int pair_codewords;
  tsr_result result;
  watchdog_ns = 150000.0;
  start_up();
  load_all();

  // Entries for anchors at several depths of each slice's walk
  rows = random_syndrome();
  depths = '{0, 1, 63, 64, 200};
  for (int s = 0; s < SLICES; s++)
    foreach (depths[d])
      if (nth_anchor(rows, s, depths[d], column, offset))
        hit(rows, column, offset, random_list(1 + random_below(4000)));
  reg_wait(reg_posted - 1);

  settings = '{'{3, 64}, '{3, 255}, '{3, 1}, '{3, 0}, '{0, 255}, '{0, 1}, '{1, 64}, '{2, 64}, '{4, 64}, '{4, 255}, '{5, 64}, '{7, 64}};
  foreach (settings[i]) begin
    reg_write(ADDR_CTRL, 32'(settings[i][0]) | (32'(settings[i][1]) << 8));
    show_result($sformatf("T %0d L %0d", settings[i][0], settings[i][1]), shadow.evaluate(rows));
    void'(send($sformatf("T %0d L %0d", settings[i][0], settings[i][1]), rows));
    wait_quiet();
    check_counters($sformatf("T %0d L %0d", settings[i][0], settings[i][1]));
  end

  // Every check set: all variables are anchors up to T = 4 and none above
  rows = '1;
  boundary = '{'{4, 0}, '{5, 0}, '{7, 0}};
  foreach (boundary[i]) begin
    reg_write(ADDR_CTRL, 32'(boundary[i][0]) | (32'(boundary[i][1]) << 8));
    void'(send($sformatf("all ones, T %0d L %0d", boundary[i][0], boundary[i][1]), rows));
    wait_quiet();
    check_counters($sformatf("all ones, T %0d L %0d", boundary[i][0], boundary[i][1]));
  end

  // Two anchors at neighbouring offsets, alone in their column, for every offset
  // pair of every slice. L = 255 is above every slice's count, so none is dropped.
  reg_write(ADDR_CTRL, 32'h0000_FF04);
  for (int s = 0; s < SLICES; s++)
    for (int p = 0; p < CIRCULANT - 1; p++)
      unplaced[s].push_back(p);
  pair_codewords = 0;
  while (unplaced[0].size() + unplaced[1].size() + unplaced[2].size() + unplaced[3].size() > 0) begin
    rows = '0;
    pair_columns.delete();
    pair_offsets.delete();
    for (int c = 0; c < COLUMNS; c++) begin
      for (int attempt = 0; attempt < 6 && attempt < unplaced[c % SLICES].size(); attempt++) begin
        syndrome_t trial;
        bit alone;
        offset = unplaced[c % SLICES][attempt];
        trial = rows;
        set_checks(trial, shadow.columns[c], offset);
        set_checks(trial, shadow.columns[c], offset + 1);
        alone = pair_alone(trial, c, offset);
        foreach (pair_columns[u])
          if (alone && !pair_alone(trial, pair_columns[u], pair_offsets[u]))
            alone = 0;
        if (alone) begin
          rows = trial;
          pair_columns.push_back(c);
          pair_offsets.push_back(offset);
          unplaced[c % SLICES].delete(attempt);
          break;
        end
      end
    end
    if (pair_columns.size() == 0) begin
      fail("testbench: no pair of neighbouring anchors fits in an empty codeword");
      break;
    end
    result = shadow.evaluate(rows);
    void'(send($sformatf("neighbouring anchors %0d", pair_codewords), rows));
    wait_quiet();
    reg_expect(ADDR_DROPPED_TOTAL, 32'(result.dropped_total()), 32'h0000_FFFF, $sformatf("neighbouring anchors %0d: DROPPED_TOTAL", pair_codewords));
    pair_codewords++;
  end
  $display("neighbouring anchors: %0d pairs in %0d codewords", SLICES * (CIRCULANT - 1), pair_codewords);
  check_counters("neighbouring anchors");
endtask

// ANCHOR TREE
// Columns whose anchors at T = 4 are exactly a planned set. Whether a column
// has anchors left after a probe is decided over halves, quarters and so on
// of its 256 offsets, and its last three anchors reach that decision through
// few of them. The sets below split three anchors at every such part of the
// offsets, so a column whose probes stop early or late changes DROPPED.
int row_column [BLOCK_ROWS][$];
int row_shift [BLOCK_ROWS][$];
row_t planned [COLUMNS];

function automatic void list_row_users();
  for (int r = 0; r < BLOCK_ROWS; r++) begin
    row_column[r].delete();
    row_shift[r].delete();
  end
  for (int c = 0; c < COLUMNS; c++)
    for (int k = 0; k < 4; k++) begin
      row_column[row_of(shadow.columns[c], k)].push_back(c);
      row_shift[row_of(shadow.columns[c], k)].push_back(shift_of(shadow.columns[c], k));
    end
endfunction

function automatic bit all_checks(syndrome_t rows, int column, int offset);
  for (int k = 0; k < 4; k++)
    if (!rows[row_of(shadow.columns[column], k)][(offset + shift_of(shadow.columns[column], k)) % CIRCULANT])
      return 0;
  return 1;
endfunction

// Sets the checks of the anchors in an empty column, unless they make an anchor
// that no column plans
function automatic bit place_anchors(ref syndrome_t rows, input int column, input row_t anchors);
  syndrome_t trial;
  if (planned[column] != '0)
    return 0;
  trial = rows;
  for (int j = 0; j < CIRCULANT; j++)
    if (anchors[j])
      set_checks(trial, shadow.columns[column], j);
  planned[column] = anchors;
  for (int j = 0; j < CIRCULANT; j++) begin
    if (!anchors[j])
      continue;
    for (int k = 0; k < 4; k++) begin
      int r;
      int check;
      r = row_of(shadow.columns[column], k);
      check = (j + shift_of(shadow.columns[column], k)) % CIRCULANT;
      foreach (row_column[r][u]) begin
        int other;
        int offset;
        other = row_column[r][u];
        offset = (check - row_shift[r][u] + CIRCULANT) % CIRCULANT;
        if (!planned[other][offset] && all_checks(trial, other, offset)) begin
          planned[column] = '0;
          return 0;
        end
      end
    end
  end
  rows = trial;
  return 1;
endfunction

// Two anchors split at their own node and one in the sibling of the node at
// this level. The pair is split at the node itself, or lies in its lower or
// its upper half.
function automatic row_t three_anchors(int level, int node, int pair_at);
  row_t anchors;
  int size;
  int low;
  int span;
  size = 1 << level;
  low = node * size;
  span = size;
  if (pair_at != 0)
    span = size / 2;
  if (pair_at == 2)
    low += size / 2;
  anchors = '0;
  anchors[low + random_below(span / 2)] = 1'b1;
  anchors[low + span / 2 + random_below(span / 2)] = 1'b1;
  anchors[(node ^ 1) * size + random_below(size)] = 1'b1;
  return anchors;
endfunction

function automatic row_t anchor_run(int start, int length, int step);
  row_t anchors;
  anchors = '0;
  for (int i = 0; i < length; i++)
    anchors[(start + step * i) % CIRCULANT] = 1'b1;
  return anchors;
endfunction

// One codeword of planned columns: the shadow's anchors per slice against the
// plan, then the masks and the dropped count of every slice against the shadow
task automatic send_planned(string label, syndrome_t rows, int hit_columns [$]);
  tsr_result result;
  int expected [SLICES];
  foreach (hit_columns[h]) begin
    int column;
    int offset;
    column = hit_columns[h];
    offset = CIRCULANT - 1;
    while (!planned[column][offset])
      offset--;
    hit(rows, column, offset, single(200 + 37 * h, (5 * column + h) % COLUMNS, offset));
  end
  reg_wait(reg_posted - 1);
  for (int s = 0; s < SLICES; s++)
    expected[s] = 0;
  for (int c = 0; c < COLUMNS; c++)
    expected[c % SLICES] += $countones(planned[c]);
  result = shadow.evaluate(rows);
  for (int s = 0; s < SLICES; s++)
    if (result.anchors[s] != expected[s] || result.dropped[s] != 0)
      fail($sformatf("testbench: %s has %0d anchors in slice %0d, %0d dropped, planned %0d", label, result.anchors[s], s, result.dropped[s],
                     expected[s]));
  // Anchors 14 apart in a dense run can share a signature, so a hit may match more than once.
  if (result.hits.size() < hit_columns.size())
    fail($sformatf("testbench: %s has %0d matches, planned at least %0d", label, result.hits.size(), hit_columns.size()));
  void'(send(label, rows));
  wait_quiet();
  for (int s = 0; s < SLICES; s++)
    reg_expect(ADDR_DROPPED0 + 8'(s), 32'(result.dropped[s]), 32'h0000_3FFF, $sformatf("%s: DROPPED%0d", label, s));
endtask

task automatic test_anchor_tree();
  row_t unplaced [SLICES][$];
  row_t dense [SLICES][$];
  syndrome_t rows;
  int hit_columns [$];
  int placed;
  int sets;
  int codewords;
  watchdog_ns = 90000.0;
  start_up();
  load_all();
  reg_write(ADDR_CTRL, 32'h0000_FF04);
  list_row_users();

  // Every slice has the same decision logic, so the sets are dealt out in turn
  sets = 0;
  for (int level = 1; level < 8; level++)
    for (int node = 0; node < (CIRCULANT >> level); node++)
      for (int pair_at = 0; pair_at < (level == 1 ? 1 : 3); pair_at++) begin
        unplaced[sets % SLICES].push_back(three_anchors(level, node, pair_at));
        sets++;
      end
  codewords = 0;
  while (unplaced[0].size() + unplaced[1].size() + unplaced[2].size() + unplaced[3].size() > 0) begin
    rows = '0;
    for (int c = 0; c < COLUMNS; c++)
      planned[c] = '0;
    hit_columns.delete();
    placed = 0;
    for (int c = 0; c < COLUMNS; c++)
      for (int attempt = 0; attempt < 6 && attempt < unplaced[c % SLICES].size(); attempt++)
        if (place_anchors(rows, c, unplaced[c % SLICES][attempt])) begin
          unplaced[c % SLICES].delete(attempt);
          placed++;
          if (hit_columns.size() < 2 && c % SLICES == (codewords + hit_columns.size()) % SLICES)
            hit_columns.push_back(c);
          break;
        end
    if (placed == 0) begin
      fail("testbench: no planned anchor set fits in an empty codeword");
      break;
    end
    send_planned($sformatf("three anchors %0d, %0d columns", codewords, placed), rows, hit_columns);
    codewords++;
  end
  $display("three anchors: %0d sets in %0d codewords", sets, codewords);

  // Dense runs and spread patterns, 211 anchors in each slice over a few codewords
  for (int s = 0; s < SLICES; s++) begin
    dense[s].push_back(anchor_run(random_below(192), 64, 1));
    dense[s].push_back(anchor_run(random_below(CIRCULANT), 64, 4));
    dense[s].push_back(anchor_run(96 + random_below(32), 33, 1));
    dense[s].push_back(anchor_run(random_below(CIRCULANT), 37, 7));
    dense[s].push_back(anchor_run(random_below(240), 5, 3));
    dense[s].push_back(anchor_run(0, 2, 255));
    dense[s].push_back(anchor_run(CIRCULANT - 2, 2, 1));
    dense[s].push_back(anchor_run(0, 1, 1) | anchor_run(CIRCULANT - 1, 1, 1) | anchor_run(127, 2, 1));
  end
  for (int d = 0; d < 8 && dense[0].size() + dense[1].size() + dense[2].size() + dense[3].size() > 0; d++) begin
    rows = '0;
    for (int c = 0; c < COLUMNS; c++)
      planned[c] = '0;
    hit_columns.delete();
    placed = 0;
    for (int c = 0; c < COLUMNS; c++)
      for (int attempt = 0; attempt < 4 && attempt < dense[c % SLICES].size(); attempt++)
        if (place_anchors(rows, c, dense[c % SLICES][attempt])) begin
          dense[c % SLICES].delete(attempt);
          placed++;
          if (hit_columns.size() < 4)
            hit_columns.push_back(c);
          break;
        end
    if (placed == 0) begin
      fail("testbench: no dense anchor set fits in an empty codeword");
      break;
    end
    send_planned($sformatf("dense %0d, %0d columns", d, placed), rows, hit_columns);
  end
  if (dense[0].size() + dense[1].size() + dense[2].size() + dense[3].size() > 0)
    fail("testbench: dense anchor sets left unplaced");
  check_counters("anchor tree");
endtask

// WORKLOAD
task automatic test_workload();
  syndrome_t rows [4];
  int column;
  int offset;
  watchdog_ns = 120000.0;
  start_up();
  load_all();
  reg_write(ADDR_CTRL, 32'h0000_FF03);

  foreach (rows[i]) begin
    rows[i] = random_syndrome();
    for (int s = 0; s < SLICES; s++)
      if (nth_anchor(rows[i], s, 30 + 60 * ((s + i) % 4), column, offset))
        hit(rows[i], column, offset, random_list(100 + random_below(3000)));
  end
  reg_wait(reg_posted - 1);
  foreach (rows[i])
    show_result($sformatf("workload %0d", i), shadow.evaluate(rows[i]));

  $display("FIGURE workload_start_ns %0.1f", $realtime);
  for (int i = 0; i < 6; i++)
    void'(send($sformatf("workload %0d", i % 4), rows[i % 4]));
  wait_quiet();
  $display("FIGURE workload_end_ns %0.1f", $realtime);
  check_counters("workload");
endtask

// REGISTER MAP
task automatic test_register_map();
  logic [7:0] unmapped [8];
  logic [31:0] staged [6];
  int number;
  real clear_ns;
  real ctrl_ns;
  watchdog_ns = 40000.0;

  // Scan shift under both resets, then a release and the reset values in test_mode
  test_mode = 1'b1;
  scan_en = 1'b1;
  repeat (24) begin
    @(posedge clk);
    scan_in <= 72'({random32(), random32(), random32()});
  end
  scan_en = 1'b0;
  scan_in <= '0;
  start_up();

  // Reset values
  reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
  reg_expect(ADDR_CTRL, CTRL_RESET, 32'h0000_FF07, "CTRL reset");
  reg_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS reset");
  for (int i = 0; i < 6; i++)
    reg_expect(ADDR_DICT_DATA0 + 8'(i), 32'h0, '1, $sformatf("DICT_DATA%0d reset", i));
  reg_expect(ADDR_COL_SHIFTS, 32'h0, '1, "COL_SHIFTS reset");
  reg_expect(ADDR_COL_ROWS, 32'h0, 32'h0000_FFFF, "COL_ROWS reset");
  for (int s = 0; s < SLICES; s++)
    reg_expect(ADDR_DROPPED0 + 8'(s), 32'h0, 32'h0000_3FFF, $sformatf("DROPPED%0d reset", s));
  reg_expect(ADDR_DROPPED_TOTAL, 32'h0, 32'h0000_FFFF, "DROPPED_TOTAL reset");
  reg_expect(ADDR_CODEWORDS, 32'h0, '1, "CODEWORDS reset");
  test_mode = 1'b0;

  // Staging read-back, twice, since reads carry random reg_wdata
  for (int i = 0; i < 6; i++) begin
    staged[i] = random32();
    reg_write(ADDR_DICT_DATA0 + 8'(i), staged[i]);
    reg_expect(ADDR_DICT_DATA0 + 8'(i), staged[i], '1, $sformatf("DICT_DATA%0d read-back", i));
  end
  reg_write(ADDR_COL_SHIFTS, 32'hC3A5_5A3C);
  reg_write(ADDR_COL_ROWS, 32'h9E37_F00D);
  reg_expect(ADDR_COL_SHIFTS, 32'hC3A5_5A3C, '1, "COL_SHIFTS read-back");
  reg_expect(ADDR_COL_ROWS, 32'h0000_F00D, 32'h0000_FFFF, "COL_ROWS read-back");
  for (int i = 0; i < 6; i++)
    reg_expect(ADDR_DICT_DATA0 + 8'(i), staged[i], '1, $sformatf("DICT_DATA%0d second read", i));
  reg_expect(ADDR_COL_SHIFTS, 32'hC3A5_5A3C, '1, "COL_SHIFTS second read");
  reg_expect(ADDR_COL_ROWS, 32'h0000_F00D, 32'h0000_FFFF, "COL_ROWS second read");
  reg_write(ADDR_CTRL, 32'h0000_2A05);
  reg_expect(ADDR_CTRL, 32'h0000_2A05, 32'h0000_FF07, "CTRL read-back");
  reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
  reg_expect(ADDR_CTRL, 32'h0000_FF07, 32'h0000_FF07, "CTRL all ones");

  // Read-only registers keep their value
  reg_write(ADDR_ID, 32'h0);
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  reg_write(ADDR_DROPPED0, 32'hFFFF_FFFF);
  reg_write(ADDR_CODEWORDS, 32'hFFFF_FFFF);
  reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
  reg_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a write");
  reg_expect(ADDR_DROPPED0, 32'h0, 32'h0000_3FFF, "DROPPED0 after a write");
  reg_expect(ADDR_CODEWORDS, 32'h0, '1, "CODEWORDS after a write");

  // Unmapped addresses read zero and ignore writes
  unmapped = '{8'h0E, 8'h0F, 8'h16, 8'h17, 8'h1F, 8'h40, 8'h80, 8'hFF};
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_expect(unmapped[i], 32'h0, '1, $sformatf("unmapped 0x%02h", unmapped[i]));
  end
  reg_expect(ADDR_COL_SHIFTS, 32'hC3A5_5A3C, '1, "COL_SHIFTS after unmapped writes");
  reg_expect(ADDR_CTRL, 32'h0000_FF07, 32'h0000_FF07, "CTRL after unmapped writes");

  // Commands and status. A clear takes 128 cycles more than a CTRL write, seen
  // through the reg_clk handshake, so each end may move by a reg_clk cycle.
  number = reg_post(1, ADDR_CMD, 32'h1);
  reg_wait(number);
  clear_ns = reg_ack_time[number] - reg_start_time[number];
  reg_expect(ADDR_STATUS, 32'h4, 32'h7, "STATUS after a dictionary clear");
  number = reg_post(1, ADDR_CTRL, 32'h0000_FF07);
  reg_wait(number);
  ctrl_ns = reg_ack_time[number] - reg_start_time[number];
  $display("dictionary clear took %0.1f ns, a CTRL write %0.1f ns", clear_ns, ctrl_ns);
  if (clear_ns - ctrl_ns < 128 * clk_period - 2 * reg_period || clear_ns - ctrl_ns > 128 * clk_period + 2 * reg_period)
    fail($sformatf("a dictionary clear took %0.1f ns longer than a CTRL write, not 128 clk cycles", clear_ns - ctrl_ns));
  reg_write(ADDR_CMD, 32'h2);
  reg_expect(ADDR_STATUS, 32'h4, 32'h7, "STATUS after clearing frame_error");

  // The register domain holds no configuration
  reg_reset_checked(0.5, "idle register reset");
  reg_expect(ADDR_COL_SHIFTS, 32'hC3A5_5A3C, '1, "COL_SHIFTS after reg_rst_n");
  reg_expect(ADDR_CTRL, 32'h0000_FF07, 32'h0000_FF07, "CTRL after reg_rst_n");
  reg_expect(ADDR_STATUS, 32'h4, 32'h7, "STATUS after reg_rst_n");

  // A core reset returns the registers to their reset values
  core_reset_checked(0.5, RESET_CYCLES * clk_period, "idle core reset");
  reg_expect(ADDR_CTRL, CTRL_RESET, 32'h0000_FF07, "CTRL after rst_n");
  reg_expect(ADDR_COL_SHIFTS, 32'h0, '1, "COL_SHIFTS after rst_n");
  reg_expect(ADDR_DICT_DATA0 + 8'd5, 32'h0, '1, "DICT_DATA5 after rst_n");
  reg_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS after rst_n");
endtask

// SLICE AT ITS OWN PORTS
// Runs beside every test. The slice must end a walk only after the walk's
// last column, however long it waits between columns, and a walk of a
// single column must end too.
task automatic lone_write(logic [1:0] kind, logic [10:0] address, logic [255:0] data);
  lone_wr_valid <= 1'b1;
  lone_wr_kind <= kind;
  lone_wr_addr <= address;
  lone_wr_data <= data;
  @(posedge clk);
  lone_wr_valid <= 1'b0;
endtask

task automatic lone_walk(string what, syndrome_t rows, bit slot, int columns [$], int gap, int limit);
  int credits;
  int wait_cycles;

  // Syndrome into the walk's slot, limit between codewords
  lone_anchor_limit <= 8'(limit);
  for (int r = 0; r < BLOCK_ROWS; r++)
    lone_write(KIND_ROW, 11'({slot, 4'(r)}), rows[r]);
  settle(4);

  lone_dropped = 0;
  foreach (columns[i])
    lone_dropped += $countones(anchor_vector(rows, base_table[columns[i]], 3));
  lone_dropped = lone_dropped > limit ? lone_dropped - limit : 0;
  lone_columns = 0;
  lone_last_driven = 0;
  lone_ends = 0;
  credits = lone_credits;

  // Columns with idle cycles between them
  foreach (columns[i]) begin
    if (i > 0)
      settle(gap);
    lone_col_valid <= 1'b1;
    lone_col_index <= 8'(columns[i]);
    lone_col_rows <= base_table[columns[i]].rows;
    lone_col_shifts <= base_table[columns[i]].shifts;
    lone_col_slot <= slot;
    lone_col_last <= i == columns.size() - 1;
    lone_columns++;
    lone_last_driven = i == columns.size() - 1;
    @(posedge clk);
    lone_col_valid <= 1'b0;
  end

  wait_cycles = 0;
  while (lone_ends == 0 && wait_cycles < 64) begin
    @(posedge clk);
    wait_cycles++;
  end
  if (lone_ends == 0)
    fail($sformatf("lone slice, %s: no match_end within 64 cycles of the last column", what));
  else
    $display("lone slice, %s: match_end %0d cycles after the last column, %0d dropped", what, wait_cycles, lone_dropped);
  settle(16);
  if (lone_credits - credits != columns.size())
    fail($sformatf("lone slice, %s: %0d col_credit pulses for %0d columns", what, lone_credits - credits, columns.size()));
endtask

task automatic test_lone_slice();
  syndrome_t rows;

  repeat (RESET_CYCLES) @(posedge clk);
  lone_rst <= 1'b0;
  lone_checks_on = 1;
  settle(4);
  for (int set = 0; set < SETS; set++)
    lone_write(KIND_CLEAR, 11'(set), '0);
  settle(4);

  // Three empty columns, 40 idle cycles apart
  lone_walk("empty columns with gaps", '0, 1'b0, '{0, 4, 8}, 40, 64);

  // An anchor in the first column, dropped at L = 0
  rows = '0;
  set_checks(rows, base_table[4], 77);
  lone_walk("anchor, then a gap", rows, 1'b1, '{4, 12}, 40, 0);

  // A walk of one column
  lone_walk("one column", '0, 1'b0, '{16}, 0, 64);

  @(negedge clk);
  lone_clock_on = 1'b0;
  lone_checks_on = 0;
  lone_done = 1;
endtask

// DISPATCH
task automatic run_test();
  case (test_name)
    "smoke": test_smoke();
    "dictionary": test_dictionary();
    "throughput": test_throughput();
    "backpressure": test_backpressure();
    "register_traffic": test_register_traffic();
    "core_reset": test_core_reset();
    "reg_reset": test_reg_reset();
    "gaps": test_gaps();
    "limits": test_limits();
    "anchor_tree": test_anchor_tree();
    "workload": test_workload();
    "register_map": test_register_map();
    default: fail({"no test named ", test_name});
  endcase
endtask
