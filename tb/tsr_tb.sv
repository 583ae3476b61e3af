`timescale 1ns/1ps

module tsr_tb;
  import tsr_model_pkg::*;

  // REGISTER MAP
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
  localparam logic [31:0] ID_VALUE = 32'h5453_0002;
  localparam logic [31:0] CTRL_RESET = 32'h0000_4003;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE_EDGES = 5;   // edges after a reset rises with no transfer
  localparam int PREFETCH_EDGES = 38; // synd_ready rises after the column prefetch

  // CLOCKS AND RESETS
  real clk_period = 0.9434;
  real reg_period = 8.0;
  string test_name = "smoke";
  int unsigned seed = 1;
  real watchdog_ns = 60000.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // DUT PORTS
  logic synd_valid = 1'b0;
  logic synd_ready;
  logic [255:0] synd_data = '0;
  logic synd_last = 1'b0;
  logic mask_valid;
  logic mask_ready = 1'b0;
  logic [255:0] mask_data;
  logic [7:0] mask_column;
  logic mask_last;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

  tsr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .synd_valid(synd_valid),
    .synd_ready(synd_ready),
    .synd_data(synd_data),
    .synd_last(synd_last),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .mask_data(mask_data),
    .mask_column(mask_column),
    .mask_last(mask_last),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS AND VERDICT
  int errors = 0;
  bit finished = 0;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20)
      finish_bench();
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps every run repeatable from its seed alone.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int n);
    return int'(random32() % n);
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int w = 0; w < 8; w++)
      row[32*w +: 32] = random32();
    return row;
  endfunction

  // BASE MATRIX AND WINDOWS
  logic [47:0] table_file [0:COLUMNS-1];
  logic [15:0] window_file [0:7];
  column_entry_t base_table [COLUMNS];

  // SHADOW OF THE ENGINE STATE
  // Updated at the edge where a write is acknowledged.
  tsr_model shadow;
  logic [31:0] ctrl_value = CTRL_RESET;
  logic [31:0] dict_stage [6];
  bit dict_stage_known [6];
  logic [31:0] shifts_stage;
  logic [31:0] rows_stage;
  bit column_stage_known;
  bit clear_done = 0;
  bit frame_error = 0;

  // Staging as it will be once every queued access is done
  logic [31:0] dict_plan [6];
  bit dict_plan_known [6];
  logic [31:0] shifts_plan;
  logic [31:0] rows_plan;
  bit column_plan_known;

  function automatic void reset_staging();
    for (int i = 0; i < 6; i++) begin
      dict_stage[i] = '0;
      dict_stage_known[i] = 1;
      dict_plan[i] = '0;
      dict_plan_known[i] = 1;
    end
    shifts_stage = '0;
    rows_stage = '0;
    column_stage_known = 1;
    shifts_plan = '0;
    rows_plan = '0;
    column_plan_known = 1;
  endfunction

  function automatic bit is_command(logic [7:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_CMD || addr == ADDR_DICT_INDEX || addr == ADDR_COL_INDEX;
  endfunction

  // Effect of an acknowledged write on a model of the engine
  function automatic void apply_write(tsr_model model, logic [7:0] addr, logic [31:0] data, bit to_shadow);
    case (addr)
      ADDR_CTRL: begin
        model.write_ctrl(data);
        if (to_shadow)
          ctrl_value = data & 32'h0000_FF07;
      end
      ADDR_CMD: begin
        if (data[0]) begin
          model.clear_dictionary();
          if (to_shadow)
            clear_done = 1;
        end
        if (data[1] && to_shadow)
          frame_error = 0;
      end
      ADDR_DICT_INDEX: begin
        if (!(dict_stage_known[0] && dict_stage_known[1] && dict_stage_known[2] && dict_stage_known[3] && dict_stage_known[4] && dict_stage_known[5]))
          fail("testbench: dictionary write from staging of unknown content");
        model.write_entry(int'(data[10:0]), {dict_stage[1], dict_stage[0]}, {dict_stage[5], dict_stage[4], dict_stage[3], dict_stage[2]});
      end
      ADDR_COL_INDEX: begin
        if (!column_stage_known)
          fail("testbench: column write from staging of unknown content");
        model.write_column(int'(data[7:0]), rows_stage[15:0], shifts_stage);
      end
      default: begin
        if (to_shadow && addr >= ADDR_DICT_DATA0 && addr < ADDR_DICT_DATA0 + 6) begin
          dict_stage[addr - ADDR_DICT_DATA0] = data;
          dict_stage_known[addr - ADDR_DICT_DATA0] = 1;
        end
        if (to_shadow && addr == ADDR_COL_SHIFTS)
          shifts_stage = data;
        if (to_shadow && addr == ADDR_COL_ROWS)
          rows_stage = data;
      end
    endcase
  endfunction

  // REGISTER HOST
  typedef struct {
    bit we;
    logic [7:0] addr;
    logic [31:0] data;
    int number;
  } reg_op_t;

  reg_op_t reg_queue[$];
  reg_op_t reg_current;
  bit reg_busy = 0;
  int reg_posted = 0;
  int reg_finished = 0;
  logic [31:0] reg_results [int];
  bit reg_aborted [int];
  int reg_latency [int];
  real reg_ack_time [int];
  real reg_start_time [int];
  int reg_edges = 0;
  int reg_start_edge = 0;
  int reg_since_release = 1000;
  bit reg_checks_on = 0;         // outputs are judged once reset has acted
  bit reg_ack_before = 0;
  int reg_reset_count = 0;
  int reg_reset_seen = 0;

  // A command whose effect codewords may or may not see yet
  bit command_open = 0;
  reg_op_t command_op;

  always @(negedge reg_rst_n)
    reg_reset_count++;

  always @(posedge reg_clk) begin
    reg_edges++;

    // Port rules
    if (!reg_rst_n)
      reg_since_release = 0;
    else if (reg_since_release < 1000)
      reg_since_release++;
    if (reg_rst_n)
      reg_checks_on = 1;
    if (reg_checks_on && reg_ack && !reg_req)
      fail("reg_ack high without reg_req");
    if (reg_checks_on && reg_ack && reg_ack_before)
      fail("reg_ack high for more than one cycle");
    // The release delay is stated for functional mode, and test_mode shortens it.
    if (reg_checks_on && reg_ack && (!reg_rst_n || (!test_mode && reg_since_release <= RELEASE_EDGES)))
      fail($sformatf("reg_ack high %0d reg_clk edges after reg_rst_n rose", reg_since_release));
    reg_ack_before = reg_ack;

    if (!reg_rst_n || reg_reset_count != reg_reset_seen) begin
      reg_reset_seen = reg_reset_count;
      if (reg_busy) begin
        // The access ends without effect, except that a write may have reached the core.
        reg_aborted[reg_current.number] = 1;
        reg_aborts++;
        reg_results[reg_current.number] = 'x;
        if (reg_current.we) begin
          if (reg_current.addr >= ADDR_DICT_DATA0 && reg_current.addr < ADDR_DICT_DATA0 + 6) begin
            dict_stage_known[reg_current.addr - ADDR_DICT_DATA0] = 0;
            dict_plan_known[reg_current.addr - ADDR_DICT_DATA0] = 0;
          end
          if (reg_current.addr == ADDR_COL_SHIFTS || reg_current.addr == ADDR_COL_ROWS) begin
            column_stage_known = 0;
            column_plan_known = 0;
          end
        end
        reg_finished++;
        reg_busy = 0;
      end
    end else if (reg_busy && reg_ack) begin
      reg_results[reg_current.number] = reg_rdata;
      reg_aborted[reg_current.number] = 0;
      reg_latency[reg_current.number] = reg_edges - reg_start_edge;
      reg_ack_time[reg_current.number] = $realtime;
      if (reg_current.we) begin
        apply_write(shadow, reg_current.addr, reg_current.data, 1);
        if (is_command(reg_current.addr))
          command_open = 0;
      end
      reg_finished++;
      reg_busy = 0;
    end

    // Next access at once
    if (!reg_busy && reg_rst_n && reg_queue.size() > 0) begin
      reg_current = reg_queue.pop_front();
      reg_busy = 1;
      reg_start_edge = reg_edges;
      reg_start_time[reg_current.number] = $realtime;
      if (reg_current.we && is_command(reg_current.addr)) begin
        command_open = 1;
        command_op = reg_current;
      end
      reg_req <= 1'b1;
      reg_we <= reg_current.we;
      reg_addr <= reg_current.addr;
      reg_wdata <= reg_current.we ? reg_current.data : random32();
    end else if (!reg_busy) begin
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      reg_addr <= 8'(random32());
      reg_wdata <= random32();
    end
  end

  function automatic int reg_post(bit we, logic [7:0] addr, logic [31:0] data);
    reg_op_t op;
    op.we = we;
    op.addr = addr;
    op.data = data;
    op.number = reg_posted++;
    reg_queue.push_back(op);
    if (we && addr >= ADDR_DICT_DATA0 && addr < ADDR_DICT_DATA0 + 6) begin
      dict_plan[addr - ADDR_DICT_DATA0] = data;
      dict_plan_known[addr - ADDR_DICT_DATA0] = 1;
    end
    if (we && addr == ADDR_COL_SHIFTS)
      shifts_plan = data;
    if (we && addr == ADDR_COL_ROWS)
      rows_plan = data;
    return op.number;
  endfunction

  task automatic reg_wait(int number);
    while (reg_finished <= number)
      @(posedge clk);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    reg_wait(reg_post(1, addr, data));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int number;
    number = reg_post(0, addr, '0);
    reg_wait(number);
    data = reg_results[number];
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] care, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & care) !== (expected & care))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (bits 0x%08h)", what, addr, data, expected, care));
  endtask

  // Post the staging writes that differ, then the index unless it is negative
  function automatic int post_entry(int index, logic [63:0] tag, logic [127:0] vars);
    logic [31:0] words [6];
    int last;
    words[0] = tag[31:0];
    words[1] = tag[63:32];
    words[2] = vars[31:0];
    words[3] = vars[63:32];
    words[4] = vars[95:64];
    words[5] = vars[127:96];
    last = reg_posted - 1;
    for (int i = 0; i < 6; i++)
      if (!dict_plan_known[i] || dict_plan[i] !== words[i])
        last = reg_post(1, ADDR_DICT_DATA0 + 8'(i), words[i]);
    if (index < 0)
      return last;
    return reg_post(1, ADDR_DICT_INDEX, 32'(index));
  endfunction

  function automatic int post_column(int column, logic [15:0] rows, logic [31:0] shifts);
    if (!column_plan_known || shifts_plan !== shifts)
      void'(reg_post(1, ADDR_COL_SHIFTS, shifts));
    if (!column_plan_known || rows_plan[15:0] !== rows)
      void'(reg_post(1, ADDR_COL_ROWS, {16'd0, rows}));
    column_plan_known = 1;
    return reg_post(1, ADDR_COL_INDEX, 32'(column));
  endfunction

  task automatic write_entry(int index, logic [63:0] tag, logic [127:0] vars);
    reg_wait(post_entry(index, tag, vars));
  endtask

  // SYNDROME STREAM AND MASK CHECK
  class send_item;
    int number;
    string label;
    syndrome_t rows;
    int gap [BLOCK_ROWS];        // cycles with synd_valid low before each beat
    bit last_flag [BLOCK_ROWS];  // synd_last as driven

    function new(string label, syndrome_t rows);
      this.label = label;
      this.rows = rows;
      for (int b = 0; b < BLOCK_ROWS; b++) begin
        gap[b] = 0;
        last_flag[b] = (b == BLOCK_ROWS - 1);
      end
    endfunction
  endclass

  class expect_item;
    int number;
    string label;
    tsr_result primary;
    tsr_result alternate;        // the outcome with the open command applied
    longint first_cycle;
    real first_time;
    int beat;
    bit primary_ok;
    bit alternate_ok;
    bit failed;
    int command;                 // register access whose effect this codeword may see, or -1
  endclass

  send_item send_queue[$];
  send_item sending;
  bit send_active = 0;           // sending is not null; read this outside the driver
  int send_beat = 0;
  int send_wait = 0;
  int sent_total = 0;
  int send_count = 0;
  bit show_clear = 0;
  expect_item expect_queue[$];
  longint cycle = 0;
  int beats_taken = 0;
  int core_since_release = 1000;
  int first_ready_edge = 0;      // edge after the last rst_n rise where synd_ready was first seen high
  bit core_checks_on = 0;
  int core_reset_count = 0;
  int core_reset_seen = 0;
  int admitted = 0;
  int closed_since_reset = 0;
  int delivered = 0;
  int lost = 0;
  int ambiguous = 0;
  int took_new = 0;
  int new_seen_for = -1;         // command that a codeword has been seen to use
  int reg_aborts = 0;
  int worst_clear = 0;
  int last_clear = 0;
  tsr_result last_closed;
  bit last_closed_known = 1;
  int ready_mode = 0;            // 0 high, 1 random, 2 low
  int ready_percent = 50;
  bit prev_mask_wait = 0;
  logic [255:0] prev_mask_data;
  logic [7:0] prev_mask_column;
  logic prev_mask_last;
  longint prev_ready_cycle = 0;

  // Staging returns to zero, and queued writes will be performed on it afterwards.
  always @(negedge rst_n) begin
    core_reset_count++;
    ctrl_value = CTRL_RESET;
    if (shadow != null) begin
      shadow.threshold = 3;
      shadow.anchor_limit = 64;
    end
    clear_done = 0;
    frame_error = 0;
    reset_staging();
    if (reg_busy)
      replan(reg_current);
    foreach (reg_queue[i])
      replan(reg_queue[i]);
  end

  function automatic void replan(reg_op_t op);
    if (op.we && op.addr >= ADDR_DICT_DATA0 && op.addr < ADDR_DICT_DATA0 + 6)
      dict_plan[op.addr - ADDR_DICT_DATA0] = op.data;
    if (op.we && op.addr == ADDR_COL_SHIFTS)
      shifts_plan = op.data;
    if (op.we && op.addr == ADDR_COL_ROWS)
      rows_plan = op.data;
  endfunction

  function automatic void core_flush();
    if (expect_queue.size() > 0)
      lost += expect_queue.size();
    expect_queue.delete();
    beats_taken = 0;
    if (sending != null && send_beat > 0) begin
      send_beat = 0;
      send_wait = 0;
    end
    closed_since_reset = 0;
    last_closed = null;
    last_closed_known = 1;
    prev_mask_wait = 0;
  endfunction

  function automatic expect_item admit(send_item item);
    expect_item entry;
    entry = new();
    entry.number = item.number;
    entry.label = item.label;
    entry.primary = shadow.evaluate(item.rows);
    entry.alternate = null;
    if (command_open) begin
      tsr_model other;
      other = shadow.copy();
      apply_write(other, command_op.addr, command_op.data, 0);
      entry.alternate = other.evaluate(item.rows);
      entry.command = command_op.number;
      ambiguous++;
    end else
      entry.command = -1;
    if (entry.primary.unknown)
      fail($sformatf("testbench: codeword %0d (%s) reads unwritten state: %s", item.number, item.label, entry.primary.unknown_reason));
    entry.first_cycle = cycle;
    entry.first_time = $realtime;
    entry.beat = 0;
    entry.primary_ok = 1;
    entry.alternate_ok = entry.alternate != null;
    entry.failed = 0;
    admitted++;
    return entry;
  endfunction

  function automatic bit same_dropped(tsr_result one, tsr_result other);
    for (int s = 0; s < SLICES; s++)
      if (one.dropped[s] != other.dropped[s])
        return 0;
    return 1;
  endfunction

  function automatic bit same_beat(tsr_result result, int beat);
    if (result == null || beat >= result.beats.size())
      return 0;
    return result.beats[beat].column == mask_column && result.beats[beat].mask == mask_data && result.beats[beat].last == mask_last;
  endfunction

  function automatic void check_mask_beat();
    expect_item head;
    if (expect_queue.size() == 0) begin
      fail($sformatf("mask beat for column %0d with no codeword outstanding", mask_column));
      return;
    end
    head = expect_queue[0];
    head.primary_ok &= same_beat(head.primary, head.beat);
    head.alternate_ok &= same_beat(head.alternate, head.beat);
    if (head.failed) begin
      if (mask_last)
        void'(expect_queue.pop_front());
      return;
    end
    if (!head.primary_ok && !head.alternate_ok) begin
      string wanted;
      if (head.beat < head.primary.beats.size())
        wanted = $sformatf("column %0d last %0d mask %h", head.primary.beats[head.beat].column, head.primary.beats[head.beat].last,
                           head.primary.beats[head.beat].mask);
      else
        wanted = "no more beats";
      fail($sformatf("codeword %0d (%s) beat %0d: column %0d last %0d mask %h, expected %s", head.number, head.label, head.beat,
                     mask_column, mask_last, mask_data, wanted));
      head.failed = 1;
      if (mask_last)
        void'(expect_queue.pop_front());
      return;
    end
    head.beat++;
    if (mask_last) begin
      last_clear = int'(cycle - head.first_cycle);
      if (last_clear > worst_clear)
        worst_clear = last_clear;
      if (show_clear)
        $display("codeword %0d (%s): %0d masks, %0d cycles from first beat to last mask", head.number, head.label, head.beat, last_clear);
      if (head.alternate != null) begin
        if (head.alternate_ok && !head.primary_ok) begin
          took_new++;
          new_seen_for = head.command;
        end
        if (head.primary_ok && !head.alternate_ok && new_seen_for == head.command)
          fail($sformatf("codeword %0d (%s) used the state before a command that an earlier codeword already saw", head.number, head.label));
        last_closed_known = head.primary_ok != head.alternate_ok || same_dropped(head.primary, head.alternate);
        last_closed = head.primary_ok ? head.primary : head.alternate;
      end else begin
        last_closed = head.primary;
        last_closed_known = 1;
      end
      closed_since_reset++;
      delivered++;
      void'(expect_queue.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Port rules
    if (!rst_n) begin
      core_since_release = 0;
      first_ready_edge = 0;
    end else if (core_since_release < 1000)
      core_since_release++;
    if (rst_n && synd_ready && first_ready_edge == 0)
      first_ready_edge = core_since_release;
    if (rst_n)
      core_checks_on = 1;
    if (core_checks_on && (synd_ready || mask_valid) && (!rst_n || (!test_mode && core_since_release <= RELEASE_EDGES)))
      fail($sformatf("synd_ready %0d mask_valid %0d, %0d clk edges after rst_n rose", synd_ready, mask_valid, core_since_release));
    if (rst_n && core_reset_count == core_reset_seen) begin
      if (prev_mask_wait && !mask_valid)
        fail("mask_valid fell before its beat was taken");
      else if (prev_mask_wait && (mask_data !== prev_mask_data || mask_column !== prev_mask_column || mask_last !== prev_mask_last))
        fail("mask beat changed before it was taken");
      if (beats_taken > 0 && beats_taken < BLOCK_ROWS && !synd_ready)
        fail($sformatf("synd_ready low after %0d beats of a codeword", beats_taken));
    end

    if (!rst_n || core_reset_count != core_reset_seen) begin
      core_reset_seen = core_reset_count;
      core_flush();
    end else begin
      // Syndrome beat
      if (synd_valid && synd_ready) begin
        if (sending == null || send_wait > 0)
          fail("testbench: syndrome transfer with nothing offered");
        else begin
          if (send_beat == 0)
            expect_queue.push_back(admit(sending));
          send_beat++;
          beats_taken = send_beat == BLOCK_ROWS ? 0 : send_beat;
          if (send_beat == BLOCK_ROWS) begin
            sent_total++;
            sending = null;
            send_active = 0;
          end else
            send_wait = sending.gap[send_beat];
        end
      end

      // Mask beat
      if (mask_valid && mask_ready)
        check_mask_beat();
    end
    prev_mask_wait = mask_valid && !mask_ready && rst_n;
    prev_mask_data = mask_data;
    prev_mask_column = mask_column;
    prev_mask_last = mask_last;

    // Drive the next cycle
    if (sending == null && send_queue.size() > 0) begin
      sending = send_queue.pop_front();
      send_active = 1;
      send_beat = 0;
      send_wait = sending.gap[0];
    end
    if (sending != null && send_wait == 0) begin
      synd_valid <= 1'b1;
      synd_data <= sending.rows[send_beat];
      synd_last <= sending.last_flag[send_beat];
    end else begin
      if (sending != null)
        send_wait--;
      synd_valid <= 1'b0;
      synd_data <= random_row();
      synd_last <= random32() % 2 == 0;
    end
    case (ready_mode)
      0: mask_ready <= 1'b1;
      1: mask_ready <= random_below(100) < ready_percent;
      default: mask_ready <= 1'b0;
    endcase
  end

  function automatic int send(string label, syndrome_t rows);
    send_item item;
    item = new(label, rows);
    item.number = send_count++;
    send_queue.push_back(item);
    return item.number;
  endfunction

  function automatic void send_item_now(send_item item);
    item.number = send_count++;
    send_queue.push_back(item);
  endfunction

  function automatic bit quiet();
    return send_queue.size() == 0 && !send_active && expect_queue.size() == 0 && !reg_busy && reg_queue.size() == 0;
  endfunction

  task automatic wait_quiet();
    while (!quiet())
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // RESET PULSES
  task automatic core_reset_pulse(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real low_ns);
    reg_rst_n = 1'b0;
    #(low_ns);
    reg_rst_n = 1'b1;
  endtask

  // COMMON CHECKS
  task automatic check_counters(string what);
    logic [31:0] status;
    int total;
    reg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: STATUS.busy is set while idle", what));
    if (status[1] !== frame_error)
      fail($sformatf("%s: STATUS.frame_error is %0d, expected %0d", what, status[1], frame_error));
    if (status[2] !== clear_done)
      fail($sformatf("%s: STATUS.clear_done is %0d, expected %0d", what, status[2], clear_done));
    reg_expect(ADDR_CODEWORDS, 32'(closed_since_reset), '1, {what, ": CODEWORDS"});
    if (!last_closed_known) begin
      $display("NOTE %s: dropped counts not checked, the last codeword met a command in flight", what);
      return;
    end
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      int dropped;
      dropped = last_closed == null ? 0 : last_closed.dropped[s];
      total += dropped;
      reg_expect(ADDR_DROPPED0 + 8'(s), 32'(dropped), 32'h0000_3FFF, $sformatf("%s: DROPPED%0d", what, s));
    end
    reg_expect(ADDR_DROPPED_TOTAL, 32'(total), 32'h0000_FFFF, {what, ": DROPPED_TOTAL"});
  endtask

  // SYNDROME BUILDING
  function automatic void set_checks(ref syndrome_t rows, input column_entry_t entry, input int offset);
    for (int k = 0; k < 4; k++)
      rows[row_of(entry, k)][(offset + shift_of(entry, k)) % CIRCULANT] = 1'b1;
  endfunction

  function automatic logic [63:0] sig_of(syndrome_t rows, int column, int offset);
    return signature(rows, column, shadow.columns[column], offset);
  endfunction

  // Entry index of a free way in the set that this signature selects
  int way_used [int];

  function automatic int free_index(logic [63:0] sig, int column);
    int set;
    set = int'(hash(sig));
    for (int way = 0; way < WAYS; way++) begin
      int index;
      index = entry_index(column % SLICES, way, set);
      if (!way_used.exists(index)) begin
        way_used[index] = 1;
        return index;
      end
    end
    fail($sformatf("testbench: set %0d of slice %0d is full (column %0d)", set, column % SLICES, column));
    return 0;
  endfunction

  function automatic void show_result(string label, tsr_result result);
    $display("%s: anchors %0d %0d %0d %0d, dropped %0d %0d %0d %0d, matches %0d, kept %0d, beats %0d", label,
             result.anchors[0], result.anchors[1], result.anchors[2], result.anchors[3],
             result.dropped[0], result.dropped[1], result.dropped[2], result.dropped[3],
             result.hits.size(), result.kept.size(), result.beats.size());
  endfunction

  // START-UP AND LOADING
  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(10 * reg_period + 0.137);
    rst_n = 1'b1;
    #(1.411);
    reg_rst_n = 1'b1;
  endtask

  task automatic clear_dictionary();
    reg_write(ADDR_CMD, 32'h1);
    way_used.delete();
  endtask

  // Columns sharing block rows are loaded together, so their rows are staged once.
  task automatic load_table();
    int last;
    for (int group = 0; group < 36; group++)
      for (int c = 0; c < COLUMNS; c++)
        if ((c / 4 + 9 * (c % 4)) % 36 == group)
          last = post_column(c, base_table[c].rows, base_table[c].shifts);
    reg_wait(last);
  endtask

  task automatic load_all();
    clear_dictionary();
    load_table();
  endtask

  // SLICE AT ITS OWN PORTS
  // A fifth slice outside the engine, driven by test_lone_slice. Inside the
  // engine the sequencer never leaves a slice waiting long for its next
  // column, so only here can a walk stall between two of its columns.
  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  logic lone_clock_on = 1'b1;
  logic lone_clk;
  logic lone_rst = 1'b1;
  logic [7:0] lone_anchor_limit = 8'd64;
  logic lone_wr_valid = 1'b0;
  logic [1:0] lone_wr_kind = '0;
  logic [10:0] lone_wr_addr = '0;
  logic [255:0] lone_wr_data = '0;
  logic lone_col_valid = 1'b0;
  logic [7:0] lone_col_index = '0;
  logic [15:0] lone_col_rows = '0;
  logic [31:0] lone_col_shifts = '0;
  logic lone_col_slot = 1'b0;
  logic lone_col_last = 1'b0;
  logic lone_col_credit;
  logic lone_match_valid;
  logic lone_match_end;
  logic [11:0] lone_match_weight;
  logic [7:0] lone_match_column;
  logic [7:0] lone_match_offset;
  logic [2:0] lone_match_count;
  logic [95:0] lone_match_vars;
  logic [13:0] lone_match_dropped;
  logic [11:0] lone_scan_out;

  // Stopped after its test to keep the runs fast
  assign lone_clk = clk & lone_clock_on;

  tsr_slice u_lone_slice (
    .clk(lone_clk),
    .rst(lone_rst),
    .cfg_slice_id(2'd0),
    .cfg_threshold(3'd3),
    .cfg_anchor_limit(lone_anchor_limit),
    .wr_valid(lone_wr_valid),
    .wr_kind(lone_wr_kind),
    .wr_addr(lone_wr_addr),
    .wr_data(lone_wr_data),
    .col_valid(lone_col_valid),
    .col_index(lone_col_index),
    .col_rows(lone_col_rows),
    .col_shifts(lone_col_shifts),
    .col_slot(lone_col_slot),
    .col_last(lone_col_last),
    .col_flush(1'b0),
    .col_credit(lone_col_credit),
    .match_valid(lone_match_valid),
    .match_end(lone_match_end),
    .match_weight(lone_match_weight),
    .match_column(lone_match_column),
    .match_offset(lone_match_offset),
    .match_count(lone_match_count),
    .match_vars(lone_match_vars),
    .match_dropped(lone_match_dropped),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(lone_scan_out)
  );

  // State of the walk being driven
  bit lone_checks_on = 0;
  bit lone_done = 0;
  int lone_columns = 0;          // columns of the walk driven so far
  bit lone_last_driven = 0;
  int lone_ends = 0;
  int lone_dropped = 0;          // expected with match_end
  int lone_credits = 0;

  always @(posedge lone_clk) begin
    if (lone_checks_on) begin
      if (lone_match_valid)
        fail("lone slice: match_valid after a dictionary clear");
      if (lone_match_end) begin
        lone_ends++;
        if (!lone_last_driven)
          fail($sformatf("lone slice: match_end after %0d columns, before the last column of the walk", lone_columns));
        else if (lone_ends > 1)
          fail("lone slice: a second match_end in one walk");
        if (lone_match_dropped !== 14'(lone_dropped))
          fail($sformatf("lone slice: match_dropped %0d, expected %0d", lone_match_dropped, lone_dropped));
      end else if (lone_match_dropped !== '0)
        fail($sformatf("lone slice: match_dropped %0d without match_end", lone_match_dropped));
      if (lone_col_credit)
        lone_credits++;
    end
  end

  `include "tb/tsr_tb_cases.svh"

  // MAIN
  initial begin
    real period;
    int unsigned value;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    random_state ^= 64'(seed) * 64'h0000_0100_0000_01B3;
    void'(random32());
    shadow = new();
    reset_staging();
    $readmemh("tests/cases/column_table.hex", table_file);
    $readmemh("tests/cases/windows.hex", window_file);
    for (int c = 0; c < COLUMNS; c++) begin
      base_table[c].rows = table_file[c][47:32];
      base_table[c].shifts = table_file[c][31:0];
    end
    $display("test %s, seed %0d, clk %0.4f ns, reg_clk %0.1f ns", test_name, seed, clk_period, reg_period);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(3.217);
        forever begin
          #(reg_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
      test_lone_slice();
      begin
        run_test();
        wait_quiet();
        while (!lone_done)
          @(posedge clk);
        $display("test %s: %0d codewords sent, %0d checked, %0d lost to resets, %0d met a command in flight, %0d used it",
                 test_name, sent_total, delivered, lost, ambiguous, took_new);
        $display("test %s: %0d register accesses, %0d ended by reg_rst_n", test_name, reg_posted, reg_aborts);
        finish_bench();
      end
      begin
        while ($realtime < watchdog_ns)
          #(100.0);
        fail($sformatf("watchdog: test %s still running after %0.0f ns (%0d codewords queued, %0d outstanding, %0d register accesses queued)",
                       test_name, watchdog_ns, send_queue.size(), expect_queue.size(), reg_queue.size()));
        finish_bench();
      end
    join_none
  end

endmodule
