// Self-checking top-level testbench of epi_top, driven by the generated layer cases.
`timescale 1ns / 1ps

module epi_tb;

  import epi_pkg::*;

  localparam int BEAT_W = PSUM_W * TOTAL_LANES;
  localparam int RESULT_W = 8 * TOTAL_LANES;
  localparam int ACT_BEATS = TOKENS_PER_GROUP + 1;
  localparam int SEXP_RING = 1024;
  localparam int STALL_LIMIT = 20000;
  localparam int WIDEST = TOTAL_LANES * 256 < MAX_COLUMNS ? TOTAL_LANES * 256 : MAX_COLUMNS;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic north_psum_valid = 1'b0;
  logic [BEAT_W-1:0] north_psum_data = '0;
  logic north_credit;
  logic west_tbl_valid = 1'b0;
  logic west_tbl_ready;
  logic [15:0] west_tbl_addr = '0;
  logic [127:0] west_tbl_data = '0;
  logic west_oact_valid = 1'b0;
  logic west_oact_ready;
  logic [127:0] west_oact_data = '0;
  logic west_sexp_valid;
  logic west_sexp_ready = 1'b0;
  logic [127:0] west_sexp_data;
  logic south_result_valid;
  logic [RESULT_W-1:0] south_result_data;
  logic [15:0] south_scale;
  logic south_outlier_valid;
  logic [127:0] south_outlier_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  epi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .north_psum_valid(north_psum_valid),
    .north_psum_data(north_psum_data),
    .north_credit(north_credit),
    .west_tbl_valid(west_tbl_valid),
    .west_tbl_ready(west_tbl_ready),
    .west_tbl_addr(west_tbl_addr),
    .west_tbl_data(west_tbl_data),
    .west_oact_valid(west_oact_valid),
    .west_oact_ready(west_oact_ready),
    .west_oact_data(west_oact_data),
    .west_sexp_valid(west_sexp_valid),
    .west_sexp_ready(west_sexp_ready),
    .west_sexp_data(west_sexp_data),
    .south_result_valid(south_result_valid),
    .south_result_data(south_result_data),
    .south_scale(south_scale),
    .south_outlier_valid(south_outlier_valid),
    .south_outlier_data(south_outlier_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // RANDOM NUMBERS
  // The bench keeps its own generator, seeded from +seed, so that a run repeats exactly in
  // every simulator.
  logic [63:0] random_state = 64'd0;

  function automatic logic [31:0] random32();
    int seed;
    if (random_state == 64'd0) begin
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int high, int low = 0);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // CLOCKS
  real period_ns = 0.87;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.87;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(random_range(4999, 1) / 1000.0);
    forever #2.5 reg_clk = ~reg_clk;
  end

  // RESULT BOOKKEEPING
  longint cycle = 0;
  longint progress = 0;
  int errors = 0;
  string test_name = "small";
  string case_dir = "tests/cases";

  string last_message = "";
  string first_message = "";

  // Repeats of the previous message are counted but not printed.
  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_message = message;
    if (errors <= 60 && message != last_message)
      $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime, cycle, test_name, message);
    last_message = message;
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("epi_tb: %0d errors in test %s, the first: %s", errors, test_name, first_message);
    end
    $finish;
  endtask

  task automatic hang(string message);
    fail(message);
    $display("BENCH FAIL");
    $error("epi_tb: hung in test %s", test_name);
    $finish;
  endtask

  // BENCH STATE
  bit core_judge = 1'b0;
  bit reg_judge = 1'b0;
  int south_grace = 0;
  bit south_ignore = 1'b0;
  int unchecked_group = -1;                 // group whose result and outlier beats are not compared
  bit start_issued = 1'b0;
  bit tables_closed = 1'b0;
  bit tables_held_open = 1'b0;
  string refused_setting = "";              // the setting that must make the start fail
  realtime core_fall_time = 0.0;
  bit release_stray = 1'b0;
  bit release_tables = 1'b0;

  // table loader
  bit tbl_go = 1'b0;
  int tbl_taken = 0;
  int tbl_gap_pct = 0;
  bit tbl_junk = 1'b0;
  int tbl_offered = -1;
  int tbl_held_bank = -1;
  int tbl_held_stream_end = 0;
  bit tbl_word_held = 1'b0;
  bit tbl_hold_began = 1'b0;
  int tbl_held_index = -1;
  longint tbl_first_cycle = 0;
  longint tbl_last_cycle = 0;
  longint stat_taken_cycle = -10;           // last weight-maxima word taken
  logic [15:0] stat_taken_addr = '0;
  longint pace_low_until = 0;               // west_tbl_ready must be low up to this cycle

  int reset_edges = -1;                     // rst_n falls this many edges after the next table word
  longint reset_cycle = -1;

  // start timing: the first clk edge after a start request, the last cycle of west_tbl_ready
  // seen from there, and a table word to offer in that cycle at a later start
  bit start_watch = 1'b0;
  bit start_measure = 1'b0;
  longint start_origin = -1;
  int start_last_ready = -1;
  int start_word = -1;
  int start_word_taken = -1;

  // activation buffer
  bit act_go = 1'b0;
  int act_taken = 0;
  int act_groups_taken = 0;
  int act_gap_pct = 0;
  bit act_late = 1'b0;
  bit act_overdrive = 1'b0;
  longint act_hold_until = 0;
  int act_hold_group = -1;
  bit act_offering = 1'b0;
  bit act_directed = 1'b0;
  int act_first_delay = 0;                  // from the first cycle of west_oact_ready
  int act_group_delay = 0;                  // before the first beat of every later group
  int act_scale_delay = 0;                  // before every input-scale beat
  int act_planned = -1;
  longint act_due = 0;
  int act_group_limit = -1;                 // groups offered before the loader stops

  // array
  bit psum_go = 1'b0;
  int psum_gap_pct = 0;
  int credits = 0;
  int credits_granted = 0;
  int psum_sent = 0;
  int psum_taken = 0;
  int psum_groups_done = 0;
  bit stray_beat = 1'b0;
  bit stray_driven = 1'b0;
  int psum_stop = -1;                       // first beat of the layer that the array holds back
  bit uncredited_beat = 1'b0;               // the next beat of the layer goes out, credit or not
  longint first_psum_cycle = 0;
  longint last_psum_cycle = 0;

  // south
  int res_idx = 0;
  int olo_idx = 0;
  longint first_res_cycle = 0;
  longint last_res_cycle = 0;

  // exponent stream
  int sexp_planned = 0;
  int sexp_planned_next = 0;
  int sexp_total = 0;
  int sexp_idx = 0;
  int sexp_mode = 0;
  int sexp_stop = 0;
  bit sexp_held_valid = 1'b0;
  logic [127:0] sexp_held = '0;
  bit sexp_quiet = 1'b0;                    // no beat may be offered until the next layer ends

  // LAYER DATA
  logic [31:0] cfg_mem [0:15];
  logic [143:0] tbl_mem [0:8191];
  logic [127:0] act_mem [0:1023];
  logic [BEAT_W-1:0] psum_mem [0:2047];
  logic [143:0] res_mem [0:16383];
  logic [127:0] olo_mem [0:1023];
  logic [127:0] sexp_load [0:SEXP_RING-1];
  logic [127:0] sexp_mem [0:SEXP_RING-1];
  int sexp_beat [0:SEXP_RING-1];            // beat within its layer's stream
  logic [47:0] stat_mem [0:255];
  logic [79:0] peek_mem [0:127];
  logic [143:0] early_mem [0:15];

  // A case file that cannot be opened ends the run, since $readmemh would leave the memory unknown.
  task automatic need_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) hang($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  int layer_n = 0;
  int layer_tokens = 0;
  int layer_outliers = 0;
  int layer_list = 0;
  int layer_bank = 0;
  int layer_alpha = 0;
  int psum_from_file = 0;                   // 0 hashed, 1 from the case, 2 hashed in a narrow range
  logic [31:0] psum_seed = '0;
  int tbl_count = 0;
  int act_count = 0;
  int res_count = 0;
  int olo_count = 0;
  int sexp_count = 0;
  int stat_count = 0;
  int peek_count = 0;
  int layer_beats = 0;
  int beats_per_group = 1;

  task automatic load_case(string name, int layer);
    string base;
    base = $sformatf("%s/%s/layer%0d_", case_dir, name, layer);
    need_file({base, "cfg.hex"});
    $readmemh({base, "cfg.hex"}, cfg_mem);
    layer_n = cfg_mem[0];
    layer_tokens = cfg_mem[1];
    layer_outliers = cfg_mem[2];
    layer_list = cfg_mem[3];
    layer_bank = cfg_mem[4];
    layer_alpha = cfg_mem[5];
    psum_from_file = cfg_mem[6];
    psum_seed = cfg_mem[7];
    tbl_count = cfg_mem[8];
    act_count = cfg_mem[9];
    res_count = cfg_mem[10];
    olo_count = cfg_mem[11];
    sexp_count = cfg_mem[12];
    stat_count = cfg_mem[13];
    layer_beats = res_count;
    beats_per_group = 4 * layer_n / TOTAL_LANES;
    if (layer_n % (2 * TOTAL_LANES) != 0 || layer_n > WIDEST || res_count != layer_tokens * layer_n / TOTAL_LANES)
      hang($sformatf("case %s layer %0d: N = %0d with %0d result beats is not a layer of %0d lanes", name, layer,
                     layer_n, res_count, TOTAL_LANES));
    if (tbl_count > 0) $readmemh({base, "tbl.hex"}, tbl_mem);
    if (act_count > 0) $readmemh({base, "act.hex"}, act_mem);
    if (psum_from_file == 1) $readmemh({base, "psum.hex"}, psum_mem);
    if (res_count > 0) $readmemh({base, "res.hex"}, res_mem);
    if (olo_count > 0) $readmemh({base, "olo.hex"}, olo_mem);
    if (stat_count > 0) $readmemh({base, "stat.hex"}, stat_mem);
    if (sexp_count > 0) $readmemh({base, "sexp.hex"}, sexp_load);
    for (int i = 0; i < sexp_count; i++) begin
      sexp_mem[(sexp_planned + i) % SEXP_RING] = sexp_load[i];
      sexp_beat[(sexp_planned + i) % SEXP_RING] = i;
    end
    sexp_planned_next = sexp_planned + sexp_count;
  endtask

  // PARTIAL SUMS
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Same hash as the case generator, so that the large cases need no stored partial sums.
  function automatic logic [31:0] psum_hash(int beat, int lane);
    logic [31:0] x;
    logic [31:0] y;
    int shift;
    x = mix32(psum_seed ^ (32'(beat * TOTAL_LANES + lane) * 32'h9E3779B1));
    y = mix32(x ^ 32'h5BD1E995);
    shift = 32'(y[1:0]) + 32'(y[2]);
    return $signed(x) >>> shift;
  endfunction

  // Magnitude in [2^28, 2^29) with the hash's sign, so that every column of a wide layer
  // quantizes to a result that shows its smoothing exponent.
  function automatic logic [31:0] narrow_psum(logic [31:0] value);
    logic [31:0] magnitude;
    magnitude = {4'b0001, value[27:0]};
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [BEAT_W-1:0] psum_beat(int beat);
    logic [BEAT_W-1:0] data;
    if (psum_from_file == 1) return psum_mem[beat];
    for (int lane = 0; lane < TOTAL_LANES; lane++)
      data[32*lane +: 32] = psum_from_file == 2 ? narrow_psum(psum_hash(beat, lane)) : psum_hash(beat, lane);
    return data;
  endfunction

  // CORE SIDE CHECKS
  function automatic void check_known();
    if ($isunknown({north_credit, west_tbl_ready, west_oact_ready, west_sexp_valid,
                    south_result_valid, south_outlier_valid}))
      fail("a control output of the block is unknown");
    if (south_result_valid === 1'b1 && $isunknown({south_result_data, south_scale}))
      fail("result beat with unknown data");
    if (south_outlier_valid === 1'b1 && $isunknown(south_outlier_data))
      fail("outlier beat with unknown data");
    if (west_sexp_valid === 1'b1 && $isunknown(west_sexp_data))
      fail("exponent beat with unknown data");
  endfunction

  // FIRST WRONG FIELD
  function automatic int first_wrong(logic [127:0] seen, logic [127:0] expected, int width, int fields);
    for (int i = 0; i < fields; i++)
      if (((seen >> (width * i)) & ((128'd1 << width) - 1)) !== ((expected >> (width * i)) & ((128'd1 << width) - 1)))
        return i;
    return -1;
  endfunction

  // A position of the outlier beats, with the channel that the case's list word names there.
  function automatic string list_position(int position);
    logic [127:0] entries;
    bit found;
    string text;
    found = 1'b0;
    for (int i = 0; i < tbl_count; i++) begin
      if (tbl_mem[i][143:128] == (16'h3000 | 16'(layer_list))) begin
        entries = tbl_mem[i][127:0];
        found = 1'b1;
      end
    end
    text = $sformatf("position %0d", position);
    if (!found || position < 0) return text;
    if (entries[16 * position + 15]) return {text, " (empty)"};
    text = {text, $sformatf(" (channel %0d", entries[16 * position +: 12])};
    for (int other = 0; other < 8; other++)
      if (other != position && !entries[16 * other + 15] && entries[16 * other +: 12] == entries[16 * position +: 12])
        text = {text, $sformatf(", also at position %0d", other)};
    return {text, ")"};
  endfunction

  function automatic string result_field(logic [143:0] seen, logic [143:0] expected, int block);
    int lane;
    lane = first_wrong(seen[127:0], expected[127:0], 8, TOTAL_LANES);
    if (lane >= 0) return $sformatf("first wrong channel %0d (lane %0d)", TOTAL_LANES * block + lane, lane);
    return "scale";
  endfunction

  function automatic void watch_south();
    logic [143:0] expected;
    logic [143:0] seen;
    int group;
    int place;
    if (south_grace > 0) begin
      south_grace--;
      return;
    end
    if (south_ignore) return;
    if (south_result_valid === 1'b1) begin
      if (res_idx >= res_count) begin
        fail($sformatf("unexpected result beat %0h scale %0h", south_result_data, south_scale));
      end else begin
        expected = res_mem[res_idx];
        seen = {south_scale, 128'(south_result_data)};
        if (seen !== expected && res_idx / beats_per_group != unchecked_group) begin
          group = res_idx / beats_per_group;
          place = res_idx % beats_per_group;
          fail($sformatf("result beat %0d (group %0d block %0d token %0d), %s: scale %h data %h, expected scale %h data %h",
                         res_idx, group, place / 4, place % 4, result_field(seen, expected, place / 4),
                         seen[143:128], seen[127:0], expected[143:128], expected[127:0]));
        end
        if (res_idx == 0) first_res_cycle = cycle;
        last_res_cycle = cycle;
        res_idx++;
        progress = cycle;
      end
    end
    if (south_outlier_valid === 1'b1) begin
      if (olo_idx >= olo_count) begin
        fail($sformatf("unexpected outlier beat %h", south_outlier_data));
      end else begin
        if (south_outlier_data !== olo_mem[olo_idx] && olo_idx / 4 != unchecked_group)
          fail($sformatf("outlier beat %0d (group %0d token %0d), first wrong %s: %h, expected %h", olo_idx,
                         olo_idx / 4, olo_idx % 4, list_position(first_wrong(south_outlier_data, olo_mem[olo_idx], 16, 8)),
                         south_outlier_data, olo_mem[olo_idx]));
        if (res_idx < (olo_idx / 4 + 1) * beats_per_group)
          fail($sformatf("outlier beat %0d before the last result beat of its group", olo_idx));
        olo_idx++;
        progress = cycle;
      end
    end
  endfunction

  task automatic watch_exponents();
    if (sexp_held_valid && rst_n && south_grace == 0) begin
      if (west_sexp_valid !== 1'b1 || west_sexp_data !== sexp_held)
        fail("exponent beat withdrawn or changed while west_sexp_ready was low");
    end
    sexp_held_valid = 1'b0;
    if (west_sexp_valid === 1'b1 && south_grace == 0) begin
      if (west_sexp_ready) begin
        if (sexp_idx >= sexp_total) begin
          fail($sformatf("unexpected exponent beat %h", west_sexp_data));
        end else begin
          if (west_sexp_data !== sexp_mem[sexp_idx % SEXP_RING])
            fail($sformatf("exponent beat %0d (beat %0d of its layer), first wrong channel %0d: %h, expected %h", sexp_idx,
                           sexp_beat[sexp_idx % SEXP_RING], 16 * sexp_beat[sexp_idx % SEXP_RING]
                           + first_wrong(west_sexp_data, sexp_mem[sexp_idx % SEXP_RING], 8, 16), west_sexp_data,
                           sexp_mem[sexp_idx % SEXP_RING]));
          sexp_idx++;
          progress = cycle;
        end
      end else begin
        sexp_held_valid = 1'b1;
        sexp_held = west_sexp_data;
      end
    end
    case (sexp_mode)
      0: west_sexp_ready <= 1'b1;
      1: west_sexp_ready <= (random_range(99) < 60);
      3: west_sexp_ready <= (sexp_idx < sexp_stop);
      default: west_sexp_ready <= 1'b0;
    endcase
  endtask

  function automatic logic [15:0] junk_address();
    case (random_range(5))
      0: return 16'h0400 | 16'(random_range(16'h0BFF));
      1: return 16'h2400 | 16'(random_range(16'h0BFF));
      2: return 16'h3080 | 16'(random_range(16'h0F7F));
      3: return 16'h4000 | 16'(random_range(16'h3FFF));
      4: return 16'h8000 | 16'(random_range(16'h7FFF));
      default: return 16'hFFFF;
    endcase
  endfunction

  // WEIGHT-MAXIMA PACE
  // Statistics units that a weight-maxima word writes: channel c has its entry under slice
  // (c mod L) div LANES, and none beyond the column memories.
  function automatic logic [SLICES-1:0] stat_units(logic [15:0] address);
    logic [SLICES-1:0] units;
    int channel;
    units = '0;
    for (int q = 0; q < 8; q++) begin
      channel = 8 * int'(address[8:0]) + q;
      if (channel < 256 * TOTAL_LANES) units[(channel % TOTAL_LANES) / LANES] = 1'b1;
    end
    return units;
  endfunction

  // Cycles from the first to the last table word of the case at one word a cycle, with the
  // two idle cycles after each word whose units took the word before.
  function automatic int paced_cycles();
    int taken_at;
    int stat_at;
    bit paced;
    logic [15:0] address;
    logic [15:0] stat_address;
    taken_at = 0;
    stat_at = -10;
    stat_address = '0;
    for (int i = 0; i < tbl_count; i++) begin
      address = tbl_mem[i][143:128];
      if (i > 0) taken_at++;
      if (address >= 16'h2000 && address <= 16'h23FF) begin
        paced = stat_at == taken_at - 1 && (stat_units(address) & stat_units(stat_address)) != 0;
        stat_at = taken_at;
        stat_address = address;
        if (paced) taken_at += 2;
      end
    end
    return taken_at + 1;
  endfunction

  task automatic drive_tables();
    bit releasing;
    releasing = release_tables;
    if (release_tables) begin
      release_tables = 1'b0;
      tbl_taken = 0;
      tbl_go = 1'b1;
    end
    if (core_judge && rst_n && west_tbl_ready === 1'b1 && tables_closed)
      fail($sformatf("west_tbl_ready high while a layer runs (%0d of %0d beats accepted, %0d of %0d results out)",
                     psum_taken, layer_beats, res_idx, res_count));
    if (core_judge && rst_n && west_tbl_ready !== 1'b1 && tables_held_open && !tbl_word_held)
      fail({"west_tbl_ready fell although no start was accepted", refused_setting});
    if (tbl_word_held && sexp_idx >= tbl_held_stream_end) tbl_word_held = 1'b0;
    if (core_judge && rst_n && tbl_word_held && west_tbl_ready === 1'b1) begin
      fail($sformatf("west_tbl_ready high while table word %0d waits for the stream of bank %0d (%0d of %0d beats taken)",
                     tbl_held_index, tbl_held_bank, sexp_idx, tbl_held_stream_end));
      tbl_held_bank = -1;
      tbl_word_held = 1'b0;
    end
    if (core_judge && rst_n && west_tbl_ready === 1'b1 && cycle <= pace_low_until)
      fail($sformatf("west_tbl_ready high %0d cycles after weight-maxima word %h, which followed a word for the same SRAMs",
                     cycle - stat_taken_cycle, stat_taken_addr));
    if (west_tbl_valid && west_tbl_ready === 1'b1) begin
      if (west_tbl_addr >= 16'h2000 && west_tbl_addr <= 16'h23FF) begin
        if (stat_taken_cycle == cycle - 1 && (stat_units(west_tbl_addr) & stat_units(stat_taken_addr)) != 0)
          pace_low_until = cycle + 2;
        stat_taken_cycle = cycle;
        stat_taken_addr = west_tbl_addr;
      end
      if (start_word >= 0 && tbl_offered == start_word) start_word_taken = int'(cycle - start_origin);
      if (tbl_offered >= 0 && reset_edges >= 0) reset_cycle = cycle + reset_edges;
      if (tbl_offered >= 0) begin
        if (tbl_taken == 0) tbl_first_cycle = cycle;
        tbl_last_cycle = cycle;
        if (west_tbl_addr >= 16'h2000 && west_tbl_addr <= 16'h23FF && int'(west_tbl_addr[9]) == tbl_held_bank
            && sexp_idx < tbl_held_stream_end && !tbl_word_held) begin
          tbl_word_held = 1'b1;
          tbl_hold_began = 1'b1;
          tbl_held_index = tbl_offered;
        end
        tbl_taken++;
        progress = cycle;
      end
      west_tbl_valid <= 1'b0;
      tbl_offered = -1;
    end
    if (!rst_n && !releasing) begin
      west_tbl_valid <= 1'b0;
      tbl_offered = -1;
    end else if (west_tbl_valid && tbl_offered >= 0) begin
      return;
    end else if (start_word >= 0) begin
      if (start_origin >= 0 && cycle - start_origin == start_last_ready - 1) begin
        west_tbl_valid <= 1'b1;
        west_tbl_addr <= tbl_mem[start_word][143:128];
        west_tbl_data <= tbl_mem[start_word][127:0];
        tbl_offered = start_word;
      end
    end else if (tbl_go && tbl_taken < tbl_count) begin
      if (random_range(99) >= tbl_gap_pct) begin
        west_tbl_valid <= 1'b1;
        west_tbl_addr <= tbl_mem[tbl_taken][143:128];
        west_tbl_data <= tbl_mem[tbl_taken][127:0];
        tbl_offered = tbl_taken;
      end else begin
        west_tbl_valid <= 1'b0;
        tbl_offered = -1;
      end
    end else if (tbl_junk && random_range(3) == 0) begin
      west_tbl_valid <= 1'b1;
      west_tbl_addr <= junk_address();
      west_tbl_data <= {random32(), random32(), random32(), random32()};
      tbl_offered = -1;
    end
  endtask

  task automatic drive_array();
    if (north_psum_valid) begin
      if (stray_driven) begin
        stray_driven = 1'b0;
      end else begin
        if (psum_taken == 0) first_psum_cycle = cycle;
        last_psum_cycle = cycle;
        psum_taken++;
        if (psum_taken % beats_per_group == 0) psum_groups_done++;
        progress = cycle;
      end
    end
    if (!rst_n) begin
      credits = 0;
    end else if (core_judge && north_credit === 1'b1) begin
      credits++;
      credits_granted++;
      if (!start_issued)
        fail($sformatf("credit granted outside a layer (%0d granted, %0d beats in the last layer)", credits_granted, layer_beats));
      else if (credits_granted > layer_beats)
        fail($sformatf("credit %0d beyond the layer's %0d beats", credits_granted, layer_beats));
      else if (credits_granted > act_groups_taken * beats_per_group)
        fail($sformatf("credit %0d granted before the activations of its group", credits_granted));
      if (credits > CREDITS)
        fail($sformatf("array holds %0d credits", credits));
    end
    north_psum_valid <= 1'b0;
    if (release_stray) begin
      release_stray = 1'b0;
      stray_beat = 1'b1;
    end
    if (stray_beat) begin
      stray_beat = 1'b0;
      stray_driven = 1'b1;
      north_psum_valid <= 1'b1;
      north_psum_data <= {TOTAL_LANES{32'h0001_0000}};
    end else if (uncredited_beat) begin
      uncredited_beat = 1'b0;
      north_psum_valid <= 1'b1;
      north_psum_data <= psum_beat(psum_sent);
      psum_sent++;
      credits--;
    end else if (rst_n && psum_go && credits > 0 && psum_sent < layer_beats && (psum_stop < 0 || psum_sent < psum_stop)
                 && random_range(99) >= psum_gap_pct) begin
      north_psum_valid <= 1'b1;
      north_psum_data <= psum_beat(psum_sent);
      psum_sent++;
      credits--;
    end
  endtask

  task automatic drive_activations();
    int group;
    if (core_judge && rst_n && west_oact_ready === 1'b1) begin
      if (!start_issued || act_taken >= act_count)
        fail("west_oact_ready high outside the layer's activation beats");
      else if (act_taken / ACT_BEATS >= psum_groups_done + 2)
        fail("west_oact_ready high with two groups stored");
    end
    if (west_oact_valid && west_oact_ready === 1'b1) begin
      if (act_offering) begin
        act_taken++;
        if (act_taken % ACT_BEATS == 0) act_groups_taken++;
        progress = cycle;
      end
      act_offering = 1'b0;
      west_oact_valid <= 1'b0;
    end
    if (!rst_n || !act_go) begin
      west_oact_valid <= 1'b0;
      act_offering = 1'b0;
      return;
    end
    if (act_offering && west_oact_valid) return;
    if (act_group_limit >= 0 && act_taken >= act_group_limit * ACT_BEATS) begin
      west_oact_valid <= 1'b0;
      act_offering = 1'b0;
      return;
    end
    if (act_taken >= act_count) begin
      west_oact_valid <= act_overdrive;
      west_oact_data <= {4{random32()}};
      act_offering = 1'b0;
      return;
    end
    group = act_taken / ACT_BEATS;
    if (act_directed && act_planned != act_taken && (act_taken > 0 || west_oact_ready === 1'b1)) begin
      act_planned = act_taken;
      if (act_taken == 0) act_due = cycle + act_first_delay;
      else if (act_taken % ACT_BEATS == 0) act_due = cycle + act_group_delay;
      else if (act_taken % ACT_BEATS == ACT_BEATS - 1) act_due = cycle + act_scale_delay;
      else act_due = cycle;
    end
    if (act_directed && (act_planned != act_taken || cycle < act_due)) begin
      west_oact_valid <= 1'b0;
      act_offering = 1'b0;
      return;
    end
    if (act_late && act_taken % ACT_BEATS == 0 && group > 0 && act_hold_group != group && group % 2 == 1
        && psum_taken >= group * beats_per_group) begin
      act_hold_group = group;
      act_hold_until = cycle + random_range(30, 1);
    end
    if ((act_late && act_taken % ACT_BEATS == 0 && group > 0 && group % 2 == 1 && act_hold_group != group)
        || cycle < act_hold_until || random_range(99) < act_gap_pct) begin
      west_oact_valid <= 1'b0;
      act_offering = 1'b0;
      return;
    end
    west_oact_valid <= 1'b1;
    west_oact_data <= act_mem[act_taken];
    act_offering = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (core_judge) begin
      check_known();
      watch_south();
      watch_exponents();
    end
    drive_tables();
    if (cycle == reset_cycle) begin
      rst_n <= 1'b0;
      core_fall_time = $realtime;
      reset_cycle = -1;
      reset_edges = -1;
    end
    if (start_watch) begin
      if (start_origin < 0) start_origin = cycle;
      if (start_measure && west_tbl_ready === 1'b1) start_last_ready = int'(cycle - start_origin);
    end
    if (core_judge && sexp_quiet && rst_n && south_grace == 0 && west_sexp_valid === 1'b1)
      fail("exponent beat offered after a core reset that drops the stream");
    drive_array();
    drive_activations();
    if (cycle - progress > STALL_LIMIT) hang($sformatf("no progress for %0d cycles", STALL_LIMIT));
  end

  // REGISTER SIDE
  int reg_requests = 0;
  int reg_acks = 0;
  bit reg_ack_last = 1'b0;
  bit reg_at_edge = 1'b0;
  longint reg_edge = 0;
  longint start_phase_edge = 0;
  realtime reg_ack_time = 0.0;

  always @(posedge reg_clk) begin
    reg_edge++;
    if (reg_judge) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1) begin
        reg_acks++;
        reg_ack_time = $realtime;
        if (reg_acks > reg_requests) fail("reg_ack without a request");
        if (reg_ack_last) fail("reg_ack high for more than one reg_clk cycle");
        if ($isunknown(reg_rdata)) fail("reg_rdata unknown with reg_ack");
      end
    end
    reg_ack_last = (reg_ack === 1'b1);
  end

  // Raises a request at a reg_clk edge and waits for its acknowledge. With hold set the caller
  // must raise the next request at once, so the request line stays high between the two.
  task automatic reg_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input bit hold = 1'b0);
    int waited;
    waited = 0;
    if (!reg_at_edge) @(posedge reg_clk);
    reg_at_edge = 1'b0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_requests++;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 4000) hang($sformatf("no reg_ack for address %h", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (write && rdata !== 32'd0) fail($sformatf("reg_rdata %h with the acknowledge of a write", rdata));
    if (hold) begin
      reg_at_edge = 1'b1;
    end else begin
      reg_req <= 1'b0;
      reg_write <= 1'b0;
    end
    progress = cycle;
  endtask

  task automatic reg_write32(logic [15:0] addr, logic [31:0] data, bit hold = 1'b0);
    logic [31:0] unused;
    reg_xfer(1'b1, addr, data, unused, hold);
  endtask

  task automatic reg_read32(logic [15:0] addr, output logic [31:0] data, input bit hold = 1'b0);
    reg_xfer(1'b0, addr, 32'd0, data, hold);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1,
                            bit hold = 1'b0);
    logic [31:0] data;
    reg_read32(addr, data, hold);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // RESETS
  task automatic power_up();
    fork
      begin
        repeat (7) @(posedge clk);
        core_judge = 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (6) @(posedge reg_clk);
        reg_judge = 1'b1;
        repeat (2) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
        reg_at_edge = 1'b1;
        reg_expect(REG_ID, ID_VALUE);
      end
    join
  endtask

  // Stops every driver and drops the expectations after the edge where rst_n falls. Beats still
  // leaving in the first edges, before the reset has reached the outputs, are not judged.
  task automatic core_reset_fall();
    @(posedge clk);
    rst_n <= 1'b0;
    core_fall_time = $realtime;
    core_reset_marks();
  endtask

  task automatic core_reset_marks();
    @(negedge clk);
    south_grace = 8;
    res_count = res_idx;
    olo_count = olo_idx;
    sexp_total = sexp_idx;
    sexp_planned = sexp_idx;
    sexp_planned_next = sexp_idx;
    start_issued = 1'b0;
    tables_closed = 1'b0;
    tbl_go = 1'b0;
    act_go = 1'b0;
    psum_go = 1'b0;
    sexp_held_valid = 1'b0;
  endtask

  // Flags for the release edge are set at the falling edge before it, so that the drivers
  // see them at exactly that edge whatever the order of the processes.
  task automatic core_release(int length, bit stray = 1'b0, bit tables = 1'b0);
    repeat (length - 1) @(posedge clk);
    @(negedge clk);
    release_stray = stray;
    release_tables = tables;
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic core_reset(int length);
    core_reset_fall();
    core_release(length);
  endtask

  task automatic reg_reset(int length, bit access_after = 1'b0);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (length) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    if (access_after) begin
      reg_at_edge = 1'b1;
      reg_expect(REG_ID, ID_VALUE);
    end
  endtask

  // LAYER SEQUENCE
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic configure_layer(bit check = 1'b1);
    reg_write32(REG_COLUMNS, layer_n, 1'b1);
    reg_write32(REG_TOKENS, layer_tokens, 1'b1);
    reg_write32(REG_OUTLIERS, layer_outliers, 1'b1);
    reg_write32(REG_LAYER, layer_list, 1'b1);
    reg_write32(REG_BANK, layer_bank, 1'b1);
    reg_write32(REG_ALPHA, layer_alpha);
    if (check) begin
      reg_expect(REG_COLUMNS, layer_n, 32'h1FFF, 1'b1);
      reg_expect(REG_TOKENS, layer_tokens, 32'hFFFF, 1'b1);
      reg_expect(REG_OUTLIERS, layer_outliers, 32'hF, 1'b1);
      reg_expect(REG_LAYER, layer_list, 32'h7F, 1'b1);
      reg_expect(REG_BANK, layer_bank, 32'h1, 1'b1);
      reg_expect(REG_ALPHA, layer_alpha, 32'h1FF);
    end
  endtask

  task automatic load_tables();
    tbl_taken = 0;
    tbl_go = 1'b1;
    while (tbl_taken < tbl_count) @(posedge clk);
    tbl_go = 1'b0;
  endtask

  task automatic arm_layer();
    res_idx = 0;
    olo_idx = 0;
    act_taken = 0;
    act_groups_taken = 0;
    act_hold_group = -1;
    act_hold_until = 0;
    act_planned = -1;
    credits_granted = 0;
    psum_sent = 0;
    psum_taken = 0;
    psum_groups_done = 0;
    sexp_planned = sexp_planned_next;
    act_go = 1'b1;
    psum_go = 1'b1;
  endtask

  task automatic start_layer();
    arm_layer();
    start_issued = 1'b1;
    reg_write32(REG_COMMAND, random_range(1) ? 32'h3 : 32'h1);
    tables_closed = 1'b1;
    sexp_total = sexp_planned;
  endtask

  // The clocks repeat their relative phase every 87 reg_clk cycles (500 cycles of 870 ps), so a
  // start requested at a reg_clk edge of the same phase as a measured one takes effect in the same
  // clk cycle after its request. A start that measures takes an edge that no clk edge meets.
  task automatic timed_start(bit measure, int word = -1);
    realtime phase;
    longint first_edge;
    arm_layer();
    start_issued = 1'b1;
    repeat (8) @(posedge reg_clk);
    if (measure) begin
      phase = $realtime - period_ns / 2.0 * $floor($realtime / (period_ns / 2.0));
      while (phase < 0.002 || phase > period_ns / 2.0 - 0.002) begin
        @(posedge reg_clk);
        phase = $realtime - period_ns / 2.0 * $floor($realtime / (period_ns / 2.0));
      end
      start_phase_edge = reg_edge;
    end else begin
      while ((reg_edge - start_phase_edge) % 87 != 0) @(posedge reg_clk);
    end
    first_edge = reg_edge;
    start_origin = -1;
    start_word = word;
    start_word_taken = -1;
    if (measure) start_last_ready = -1;
    start_measure = measure;
    start_watch = 1'b1;
    reg_at_edge = 1'b1;
    reg_write32(REG_COMMAND, 32'h1);
    tables_closed = 1'b1;
    sexp_total = sexp_planned;
    wait_clk(40);
    start_watch = 1'b0;
    if (measure && (start_last_ready < 0 || start_last_ready > 200))
      fail($sformatf("west_tbl_ready did not fall after the start requested at reg_clk edge %0d", first_edge));
    if (word >= 0 && start_word_taken != start_last_ready)
      fail($sformatf("table word %0d taken %0d cycles after the start request, the start took effect after %0d",
                     word, start_word_taken, start_last_ready));
    if (word >= 0 && start_word_taken == start_last_ready)
      $display("table word %0d taken %0d cycles after the start request, in the last cycle of west_tbl_ready", word,
               start_word_taken);
    if (word >= 0 && start_word_taken < 0) west_tbl_valid <= 1'b0;
    start_word = -1;
  endtask

  task automatic wait_results();
    while (res_idx < res_count || olo_idx < olo_count) @(posedge clk);
  endtask

  task automatic wait_tables_open();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read32(REG_STATUS, status);
      polls++;
      if (polls > 2000) hang("tables never reopened after the end of the layer");
      if (status[0] && (status[1] || status[2] || status[5]))
        fail($sformatf("STATUS %h: tables open together with a running layer or write-back", status));
    end while (!status[0]);
  endtask

  task automatic check_stats();
    for (int i = 0; i < stat_count; i++) begin
      reg_write32(REG_STAT_INDEX, 32'(stat_mem[i][47:32]), 1'b1);
      reg_expect(REG_STAT_DATA, stat_mem[i][31:0]);
    end
  endtask

  // A peek file holds its entry count, then one entry a line with its two allowed values.
  task automatic load_peeks(string name, int layer, string kind);
    need_file($sformatf("%s/%s/layer%0d_%s.hex", case_dir, name, layer, kind));
    $readmemh($sformatf("%s/%s/layer%0d_%s.hex", case_dir, name, layer, kind), peek_mem);
    peek_count = int'(peek_mem[0]);
  endtask

  task automatic peek_entry(int index);
    logic [79:0] entry;
    logic [31:0] data;
    entry = peek_mem[index + 1];
    reg_write32(REG_STAT_INDEX, 32'(entry[79:64]), 1'b1);
    reg_read32(REG_STAT_DATA, data);
    if (data !== entry[63:32] && data !== entry[31:0]) begin
      if (entry[63:32] == entry[31:0])
        fail($sformatf("STAT_DATA of entry %h reads %h, expected %h", entry[79:64], data, entry[31:0]));
      else
        fail($sformatf("STAT_DATA of entry %h reads %h, expected %h or %h", entry[79:64], data, entry[63:32],
                       entry[31:0]));
    end
  endtask

  task automatic check_peeks(string name, int layer);
    load_peeks(name, layer, "peek");
    for (int i = 0; i < peek_count; i++) peek_entry(i);
  endtask

  task automatic finish_layer(bit end_sent = 1'b0);
    wait_results();
    if (end_sent) tables_closed = 1'b0;
    reg_expect(REG_BEATS, layer_beats, 32'hFF_FFFF, 1'b1);
    reg_expect(REG_GROUPS, layer_tokens / 4, 32'hFFFF, 1'b1);
    reg_expect(REG_ERROR, 32'd0);
    tables_closed = 1'b0;
    if (!end_sent) reg_write32(REG_COMMAND, 32'h2);
    wait_tables_open();
    start_issued = 1'b0;
    act_go = 1'b0;
    psum_go = 1'b0;
    if (credits != 0) fail($sformatf("array holds %0d credits after the layer", credits));
    if (stat_count > 0) check_stats();
    $display("layer of %0d columns and %0d tokens: %0d result beats, %0d outlier beats checked", layer_n,
             layer_tokens, res_idx, olo_idx);
  endtask

  // Full pass of one layer of a case: configuration, tables, traffic, end and write-back.
  task automatic run_layer(string name, int layer, int end_early = 0);
    logic [31:0] status;
    load_case(name, layer);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    reg_read32(REG_STATUS, status);
    if (status[0] || !(status[1] || status[5]))
      fail($sformatf("STATUS %h after an accepted start", status));
    if (end_early == 1) wait_clk(random_range(layer_beats));
    if (end_early == 2) begin
      while (psum_taken < layer_beats) @(posedge clk);
      wait_clk(random_range(12));
    end
    if (end_early != 0) reg_write32(REG_COMMAND, 32'h2);
    finish_layer(end_early != 0);
  endtask

  task automatic wait_stream();
    while (sexp_idx < sexp_total) @(posedge clk);
  endtask

  task automatic closing_checks();
    wait_stream();
    $display("%0d exponent beats checked", sexp_idx);
    wait_clk(40);
    reg_expect(REG_ERROR, 32'd0);
    repeat (2) @(posedge reg_clk);
    if (reg_acks != reg_requests) fail($sformatf("%0d requests, %0d acknowledges", reg_requests, reg_acks));
  endtask

  task automatic print_figures();
    real psum_cycles;
    real res_cycles;
    psum_cycles = real'(last_psum_cycle - first_psum_cycle + 1);
    res_cycles = real'(last_res_cycle - first_res_cycle + 1);
    $display("FIGURE psums_per_cycle %0.3f", TOTAL_LANES * psum_taken / psum_cycles);
    $display("FIGURE results_per_cycle %0.3f", TOTAL_LANES * res_idx / res_cycles);
    $display("FIGURE lanes %0d", TOTAL_LANES);
  endtask

  // TESTS
  task automatic test_small();
    psum_gap_pct = 20;
    act_gap_pct = 20;
    sexp_mode = 1;
    run_layer("small", 0);
    closing_checks();
  endtask

  task automatic test_sustained(string name);
    psum_gap_pct = 0;
    act_gap_pct = 0;
    sexp_mode = 0;
    run_layer(name, 0);
    print_figures();
    closing_checks();
  endtask

  task automatic clear_error(logic [31:0] expected);
    reg_expect(REG_ERROR, expected, '1, 1'b1);
    reg_write32(REG_ERROR, expected, 1'b1);
    reg_expect(REG_ERROR, 32'd0);
  endtask

  // A start that must be refused leaves the tables open and grants nothing.
  task automatic refused_start(logic [31:0] command = 32'h1);
    tables_held_open = 1'b1;
    reg_write32(REG_COMMAND, command);
    wait_clk(12);
    reg_expect(REG_STATUS, 32'h1, 32'h27);
    tables_held_open = 1'b0;
    clear_error(32'h1 << ERR_START_REFUSED);
  endtask

  task automatic test_registers();
    logic [15:0] rw_addr [7] = '{REG_COLUMNS, REG_TOKENS, REG_OUTLIERS, REG_LAYER, REG_BANK, REG_ALPHA,
                                 REG_STAT_INDEX};
    logic [31:0] rw_mask [7] = '{32'h1FFF, 32'hFFFF, 32'hF, 32'h7F, 32'h1, 32'h1FF, 32'h1FFF};
    logic [15:0] unmapped [10] = '{16'h0038, 16'h003C, 16'h0040, 16'h007C, 16'h0080, 16'h0100, 16'h0410,
                                   16'h1010, 16'h8010, 16'hFFFC};
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] beats_seen;
    int entry;

    // reset values
    reg_expect(REG_ID, ID_VALUE, '1, 1'b1);
    reg_expect(REG_COMMAND, 32'd0, '1, 1'b1);
    reg_expect(REG_STATUS, 32'h1, 32'h3F, 1'b1);
    reg_expect(REG_ERROR, 32'd0, 32'hF, 1'b1);
    for (int i = 0; i < 7; i++) reg_expect(rw_addr[i], 32'd0, rw_mask[i], 1'b1);
    reg_expect(REG_BEATS, 32'd0, 32'hFF_FFFF, 1'b1);
    reg_expect(REG_GROUPS, 32'd0, 32'hFFFF);

    // read-write fields
    for (int i = 0; i < 7; i++) begin
      reg_write32(rw_addr[i], 32'hFFFF_FFFF, 1'b1);
      reg_expect(rw_addr[i], rw_mask[i], rw_mask[i], 1'b1);
      reg_write32(rw_addr[i], 32'hA5A5_A5A5, 1'b1);
      reg_expect(rw_addr[i], 32'hA5A5_A5A5 & rw_mask[i], rw_mask[i]);
    end

    // read-only registers ignore writes
    reg_write32(REG_ID, 32'd0, 1'b1);
    reg_write32(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write32(REG_STAT_DATA, 32'hFFFF_FFFF, 1'b1);
    reg_write32(REG_BEATS, 32'hFFFF_FFFF, 1'b1);
    reg_write32(REG_GROUPS, 32'hFFFF_FFFF, 1'b1);
    reg_expect(REG_ID, ID_VALUE, '1, 1'b1);
    reg_expect(REG_STATUS, 32'h1, 32'h3F, 1'b1);
    reg_expect(REG_BEATS, 32'd0, 32'hFF_FFFF, 1'b1);
    reg_expect(REG_GROUPS, 32'd0, 32'hFFFF);

    // unmapped addresses read zero and change nothing
    for (int i = 0; i < 10; i++) begin
      reg_write32(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      reg_expect(unmapped[i], 32'd0, '1, 1'b1);
    end
    for (int i = 0; i < 7; i++) reg_expect(rw_addr[i], 32'hA5A5_A5A5 & rw_mask[i], rw_mask[i], 1'b1);
    reg_expect(REG_ERROR, 32'd0);

    // refused starts, one field out of range at a time
    layer_n = 64;
    layer_tokens = 8;
    layer_outliers = 2;
    layer_list = 3;
    layer_bank = 0;
    layer_alpha = 64;
    configure_layer(1'b0);
    begin
      int bad_columns [7] = '{0, TOTAL_LANES, 3 * TOTAL_LANES, 2 * TOTAL_LANES - 1, WIDEST + 2 * TOTAL_LANES, 8160,
                              4096};
      int bad_tokens [4] = '{0, 2, 6, 16'hFFFE};
      int bad_outliers [2] = '{9, 15};
      for (int i = 0; i < (WIDEST < 4096 ? 7 : 6); i++) begin
        reg_write32(REG_COLUMNS, bad_columns[i]);
        refused_setting = $sformatf(" (COLUMNS = %0d)", bad_columns[i]);
        refused_start(i % 2 ? 32'h3 : 32'h1);
      end
      refused_setting = "";
      reg_write32(REG_COLUMNS, layer_n);
      for (int i = 0; i < 4; i++) begin
        reg_write32(REG_TOKENS, bad_tokens[i]);
        refused_start(i % 2 ? 32'h3 : 32'h1);
      end
      reg_write32(REG_TOKENS, layer_tokens);
      for (int i = 0; i < 2; i++) begin
        reg_write32(REG_OUTLIERS, bad_outliers[i]);
        refused_start(32'h3);
      end
      reg_write32(REG_OUTLIERS, layer_outliers);
    end

    // write-one-to-clear
    tables_held_open = 1'b1;
    reg_write32(REG_COMMAND, 32'h2);
    reg_expect(REG_ERROR, 32'h1 << ERR_COMMAND, '1, 1'b1);
    reg_expect(REG_ERROR, 32'h1 << ERR_COMMAND, '1, 1'b1);
    reg_write32(REG_COLUMNS, 32'd0, 1'b1);
    reg_write32(REG_COMMAND, 32'h1, 1'b1);
    reg_expect(REG_ERROR, 32'hA, '1, 1'b1);
    reg_write32(REG_ERROR, 32'd0, 1'b1);
    reg_expect(REG_ERROR, 32'hA, '1, 1'b1);
    reg_write32(REG_ERROR, 32'hFFFF_FFF5, 1'b1);
    reg_expect(REG_ERROR, 32'hA, '1, 1'b1);
    reg_write32(REG_ERROR, 32'h2, 1'b1);
    reg_expect(REG_ERROR, 32'h8, '1, 1'b1);
    reg_write32(REG_ERROR, 32'h8, 1'b1);
    reg_expect(REG_ERROR, 32'h0, '1, 1'b1);
    reg_expect(REG_COMMAND, 32'd0);
    tables_held_open = 1'b0;

    // a layer, with the counters read while it runs and the statistics after it
    psum_gap_pct = 25;
    act_gap_pct = 25;
    tbl_gap_pct = 30;
    sexp_mode = 1;
    load_case("registers", 0);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    beats_seen = 0;
    while (res_idx < res_count) begin
      reg_read32(REG_BEATS, first);
      if (first[23:0] < beats_seen || first[23:0] > psum_taken)
        fail($sformatf("BEATS reads %0d with %0d beats taken, %0d before", first[23:0], psum_taken, beats_seen));
      beats_seen = first[23:0];
      reg_read32(REG_GROUPS, first);
      if (first[15:0] > res_idx / beats_per_group)
        fail($sformatf("GROUPS reads %0d with %0d result beats out", first[15:0], res_idx));

      // The tracked maximum of an entry only grows during the layer, and the weight maximum
      // beside it never changes, so any read must sit between the loaded and the final entry.
      entry = random_range(stat_count - 1);
      reg_write32(REG_STAT_INDEX, 32'(stat_mem[entry][47:32]), 1'b1);
      reg_read32(REG_STAT_DATA, first);
      if (first[15:0] !== stat_mem[entry][15:0] || first[31:16] > stat_mem[entry][31:16])
        fail($sformatf("STAT_DATA of entry %h reads %h during the layer, %h at its end", stat_mem[entry][47:32],
                       first, stat_mem[entry][31:0]));
    end
    finish_layer();
    reg_write32(REG_STAT_INDEX, 32'(stat_mem[0][47:32]), 1'b1);
    reg_read32(REG_STAT_DATA, first, 1'b1);
    reg_read32(REG_STAT_DATA, second);
    if (first !== second) fail($sformatf("STAT_DATA reads %h, then %h", first, second));
    closing_checks();

    // a beat without a credit, last because its result is undefined
    south_ignore = 1'b1;
    @(negedge clk);
    stray_beat = 1'b1;
    wait_clk(20);
    clear_error(32'h1 << ERR_BEAT_WITHOUT_CREDIT);
  endtask

  task automatic test_layers();
    logic [31:0] status;
    int bank_a;
    psum_gap_pct = 30;
    act_gap_pct = 30;
    act_late = 1'b1;
    act_overdrive = 1'b1;
    tbl_gap_pct = 0;
    tbl_junk = 1'b1;
    sexp_mode = 1;

    // first layer, with the next layer's configuration written while it runs
    load_case("layers", 0);
    bank_a = layer_bank;
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    wait_clk(layer_beats / 3);
    reg_write32(REG_COLUMNS, 32'd96, 1'b1);
    reg_write32(REG_TOKENS, 32'd12, 1'b1);
    reg_write32(REG_BANK, 32'(1 - bank_a), 1'b1);
    reg_write32(REG_COMMAND, 32'h1);
    reg_expect(REG_STATUS, 32'h2, 32'h3, 1'b1);
    clear_error(32'h1 << ERR_START_REFUSED);
    sexp_mode = 2;
    finish_layer();
    reg_read32(REG_STATUS, status);
    if (status[5:0] !== {1'b0, 1'(bank_a), 4'b1001})
      fail($sformatf("STATUS %h with the exponent stream of bank %0d held", status, bank_a));

    // second layer: first refused on the bank still being streamed, then started on the other
    load_case("layers", 1);
    configure_layer(1'b0);
    reg_write32(REG_BANK, 32'(bank_a));
    refused_start();
    reg_write32(REG_BANK, 32'(layer_bank));
    load_tables();
    start_layer();
    wait_clk(layer_beats / 2);
    sexp_mode = 1;
    reg_write32(REG_COMMAND, 32'h2);
    reg_read32(REG_STATUS, status);
    if (res_idx < res_count && (status[0] || !status[5]))
      fail($sformatf("STATUS %h after an end with groups still draining", status));
    finish_layer(1'b1);

    // third layer on the first bank again, with part of its tables kept from before
    load_case("layers", 2);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    finish_layer();
    commands_after_end();
    closing_checks();
  endtask

  task automatic wait_status(int bit_index, string phase);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read32(REG_STATUS, status);
      polls++;
      if (status[0] || polls > 400) begin
        fail($sformatf("STATUS %h: %s not seen", status, phase));
        return;
      end
    end while (!status[bit_index]);
  endtask

  // Commands in each state of a wide layer, then a layer whose list word is taken in the cycle
  // in which its start takes effect. The wide layer's start measures that cycle.
  task automatic commands_after_end();
    load_case("layers", 3);
    fork
      configure_layer();
      load_tables();
    join
    timed_start(1'b1);

    // running: both command bits count as a start only
    reg_write32(REG_COMMAND, 32'h3);
    reg_expect(REG_STATUS, 32'h2, 32'h27, 1'b1);
    clear_error(32'h1 << ERR_START_REFUSED);

    // end pending: another end and a start are refused
    reg_write32(REG_COMMAND, 32'h2);
    reg_expect(REG_STATUS, 32'h20, 32'h27, 1'b1);
    reg_write32(REG_COMMAND, 32'h2, 1'b1);
    reg_write32(REG_COMMAND, 32'h1, 1'b1);
    reg_expect(REG_STATUS, 32'h20, 32'h27, 1'b1);
    reg_expect(REG_ERROR, 32'h1 << ERR_START_REFUSED | 32'h1 << ERR_COMMAND, '1, 1'b1);
    reg_write32(REG_ERROR, 32'hF);
    if (res_idx >= res_count) fail("the wide layer drained before the commands of its pending end");

    // write-back: the same two commands are refused, the start on the bank that is not streamed
    wait_results();
    tables_closed = 1'b0;
    reg_write32(REG_BANK, 32'd0);
    wait_status(2, "write-back");
    reg_write32(REG_COMMAND, 32'h1, 1'b1);
    reg_write32(REG_COMMAND, 32'h2, 1'b1);
    reg_expect(REG_STATUS, 32'h4, 32'h27, 1'b1);
    reg_expect(REG_ERROR, 32'h1 << ERR_START_REFUSED | 32'h1 << ERR_COMMAND, '1, 1'b1);
    reg_write32(REG_ERROR, 32'hF);
    finish_layer(1'b1);

    // the right list word comes last, in the cycle in which the start takes effect
    load_case("layers", 4);
    tbl_count--;
    fork
      configure_layer();
      load_tables();
    join
    tbl_count++;
    timed_start(1'b0, tbl_count - 1);
    finish_layer();
  endtask

  task automatic test_cases(string name, int layers);
    psum_gap_pct = 15;
    act_gap_pct = 15;
    act_late = 1'b1;
    tbl_gap_pct = 10;
    sexp_mode = 1;
    for (int layer = 0; layer < layers; layer++) run_layer(name, layer, layer % 3);
    closing_checks();
  endtask

  // A register transfer with rst_n pulled low a given number of clk cycles after its request.
  task automatic probe_core_reset(bit write, int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] final_value;
    realtime ack_time;
    old_value = 32'h0A0 + offset;
    new_value = 32'h150 + offset;
    reg_write32(REG_ALPHA, old_value);
    @(posedge reg_clk);
    reg_at_edge = 1'b1;
    fork
      begin
        reg_xfer(write, REG_ALPHA, new_value, data);
        ack_time = $realtime;
      end
      begin
        repeat (offset) @(posedge clk);
        core_reset(8);
      end
    join
    repeat (10) @(posedge reg_clk);
    if (reg_acks != reg_requests) fail($sformatf("reset at clk %0d of a transfer: %0d requests, %0d acknowledges",
                                                 offset, reg_requests, reg_acks));
    reg_read32(REG_ALPHA, final_value);
    if (write) begin
      if (ack_time < core_fall_time && final_value !== 32'd0)
        fail($sformatf("write acknowledged before rst_n at clk %0d: ALPHA %h after reset", offset, final_value));
      else if (ack_time > core_fall_time + 35.0 && final_value !== new_value)
        fail($sformatf("write held across rst_n at clk %0d: ALPHA %h", offset, final_value));
      else if (final_value !== 32'd0 && final_value !== new_value)
        fail($sformatf("write across rst_n at clk %0d: ALPHA %h", offset, final_value));
    end else begin
      if (final_value !== 32'd0) fail($sformatf("ALPHA %h after rst_n", final_value));
      if (ack_time < core_fall_time && data !== old_value)
        fail($sformatf("read acknowledged before rst_n at clk %0d returned %h", offset, data));
      else if (ack_time > core_fall_time + 35.0 && data !== 32'd0)
        fail($sformatf("read held across rst_n at clk %0d returned %h", offset, data));
      else if (data !== 32'd0 && data !== old_value)
        fail($sformatf("read across rst_n at clk %0d returned %h", offset, data));
    end
    reg_expect(REG_STATUS, 32'h1, 32'h27);
  endtask

  // A register transfer with reg_rst_n pulled low a given number of reg_clk cycles after its request.
  task automatic probe_reg_reset(bit write, int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    old_value = 32'h0C0 + offset;
    new_value = 32'h130 + offset;
    reg_write32(REG_ALPHA, old_value);
    @(posedge reg_clk);
    reg_at_edge = 1'b1;
    fork
      reg_xfer(write, REG_ALPHA, new_value, data);
      begin
        repeat (offset) @(posedge reg_clk);
        reg_rst_n <= 1'b0;
        repeat (8) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    join
    repeat (10) @(posedge reg_clk);
    if (reg_acks != reg_requests) fail($sformatf("reset at reg_clk %0d of a transfer: %0d requests, %0d acknowledges",
                                                 offset, reg_requests, reg_acks));
    if (!write && data !== old_value) fail($sformatf("read across reg_rst_n at reg_clk %0d returned %h", offset, data));
    reg_expect(REG_ALPHA, write ? new_value : old_value);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    psum_gap_pct = 10;
    act_gap_pct = 10;
    tbl_gap_pct = 10;
    sexp_mode = 1;

    // register side alone, once with a request in flight and once idle
    load_case("resets", 0);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    while (psum_taken < layer_beats / 3) @(posedge clk);
    fork
      reg_read32(REG_BEATS, data);
      begin
        repeat (random_range(3)) @(posedge reg_clk);
        reg_reset(8);
      end
    join
    while (psum_taken < 2 * layer_beats / 3) @(posedge clk);
    reg_reset(8, 1'b1);
    reg_expect(REG_COLUMNS, layer_n, 32'h1FFF);
    finish_layer();
    wait_stream();

    // core alone: a beat and a table word in the first cycle after it, a register read at once
    load_case("resets", 1);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    while (psum_taken < layer_beats / 2) @(posedge clk);
    core_reset_fall();
    load_case("resets", 2);
    core_release(8, 1'b1, 1'b1);
    @(posedge reg_clk);
    reg_at_edge = 1'b1;
    reg_expect(REG_STATUS, 32'h1, 32'h3F, 1'b1);
    reg_expect(REG_ERROR, 32'd0, '1, 1'b1);
    reg_expect(REG_COLUMNS, 32'd0, '1, 1'b1);
    reg_expect(REG_BEATS, 32'd0, '1, 1'b1);
    reg_expect(REG_GROUPS, 32'd0);
    configure_layer();
    while (tbl_taken < tbl_count) @(posedge clk);
    tbl_go = 1'b0;
    start_layer();
    finish_layer();
    wait_stream();

    // both together in mid-traffic
    load_case("resets", 3);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    while (psum_taken < layer_beats / 2) @(posedge clk);
    fork
      core_reset(8);
      reg_reset(8);
    join
    wait_clk(20);
    reg_expect(REG_STATUS, 32'h1, 32'h3F);

    // a reset in each cycle of a register transfer
    for (int offset = 0; offset <= 40; offset++) probe_core_reset(1'b0, offset);
    for (int offset = 0; offset <= 40; offset += 2) probe_core_reset(1'b1, offset);
    for (int offset = 0; offset <= 9; offset++) probe_reg_reset(1'b0, offset);
    for (int offset = 0; offset <= 9; offset++) probe_reg_reset(1'b1, offset);

    run_layer("resets", 4);
    wait_stream();
    reset_in_exponents();

    // a weight-maxima word held for a stalled stream when rst_n falls
    load_layer_tables("resets", 8);
    start_layer();
    hold_stream(4);
    finish_layer();
    tbl_held_bank = layer_bank;
    tbl_held_stream_end = sexp_total;
    offer_early("resets", 9);
    wait_clk(100);
    if (!tbl_word_held) fail($sformatf("no weight-maxima word held for the stalled stream of bank %0d", tbl_held_bank));
    core_reset_fall();
    tbl_held_bank = -1;
    tbl_word_held = 1'b0;
    core_release(8);
    wait_clk(12);
    if (west_tbl_ready !== 1'b1) fail("west_tbl_ready low after a core reset that drops the held table word");
    reg_expect(REG_STATUS, 32'h1, 32'h3F);
    load_layer_tables("resets", 9);
    check_peeks("resets", 9);
    start_layer();
    finish_layer();
    wait_stream();
    for (int edges = 0; edges <= 4; edges++) reset_after_stat_word(edges);
    closing_checks();
  endtask

  // A core reset during a write-back, then one while the loader takes a stream. Neither stream
  // may go on after its reset, and the next layer's stream must come first.
  task automatic reset_in_exponents();
    logic [31:0] status;
    load_layer_tables("resets", 5);
    start_layer();
    reg_write32(REG_COMMAND, 32'h2);
    wait_results();
    tables_closed = 1'b0;
    wait_status(2, "write-back");
    wait_clk(random_range(150, 20));
    core_reset_fall();
    sexp_quiet = 1'b1;
    core_release(8);
    wait_clk(12);
    reg_expect(REG_STATUS, 32'h1, 32'h3F);
    wait_clk(1500);
    sexp_quiet = 1'b0;

    // The loader stops halfway, so that the stream still runs when rst_n falls at any lane count.
    load_layer_tables("resets", 6);
    start_layer();
    hold_stream(sexp_count / 2);
    finish_layer();
    while (sexp_idx < sexp_stop) @(posedge clk);
    sexp_mode = 0;
    reg_read32(REG_STATUS, status);
    if (status[3] !== 1'b1) fail($sformatf("STATUS %h: no stream to drop", status));
    core_reset_fall();
    sexp_quiet = 1'b1;
    core_release(8);
    wait_clk(12);
    reg_expect(REG_STATUS, 32'h1, 32'h3F);
    wait_clk(1500);
    sexp_quiet = 1'b0;
    run_layer("resets", 7);
    wait_stream();
  endtask

  // A weight-maxima word with rst_n falling a given number of clk edges after the edge that took
  // it. The word before it, for the same entries, was written long before.
  task automatic reset_after_stat_word(int edges);
    logic [15:0] address;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [31:0] data;
    int matched_old;
    int matched_new;
    address = 16'h2000 | 16'(20 + edges % 4);
    for (int q = 0; q < 8; q++) begin
      old_word[16 * q +: 16] = 16'h1000 | 16'(edges << 4) | 16'(q);
      new_word[16 * q +: 16] = 16'h2000 | 16'(edges << 4) | 16'(q);
    end
    tbl_mem[0] = {address, old_word};
    tbl_count = 1;
    load_tables();
    wait_clk(20);
    tbl_mem[0] = {address, new_word};
    reset_edges = edges;
    load_tables();
    while (rst_n) @(posedge clk);
    core_reset_marks();
    core_release(8);
    wait_clk(12);
    matched_old = 0;
    matched_new = 0;
    for (int q = 0; q < 8; q++) begin
      reg_write32(REG_STAT_INDEX, 32'(8 * address[8:0] + q), 1'b1);
      reg_read32(REG_STAT_DATA, data);
      if (data === {16'h0, old_word[16 * q +: 16]}) matched_old++;
      if (data === {16'h0, new_word[16 * q +: 16]}) matched_new++;
    end
    $display("rst_n %0d edges after a weight-maxima word: %0d entries old, %0d new", edges, matched_old,
             matched_new);
    if ((edges < 2 && matched_old != 8) || (edges >= 2 && matched_new != 8))
      fail($sformatf("rst_n %0d edges after a weight-maxima word: %0d entries old, %0d new, expected all %s", edges,
                     matched_old, matched_new, edges < 2 ? "old" : "new"));
  endtask

  // Layers of eight beats back to back, then layers whose activations and input scales come
  // late, so that every credit of a layer, the first 15 included, waits for its group.
  task automatic test_credits();
    psum_gap_pct = 0;
    act_gap_pct = 0;
    tbl_gap_pct = 0;
    sexp_mode = 0;
    run_layer("credits", 0);
    run_layer("credits", 1, 2);

    act_directed = 1'b1;
    act_first_delay = 40;
    act_group_delay = 30;
    act_scale_delay = 12;
    run_layer("credits", 2);
    act_first_delay = 25;
    act_group_delay = 0;
    act_scale_delay = 20;
    run_layer("credits", 3, 1);
    act_first_delay = 60;
    act_group_delay = 45;
    act_scale_delay = 3;
    run_layer("credits", 4);
    act_directed = 1'b0;
    closing_checks();
  endtask

  function automatic int first_stat_word(int bank);
    for (int i = 0; i < tbl_count; i++) begin
      if (tbl_mem[i][143:128] >= 16'h2000 && tbl_mem[i][143:128] <= 16'h23FF && int'(tbl_mem[i][137]) == bank)
        return i;
    end
    return -1;
  endfunction

  // Exponent streams that the loader holds while the next tables are loaded and the next layer
  // is configured and started.
  task automatic test_streams();
    logic [31:0] status;
    int held_bank;
    int held_word;
    int waited;
    psum_gap_pct = 10;
    act_gap_pct = 10;
    tbl_gap_pct = 0;
    sexp_mode = 1;

    // three passes of one layer on the same data
    for (int pass = 0; pass < 3; pass++) run_layer("streams", pass);

    // weight maxima for the bank whose stream is held from its first beat
    load_case("streams", 3);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    sexp_stop = sexp_total - sexp_count;
    sexp_mode = 3;
    finish_layer();
    held_bank = layer_bank;
    load_case("streams", 4);
    held_word = first_stat_word(held_bank);
    tbl_held_bank = held_bank;
    tbl_held_stream_end = sexp_total;
    fork
      configure_layer();
      begin
        tbl_taken = 0;
        tbl_go = 1'b1;
        waited = 0;
        while (tbl_taken <= held_word && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        wait_clk(300);
        if (tbl_taken != held_word + 1)
          fail($sformatf("%0d table words taken while the stream of bank %0d is held, expected %0d", tbl_taken,
                         held_bank, held_word + 1));
        if (sexp_idx != sexp_stop)
          fail($sformatf("%0d exponent beats taken while west_sexp_ready was low, expected %0d", sexp_idx, sexp_stop));
        sexp_mode = 1;
        while (tbl_taken < tbl_count) @(posedge clk);
        tbl_go = 1'b0;
      end
    join
    wait_stream();
    tbl_held_bank = -1;
    start_layer();
    finish_layer();

    // the next layer configured and started while the stream waits after 100 beats
    load_case("streams", 5);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    sexp_stop = sexp_total - sexp_count + 100;
    sexp_mode = 3;
    finish_layer();
    held_bank = layer_bank;
    load_case("streams", 6);
    tbl_held_bank = held_bank;
    tbl_held_stream_end = sexp_total;
    tbl_hold_began = 1'b0;
    fork
      configure_layer();
      load_tables();
    join
    if (!tbl_hold_began) fail($sformatf("the stream of bank %0d ended before its weight-maxima word was taken", held_bank));
    start_layer();
    reg_read32(REG_STATUS, status);
    if (status[3] !== 1'b1 || status[4] !== 1'(held_bank))
      fail($sformatf("STATUS %h while the stream of bank %0d is held", status, held_bank));
    finish_layer();
    if (sexp_idx != sexp_stop)
      fail($sformatf("%0d exponent beats taken while west_sexp_ready was low, expected %0d", sexp_idx, sexp_stop));
    refused_start();
    reg_write32(REG_BANK, 32'(held_bank));
    refused_start();
    sexp_mode = 1;

    // the layer after, whose exponents need the held word
    load_case("streams", 7);
    fork
      configure_layer();
      load_tables();
    join
    wait_stream();
    tbl_held_bank = -1;
    start_layer();
    finish_layer();

    // a bank 1 weight-maxima word while the bank 1 stream waits behind the stalled bank 0 stream
    load_layer_tables("streams", 8);
    start_layer();
    hold_stream(5);
    finish_layer();
    load_case("streams", 9);
    fork
      configure_layer();
      load_tables();
    join
    start_layer();
    finish_layer();
    reg_read32(REG_STATUS, status);
    if (status[5:0] !== 6'b001001) fail($sformatf("STATUS %h with the bank 1 stream queued behind bank 0", status));
    refused_start();
    reg_write32(REG_BANK, 32'd0);
    refused_start();
    load_case("streams", 10);
    tbl_held_bank = 1;
    tbl_held_stream_end = sexp_total;
    tbl_hold_began = 1'b0;
    fork
      configure_layer();
      begin
        tbl_taken = 0;
        tbl_go = 1'b1;
        wait_clk(300);
        if (tbl_taken != 1) fail($sformatf("%0d table words taken behind the queued stream of bank 1, expected 1", tbl_taken));
        sexp_mode = 1;
        while (tbl_taken < tbl_count) @(posedge clk);
        tbl_go = 1'b0;
      end
    join
    if (!tbl_hold_began) fail("the weight-maxima word for the queued stream of bank 1 was not held");
    tbl_held_bank = -1;
    start_layer();
    finish_layer();

    // Two layers in alternate banks, two passes each. Every pass loads its tables and starts
    // while the previous pass's stream is held, and that stream then runs at full rate under
    // the tracking of the pass's second group.
    for (int pass = 11; pass <= 14; pass++) begin
      load_case("streams", pass);
      fork
        configure_layer();
        load_tables();
      join
      start_layer();
      while (psum_taken < 5 * layer_beats / 8) @(posedge clk);
      hold_stream(10);
      finish_layer();
    end
    sexp_mode = 1;
    closing_checks();
  endtask

  // Stops the loader after the first beats of the running layer's stream, so that the rest
  // of it runs during the next table load.
  task automatic hold_stream(int beats);
    sexp_stop = sexp_total - sexp_count + beats;
    sexp_mode = 3;
  endtask

  task automatic preload_tables(string name, int layer);
    string base;
    base = $sformatf("%s/%s/layer%0d_", case_dir, name, layer);
    need_file({base, "cfg.hex"});
    $readmemh({base, "cfg.hex"}, cfg_mem);
    tbl_count = cfg_mem[8];
    $readmemh({base, "tbl.hex"}, tbl_mem);
    tbl_taken = 0;
    tbl_go = 1'b1;
  endtask

  // An early file holds its word count, then table words offered ahead of a core reset.
  task automatic offer_early(string name, int layer);
    need_file($sformatf("%s/%s/layer%0d_early.hex", case_dir, name, layer));
    $readmemh($sformatf("%s/%s/layer%0d_early.hex", case_dir, name, layer), early_mem);
    tbl_count = int'(early_mem[0]);
    for (int i = 0; i < tbl_count; i++) tbl_mem[i] = early_mem[i + 1];
    tbl_taken = 0;
    tbl_go = 1'b1;
    while (tbl_taken < tbl_count) @(posedge clk);
    tbl_go = 1'b0;
  endtask

  task automatic load_layer_tables(string name, int layer);
    load_case(name, layer);
    sexp_mode = 1;
    fork
      configure_layer();
      load_tables();
    join
  endtask

  // Five layers of 4096 columns that load no column words, so each one's results check the
  // exponents that the layer before wrote back in every block. Their weight-maxima words come
  // in order, in reverse, in every order within a group of four words, repeated and behind
  // decoys, while the other bank streams; one waits for a stalled stream through a layer that
  // tracks the other bank. Entries are read back after each table load.
  task automatic test_tables();
    logic [31:0] status;
    int held_bank;
    psum_gap_pct = 10;
    act_gap_pct = 10;
    tbl_gap_pct = 0;

    // both banks in order, at one word a cycle
    load_layer_tables("tables", 0);
    if (tbl_last_cycle - tbl_first_cycle + 1 != paced_cycles())
      fail($sformatf("%0d table words in address order took %0d cycles, expected %0d", tbl_count,
                     tbl_last_cycle - tbl_first_cycle + 1, paced_cycles()));
    check_peeks("tables", 0);
    start_layer();
    hold_stream(20);
    finish_layer();

    // bank 0 in reverse and scrambled while the bank 1 stream runs
    load_layer_tables("tables", 1);
    check_peeks("tables", 1);
    start_layer();
    hold_stream(100);
    finish_layer();

    // part of bank 1 while the bank 0 stream is stalled, then a bank 0 word that must wait
    held_bank = layer_bank;
    load_case("tables", 2);
    tbl_held_bank = held_bank;
    tbl_held_stream_end = sexp_total;
    tbl_hold_began = 1'b0;
    fork
      configure_layer();
      load_tables();
    join
    if (!tbl_hold_began) fail($sformatf("the stream of bank %0d ended before its weight-maxima word was taken", held_bank));
    check_peeks("tables", 2);
    reg_read32(REG_STATUS, status);
    if (status[3] !== 1'b1 || status[4] !== 1'(held_bank))
      fail($sformatf("STATUS %h while the stream of bank %0d is held", status, held_bank));
    start_layer();

    // The stream ends while this layer tracks the other bank. The held word must stay held
    // until the tables open, while entries of this layer's bank read before or after tracking.
    while (psum_taken < layer_beats / 2) @(posedge clk);
    sexp_mode = 1;
    while (sexp_idx < tbl_held_stream_end) @(posedge clk);
    tbl_held_bank = -1;
    hold_stream(20);
    load_peeks("tables", 2, "during");
    do begin
      for (int i = 0; i < peek_count; i++) peek_entry(i);
    end while (res_idx < res_count);
    finish_layer();

    // the words around the held one
    load_layer_tables("tables", 3);
    check_peeks("tables", 3);
    start_layer();
    hold_stream(20);

    // The next column words wait at the port from before the end, so that the first ones,
    // for the blocks that the write-back reaches last, are taken as the tables open.
    preload_tables("tables", 4);
    finish_layer();
    load_case("tables", 4);
    sexp_mode = 1;
    fork
      configure_layer();
      while (tbl_taken < tbl_count) @(posedge clk);
    join
    tbl_go = 1'b0;
    start_layer();
    finish_layer();
    closing_checks();
  endtask

  // Outlier lists that name one channel at two or three used positions.
  task automatic test_duplicates();
    psum_gap_pct = 10;
    act_gap_pct = 10;
    tbl_gap_pct = 0;
    sexp_mode = 1;
    for (int layer = 0; layer < 2; layer++) run_layer("duplicates", layer);
    closing_checks();
  endtask

  // The loader stops after two groups. A stalled array must be given every credit, then spend
  // them all, get none for 20 cycles and send the next beat anyway, which ERROR must report.
  // The array's count goes to -1 with that beat (interface note, North), and the rest of the
  // layer must bring it back to zero. The results of that beat's group are not compared.
  task automatic uncredited_layer(int layer);
    logic [31:0] error;
    load_case("uncredited", layer);
    fork
      configure_layer();
      load_tables();
    join
    act_group_limit = 2;
    psum_stop = 0;
    unchecked_group = 2;                    // the group of the beat without a credit
    start_layer();

    // stalled array
    while (act_groups_taken < 2) @(posedge clk);
    wait_clk(40);
    if (credits != CREDITS)
      fail($sformatf("layer %0d: the stalled array holds %0d credits, expected %0d", layer, credits, CREDITS));

    // every credit spent, then none for 20 cycles
    psum_stop = 2 * beats_per_group;
    while (psum_taken < psum_stop) @(posedge clk);
    wait_clk(20);
    if (credits != 0 || credits_granted != psum_stop)
      fail($sformatf("layer %0d: %0d credits granted for the %0d beats of two groups, %0d held", layer,
                     credits_granted, psum_stop, credits));

    // beat without a credit
    @(negedge clk);
    uncredited_beat = 1'b1;
    while (psum_taken <= psum_stop) @(posedge clk);
    wait_clk(10);
    reg_read32(REG_ERROR, error);
    if (error !== 32'h1 << ERR_BEAT_WITHOUT_CREDIT)
      fail($sformatf("layer %0d: ERROR reads %h after beat %0d was sent without a credit, expected %h", layer, error,
                     psum_stop, 32'h1 << ERR_BEAT_WITHOUT_CREDIT));
    reg_write32(REG_ERROR, 32'hF);
    reg_expect(REG_ERROR, 32'd0);
    act_group_limit = -1;
    psum_stop = -1;
    finish_layer();
  endtask

  task automatic test_uncredited();
    psum_gap_pct = 10;
    act_gap_pct = 0;
    tbl_gap_pct = 0;
    sexp_mode = 1;
    for (int layer = 0; layer < 3; layer++) uncredited_layer(layer);
    unchecked_group = -1;
    closing_checks();

    // a beat while no layer runs, last because its result is undefined
    south_ignore = 1'b1;
    @(negedge clk);
    stray_beat = 1'b1;
    wait_clk(20);
    clear_error(32'h1 << ERR_BEAT_WITHOUT_CREDIT);
  endtask

  // A STAT_DATA read with rst_n pulled low a given time after reg_req rises. The read returns
  // the entry named before the reset or, once the reset has cleared STAT_INDEX, entry 0.
  task automatic probe_stat_reset(real delay_ns, logic [12:0] index, logic [31:0] entry_value, logic [31:0] reset_value);
    logic [31:0] data;
    realtime request_time;
    realtime ack_time;
    reg_write32(REG_STAT_INDEX, 32'(index));
    @(posedge reg_clk);
    reg_at_edge = 1'b1;
    request_time = $realtime;
    fork
      begin
        reg_xfer(1'b0, REG_STAT_DATA, 32'd0, data);
        ack_time = $realtime;
      end
      begin
        #(delay_ns);
        core_reset(8);
      end
    join
    repeat (10) @(posedge reg_clk);
    if (reg_acks != reg_requests)
      fail($sformatf("rst_n %0.2f ns after a STAT_DATA request: %0d requests, %0d acknowledges",
                     core_fall_time - request_time, reg_requests, reg_acks));
    if (data !== entry_value && data !== reset_value)
      fail($sformatf("STAT_DATA read with rst_n falling %0.2f ns after reg_req returned %h with reg_ack %0.2f ns after the fall, expected %h from before the reset or %h after it",
                     core_fall_time - request_time, data, ack_time - core_fall_time, entry_value, reset_value));
    else if (ack_time < core_fall_time && data !== entry_value)
      fail($sformatf("STAT_DATA read acknowledged before rst_n fell returned %h, expected %h", data, entry_value));
    else if (ack_time > core_fall_time + 35.0 && data !== reset_value)
      fail($sformatf("STAT_DATA read held across rst_n returned %h, expected %h", data, reset_value));
    reg_expect(REG_STATUS, 32'h1, 32'h27);
  endtask

  // Reads of two entries, each met by a core reset at times that cover the core's answer and
  // the register side's sampling of it. Reading entries in turn keeps a value from the read
  // before from passing.
  task automatic test_reset_reads();
    logic [127:0] first_word;
    logic [127:0] second_word;
    logic [127:0] third_word;
    for (int q = 0; q < 8; q++) begin
      first_word[16 * q +: 16] = 16'h3F80 | 16'(q);
      second_word[16 * q +: 16] = 16'h4100 | 16'(q);
      third_word[16 * q +: 16] = 16'h4200 | 16'(q);
    end
    first_word[15:0] = 16'hBD40;
    second_word[16 * 5 +: 16] = 16'hB93C;
    third_word[16 * 6 +: 16] = 16'h4A17;
    tbl_mem[0] = {16'h2000, first_word};
    tbl_mem[1] = {16'h2005, second_word};
    tbl_mem[2] = {16'h2205, third_word};
    tbl_count = 3;
    load_tables();
    reg_expect(REG_STAT_INDEX, 32'd0, '1, 1'b1);
    reg_expect(REG_STAT_DATA, 32'h0000_BD40);
    for (int step = 0; step <= 24; step++) begin
      probe_stat_reset(16.0 + 0.5 * step, step % 2 ? 13'h102E : 13'h002D, step % 2 ? 32'h0000_4A17 : 32'h0000_B93C,
                       32'h0000_BD40);
    end
    closing_checks();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "small";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    power_up();
    case (test_name)
      "small": test_small();
      "workload": test_sustained("workload");
      "sustain256": test_sustained("sustain256");
      "sustain32": test_sustained("sustain32");
      "registers": test_registers();
      "layers": test_layers();
      "outliers": test_cases("outliers", 5);
      "boundary": test_cases("boundary", 8);
      "resets": test_resets();
      "credits": test_credits();
      "streams": test_streams();
      "tables": test_tables();
      "duplicates": test_duplicates();
      "uncredited": test_uncredited();
      "reset_reads": test_reset_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
