`timescale 1ns / 1ps

module slice_tb;
  import epi_pkg::*;

  localparam int MAX_BEATS = 1024;
  localparam int MAX_GROUPS = 64;
  localparam int MAX_TABLES = 1024;
  localparam int TIMEOUT = 200000;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [1:0] slice_index = '0;
  logic north_psum_valid = 1'b0;
  logic [PSUM_W*LANES-1:0] north_psum_data = '0;
  logic lyr_start = 1'b0;
  logic [8:0] cfg_blocks = '0;
  logic [3:0] cfg_ocount = '0;
  logic [OUTLIERS-1:0] cfg_olist_valid = '0;
  logic [12*OUTLIERS-1:0] cfg_olist_index = '0;
  logic tbl_valid = 1'b0;
  logic tbl_weight = 1'b0;
  logic [1:0] tbl_lane = '0;
  logic [7:0] tbl_index = '0;
  logic [127:0] tbl_data = '0;
  logic oact_valid = 1'b0;
  logic [2:0] oact_beat = '0;
  logic [127:0] oact_data = '0;
  logic rcp_valid = 1'b0;
  logic [BF16_W*TOKENS_PER_GROUP-1:0] rcp_data = '0;
  logic wb_valid = 1'b0;
  logic [7:0] wb_index = '0;
  logic [EXP_W*LANES-1:0] wb_exp = '0;
  logic tmax_valid;
  logic [MAG_W*TOKENS_PER_GROUP-1:0] tmax_data;
  logic cmax_valid;
  logic [7:0] cmax_index;
  logic [MAG_W*LANES-1:0] cmax_data;
  logic res_valid;
  logic [1:0] res_token;
  logic res_last;
  logic [8*LANES-1:0] res_data;
  logic [LANES-1:0] olo_valid;
  logic [3*LANES-1:0] olo_pos;
  logic [BF16_W*LANES-1:0] olo_data;
  logic err_overrun;

  epi_slice u_dut (.*);

  always #0.5 clk = ~clk;

  // VECTORS
  logic [31:0] params [32];
  logic [11:0] olist [16];
  logic [139:0] tables [MAX_TABLES];
  logic [127:0] oact [5*MAX_GROUPS];
  logic [127:0] psum [MAX_BEATS];
  logic [63:0] smoothed [MAX_BEATS];
  logic [59:0] other [MAX_GROUPS];
  logic [39:0] writeback [256];
  logic [15:0] rtable [128];
  logic [31:0] expect_result [MAX_BEATS];
  logic [3:0] expect_tag [MAX_BEATS];
  logic [79:0] expect_outlier [MAX_BEATS];
  logic [67:0] expect_cmax [4*MAX_GROUPS*64];
  logic [59:0] expect_tmax [MAX_GROUPS];
  logic [63:0] expect_rcp [MAX_GROUPS];

  string folder;
  int gaps;
  int rcp_delay;
  int errors = 0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 1;
    end
    if (!$value$plusargs("rcp_delay=%d", rcp_delay)) begin
      rcp_delay = 7;
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/olist.hex"}, olist);
    $readmemh({folder, "/tables.hex"}, tables);
    $readmemh({folder, "/oact.hex"}, oact);
    $readmemh({folder, "/psum.hex"}, psum);
    $readmemh({folder, "/smoothed.hex"}, smoothed);
    $readmemh({folder, "/other.hex"}, other);
    $readmemh({folder, "/writeback.hex"}, writeback);
    $readmemh({folder, "/rtable.hex"}, rtable);
    $readmemh({folder, "/expect_result.hex"}, expect_result);
    $readmemh({folder, "/expect_tag.hex"}, expect_tag);
    $readmemh({folder, "/expect_outlier.hex"}, expect_outlier);
    $readmemh({folder, "/expect_cmax.hex"}, expect_cmax);
    $readmemh({folder, "/expect_tmax.hex"}, expect_tmax);
    $readmemh({folder, "/expect_rcp.hex"}, expect_rcp);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change a little after the edge, as from the top's registers, so
  // that no simulator orders them against the gated clocks.
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  function automatic int pick_gap();
    int draw;
    if (gaps == 0) begin
      return 0;
    end
    draw = $urandom_range(99);
    if (draw < 60) begin
      return 0;
    end else if (draw < 85) begin
      return $urandom_range(2, 1);
    end else if (draw < 95) begin
      return $urandom_range(6, 3);
    end
    return $urandom_range(20, 9);
  endfunction

  // GAP PATTERNS
  // A word's gaps are planned together, as idle cycles before each of its
  // eight beats. The directed pattern sends beat 0 in cycle 0, beat 1 in
  // cycle 10 and beats 2 to 7 in cycles 40 to 45. Patterns with gaps of six
  // to nine cycles put beats into the cycle of a timed partial write and the
  // cycles around it.
  localparam int WORD_BEATS = 8;

  int words_planned = 0;
  int directed_word [3] = '{0, -1, -1};     // filled in at the start of layer 1
  int pattern_count [7];

  function automatic void plan_word(output int plan [WORD_BEATS]);
    int split;
    for (int slot = 0; slot < WORD_BEATS; slot++) begin
      plan[slot] = 0;
    end
    if (gaps == 0) begin
      return;
    end
    if (words_planned inside {directed_word}) begin
      plan[1] = 9;
      plan[2] = 29;
      pattern_count[0]++;
      return;
    end

    plan[0] = pick_gap();
    case (words_planned % 6)
      0: begin
        for (int slot = 1; slot < WORD_BEATS; slot++) begin
          plan[slot] = pick_gap();
        end
      end
      1: begin
        split = $urandom_range(WORD_BEATS - 1, 2);
        plan[1] = $urandom_range(14, 1);
        plan[split] += $urandom_range(40, 9);
      end
      2: begin
        split = $urandom_range(WORD_BEATS - 1, 1);
        plan[split] = $urandom_range(40, 8);
      end
      3: begin
        for (int slot = 1; slot < WORD_BEATS; slot++) begin
          plan[slot] = $urandom_range(20, 2);
        end
      end
      4: begin
        for (int slot = 1; slot < WORD_BEATS; slot++) begin
          plan[slot] = $urandom_range(9, 6);
        end
      end
      default: begin
      end
    endcase
    pattern_count[1 + words_planned % 6]++;
  endfunction

  // SHARED STATE
  int beats_sent = 0;                        // beats taken by the slice
  int groups_sent = 0;                       // groups whose last beat is taken
  int acts_sent = 0;                         // groups whose activations are in
  int acts_cycle [MAX_GROUPS];
  int results_seen = 0;
  int cmax_seen = 0;
  int tmax_seen = 0;
  int layer_beats_end = 0;
  int layer_group_base = 0;

  // per beat, for the latency probe
  int beat_cycle [MAX_BEATS];
  int beat_buffer [MAX_BEATS];
  int beat_word [MAX_BEATS];
  int beat_position [MAX_BEATS];
  int beat_latency [MAX_BEATS];
  bit beat_written [MAX_BEATS];

  // WEST: ACTIVATIONS
  task automatic send_acts(input int group);
    for (int beat = 0; beat < 5; beat++) begin
      next_cycle();
      oact_valid <= 1'b1;
      oact_beat <= 3'(beat);
      oact_data <= oact[5*group + beat];
    end
    next_cycle();
    oact_valid <= 1'b0;
    acts_cycle[group] = cycle - 1;
    acts_sent = group + 1;
  endtask

  task automatic west(input int first_group, input int groups);
    for (int group = first_group; group < layer_group_base + groups; group++) begin
      while (group - groups_sent >= 2) begin
        next_cycle();
      end
      send_acts(group);
    end
  endtask

  // NORTH: PARTIAL SUMS
  int group_first_beat [MAX_GROUPS];
  int group_words [MAX_GROUPS];
  int beat_group [MAX_BEATS];

  task automatic north(input int groups, input int blocks, input bit early);
    int gap;
    int plan [WORD_BEATS];
    for (int group = layer_group_base; group < layer_group_base + groups; group++) begin
      while (acts_sent <= group || (!early && cycle <= acts_cycle[group])) begin
        next_cycle();
        north_psum_valid <= 1'b0;
      end
      group_first_beat[group] = beats_sent;
      group_words[group] = blocks / 2;
      for (int block = 0; block < blocks; block++) begin
        for (int token = 0; token < TOKENS_PER_GROUP; token++) begin
          if (block % 2 == 0 && token == 0) begin
            plan_word(plan);
            words_planned++;
          end
          gap = early ? 0 : plan[4 * (block % 2) + token];
          early = 1'b0;
          repeat (gap) begin
            next_cycle();
            north_psum_valid <= 1'b0;
          end
          next_cycle();
          north_psum_valid <= 1'b1;
          north_psum_data <= psum[beats_sent];
          beat_cycle[beats_sent] = cycle;
          beat_buffer[beats_sent] = group % 2;
          beat_word[beats_sent] = block / 2;
          beat_position[beats_sent] = 4 * (block % 2) + token;
          beat_group[beats_sent] = group;
          beat_written[beats_sent] = 1'b0;
          beats_sent++;
        end
      end
      groups_sent = group + 1;
    end
    next_cycle();
    north_psum_valid <= 1'b0;
  endtask

  // TOP: RECIPROCALS
  function automatic logic [15:0] reciprocal_of(input logic [14:0] maximum);
    logic [15:0] entry;
    int biased;
    if (maximum[14:7] == 8'd0) begin
      return 16'd0;
    end
    entry = rtable[maximum[6:0]];
    biased = int'(entry[14:7]) - (int'(maximum[14:7]) - 127);
    if (biased >= 255) begin
      return 16'h7F7F;
    end
    return {1'b0, 8'(biased), entry[6:0]};
  endfunction

  logic [63:0] rcp_queue [$];
  int rcp_due [$];

  always @(posedge clk) begin
    logic [63:0] reciprocals;
    logic [14:0] maximum;
    logic [14:0] outside;
    if (tmax_valid) begin
      if (tmax_data !== expect_tmax[tmax_seen]) begin
        $error("tmax of group %0d: %h, expected %h", tmax_seen, tmax_data, expect_tmax[tmax_seen]);
        errors++;
      end
      for (int token = 0; token < TOKENS_PER_GROUP; token++) begin
        maximum = tmax_data[MAG_W*token +: MAG_W];
        outside = other[tmax_seen][MAG_W*token +: MAG_W];
        if (outside > maximum) begin
          maximum = outside;
        end
        reciprocals[BF16_W*token +: BF16_W] = reciprocal_of(maximum);
      end
      if (reciprocals !== expect_rcp[tmax_seen]) begin
        $error("reciprocals of group %0d: %h, expected %h", tmax_seen, reciprocals, expect_rcp[tmax_seen]);
        errors++;
      end
      rcp_queue.push_back(reciprocals);
      rcp_due.push_back(cycle + rcp_delay - 2);
      tmax_seen++;
    end
  end

  // rcp_delay counts the edges from the tmax register to the slice's
  // reciprocal register, seven for the fixed loop.
  always @(posedge clk) begin
    if (rcp_due.size() > 0 && rcp_due[0] == cycle) begin
      rcp_valid <= 1'b1;
      rcp_data <= rcp_queue.pop_front();
      void'(rcp_due.pop_front());
    end else begin
      rcp_valid <= 1'b0;
    end
  end

  // RESULT, OUTLIER AND COLUMN MAXIMUM CHECKS
  always @(posedge clk) begin
    if (res_valid) begin
      if (res_data !== expect_result[results_seen] || {res_last, res_token} !== expect_tag[results_seen][2:0]) begin
        $error("result %0d: token %0d last %0d data %h, expected tag %h data %h", results_seen, res_token, res_last,
               res_data, expect_tag[results_seen], expect_result[results_seen]);
        errors++;
      end
      if (olo_valid !== expect_outlier[results_seen][79:76]) begin
        $error("result %0d: outlier valid %b, expected %b", results_seen, olo_valid, expect_outlier[results_seen][79:76]);
        errors++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (olo_valid[lane] && ({olo_pos[3*lane +: 3], olo_data[16*lane +: 16]} !==
            {expect_outlier[results_seen][64 + 3*lane +: 3], expect_outlier[results_seen][16*lane +: 16]})) begin
          $error("result %0d lane %0d: outlier %0d %h, expected %0d %h", results_seen, lane, olo_pos[3*lane +: 3],
                 olo_data[16*lane +: 16], expect_outlier[results_seen][64 + 3*lane +: 3],
                 expect_outlier[results_seen][16*lane +: 16]);
          errors++;
        end
      end
      results_seen++;
    end else if (cycle > 12 && olo_valid !== '0) begin
      $error("outlier valid without a result");
      errors++;
    end

    if (cmax_valid) begin
      if ({cmax_index, cmax_data} !== expect_cmax[cmax_seen]) begin
        $error("column maxima %0d: block %0d %h, expected %h", cmax_seen, cmax_index, cmax_data, expect_cmax[cmax_seen]);
        errors++;
      end
      cmax_seen++;
    end
  end

  // CONTROL OUTPUTS KNOWN AFTER RESET
  always @(posedge clk) begin
    if (cycle > 12 && $isunknown({tmax_valid, cmax_valid, res_valid, res_token, res_last, olo_valid, err_overrun, scan_out})) begin
      $error("control output unknown in cycle %0d", cycle);
      errors++;
    end
  end

  // STAGING PROBE
  // Every staging write is compared in full. A word holds the values of its
  // current fill that have left stage 6 and zero in the other positions. A
  // value leaves stage 6 in time for the write sampled seven cycles after
  // its beat was driven, and counts as written by the first write that
  // holds it. Its latency, from the port register to that write, must not
  // exceed 15 cycles.
  localparam int MAX_LATENCY = 15;
  localparam int STAGE6_CYCLES = 7;

  logic [LANES-1:0] probe_write;
  logic [LANES-1:0] probe_read;
  logic [LANES-1:0] probe_read_load;
  logic [7:0] probe_addr [LANES];
  logic [127:0] probe_wdata [LANES];
  logic [127:0] probe_rdata [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign probe_write[lane] = u_dut.g_lane[lane].u_stage.stage_write;
    assign probe_read[lane] = u_dut.g_lane[lane].u_stage.stage_read;
    assign probe_read_load[lane] = u_dut.g_lane[lane].u_stage.read_load;
    assign probe_addr[lane] = u_dut.g_lane[lane].u_stage.stage_addr;
    assign probe_wdata[lane] = u_dut.g_lane[lane].u_stage.wdata;
    assign probe_rdata[lane] = u_dut.g_lane[lane].u_stage.rdata;
  end

  logic overrun_expected = 1'b0;
  int issued_group = 0;                       // next word the drain will read
  int issued_word = 0;
  int staging_writes = 0;
  int partial_writes = 0;
  int drain_reads = 0;
  int read_group = 0;
  int read_word = 0;
  int write_cycles [$];
  int busiest_window = 0;
  bit beat_overdue [MAX_BEATS];

  function automatic int fill_of(input logic [7:0] addr, input int now);
    int fill = -1;
    for (int beat = 0; beat < beats_sent; beat++) begin
      if (addr == 8'({beat_buffer[beat][0], 7'(beat_word[beat])}) && now >= beat_cycle[beat] + STAGE6_CYCLES
          && beat_group[beat] > fill) begin
        fill = beat_group[beat];
      end
    end
    return fill;
  endfunction

  function automatic logic [127:0] expected_word(input int group, input int word, input int lane, input int now);
    logic [127:0] data = '0;
    int beat;
    for (int slot = 0; slot < WORD_BEATS; slot++) begin
      beat = group_first_beat[group] + WORD_BEATS * word + slot;
      if (beat < beats_sent && now >= beat_cycle[beat] + STAGE6_CYCLES) begin
        data[16*slot +: 16] = smoothed[beat][16*lane +: 16];
      end
    end
    return data;
  endfunction

  // writes
  always @(posedge clk) begin
    int fill;
    int missing;
    int entry;
    logic [127:0] expected;
    overrun_expected <= 1'b0;
    if (probe_write[0]) begin
      staging_writes++;
      fill = fill_of(probe_addr[0], cycle);
      if (probe_write !== '1) begin
        $error("staging write in cycle %0d: lanes out of step, %b", cycle, probe_write);
        errors++;
      end
      if (fill < 0) begin
        $error("staging write in cycle %0d to word %02h, which no beat has reached", cycle, probe_addr[0]);
        errors++;
      end else begin
        missing = 0;
        for (int slot = 0; slot < WORD_BEATS; slot++) begin
          entry = group_first_beat[fill] + WORD_BEATS * int'(probe_addr[0][6:0]) + slot;
          if (entry >= beats_sent || cycle < beat_cycle[entry] + STAGE6_CYCLES) begin
            missing++;
          end
        end
        if (missing > 0) begin
          partial_writes++;
        end
        overrun_expected <= (fill - 2 > issued_group)
                            || (fill - 2 == issued_group && int'(probe_addr[0][6:0]) >= issued_word);
        for (int lane = 0; lane < LANES; lane++) begin
          expected = expected_word(fill, int'(probe_addr[0][6:0]), lane, cycle);
          if (probe_addr[lane] !== probe_addr[0] || probe_wdata[lane] !== expected) begin
            $error("staging write in cycle %0d lane %0d word %02h of group %0d: %h, expected %h", cycle, lane,
                   probe_addr[lane], fill, probe_wdata[lane], expected);
            errors++;
          end
        end
      end

      for (int beat = 0; beat < beats_sent; beat++) begin
        if (!beat_written[beat] && probe_addr[0] == 8'({beat_buffer[beat][0], 7'(beat_word[beat])})
            && cycle >= beat_cycle[beat] + STAGE6_CYCLES) begin
          beat_written[beat] = 1'b1;
          beat_latency[beat] = cycle - beat_cycle[beat];
        end
      end

      write_cycles.push_back(cycle);
      while (write_cycles[0] <= cycle - WORD_BEATS) begin
        void'(write_cycles.pop_front());
      end
      if (write_cycles.size() > busiest_window) begin
        busiest_window = write_cycles.size();
      end
    end

    for (int beat = 0; beat < beats_sent; beat++) begin
      if (!beat_written[beat] && !beat_overdue[beat] && cycle > beat_cycle[beat] + MAX_LATENCY) begin
        $error("beat %0d (group %0d word %0d position %0d, sent in cycle %0d) not in staging after %0d cycles",
               beat, beat_group[beat], beat_word[beat], beat_position[beat], beat_cycle[beat], MAX_LATENCY);
        errors++;
        beat_overdue[beat] = 1'b1;
      end
    end
  end

  // overrun, against the drain's read issue
  always @(posedge clk) begin
    if (rst_n && err_overrun !== overrun_expected) begin
      $error("err_overrun %b in cycle %0d, expected %b", err_overrun, cycle, overrun_expected);
      errors++;
    end
    if (probe_read[0]) begin
      issued_word++;
      if (issued_word == group_words[issued_group]) begin
        issued_word = 0;
        issued_group++;
      end
    end
  end

  // drain reads, in write order
  always @(posedge clk) begin
    logic [127:0] expected;
    if (probe_read_load[0]) begin
      drain_reads++;
      for (int lane = 0; lane < LANES; lane++) begin
        expected = expected_word(read_group, read_word, lane, cycle);
        if (probe_rdata[lane] !== expected) begin
          $error("drain read in cycle %0d lane %0d word %0d of group %0d: %h, expected %h", cycle, lane, read_word,
                 read_group, probe_rdata[lane], expected);
          errors++;
        end
      end
      read_word++;
      if (read_word == group_words[read_group]) begin
        read_word = 0;
        read_group++;
      end
    end
  end

  task automatic report_latency();
    int worst = 0;
    int missing = 0;
    for (int beat = 0; beat < beats_sent; beat++) begin
      if (!beat_written[beat]) begin
        missing++;
      end else begin
        $display("LATENCY beat %0d group %0d block %0d token %0d sent %0d cycles %0d", beat, beat_group[beat],
                 2 * beat_word[beat] + beat_position[beat] / 4, beat_position[beat] % 4, beat_cycle[beat],
                 beat_latency[beat]);
        if (beat_latency[beat] > worst) begin
          worst = beat_latency[beat];
        end
      end
    end
    $display("PATTERNS directed %0d, single gaps %0d, two gaps %0d, split %0d, trickle %0d, write spacing %0d, none %0d",
             pattern_count[0], pattern_count[1], pattern_count[2], pattern_count[3], pattern_count[4],
             pattern_count[5], pattern_count[6]);
    $display("STAGING %0d writes, %0d of them partial, at most %0d in eight cycles; %0d drain reads", staging_writes,
             partial_writes, busiest_window, drain_reads);
    $display("LATENCY max %0d cycles over %0d beats, gaps %0d", worst, beats_sent, gaps);
    if (missing > 0 || worst > MAX_LATENCY) begin
      $error("port to staging write: %0d beats unwritten, worst %0d cycles", missing, worst);
      errors++;
    end
    if (gaps == 0 && worst != 14) begin
      $error("port to staging write without gaps: %0d cycles, expected 14", worst);
      errors++;
    end
    if (busiest_window > 2) begin
      $error("%0d staging writes in eight cycles", busiest_window);
      errors++;
    end
    if (drain_reads != beats_sent / WORD_BEATS) begin
      $error("%0d drain reads for %0d words", drain_reads, beats_sent / WORD_BEATS);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int table_base;
    int blocks;
    int groups;
    int table_count;
    int start_cycle;

    #0.1;
    table_base = 0;
    slice_index = 2'(params[0]);
    repeat (10) begin
      next_cycle();
    end
    rst_n <= 1'b1;
    repeat (3) begin
      next_cycle();
    end

    for (int layer = 0; layer < int'(params[1]); layer++) begin
      blocks = int'(params[8 + 8*layer]);
      groups = int'(params[8 + 8*layer + 2]);
      table_count = int'(params[8 + 8*layer + 4]);

      // tables
      for (int entry = 0; entry < table_count; entry++) begin
        next_cycle();
        tbl_valid <= 1'b1;
        {tbl_weight, tbl_lane, tbl_index, tbl_data} <= {tables[table_base + entry][139], tables[table_base + entry][137:0]};
        if (entry % 5 == 4) begin
          next_cycle();
          tbl_valid <= 1'b0;
        end
      end
      next_cycle();
      tbl_valid <= 1'b0;
      table_base += table_count;
      repeat (2) begin
        next_cycle();
      end

      // The second layer sends its first activations before the start and
      // its first beat in the second cycle after lyr_start.
      if (layer == 1) begin
        send_acts(layer_group_base);
      end

      next_cycle();
      lyr_start <= 1'b1;
      cfg_blocks <= 9'(blocks);
      cfg_ocount <= 4'(params[8 + 8*layer + 1]);
      cfg_olist_valid <= 8'(params[8 + 8*layer + 3]);
      for (int position = 0; position < OUTLIERS; position++) begin
        cfg_olist_index[12*position +: 12] <= olist[8*layer + position];
      end
      start_cycle = cycle;
      next_cycle();
      lyr_start <= 1'b0;

      layer_beats_end += groups * blocks * TOKENS_PER_GROUP;
      if (layer == 1) begin
        directed_word[1] = words_planned;
        directed_word[2] = words_planned + 1;
      end
      fork
        west(layer == 1 ? layer_group_base + 1 : layer_group_base, groups);
        north(groups, blocks, layer == 1);
      join
      if (layer == 1 && beat_cycle[layer_beats_end - groups * blocks * TOKENS_PER_GROUP] != start_cycle + 2) begin
        $error("first beat of layer %0d not in the second cycle after start", layer);
        errors++;
      end

      while (results_seen < layer_beats_end) begin
        next_cycle();
      end
      layer_group_base += groups;
      repeat (4) begin
        next_cycle();
      end

      // exponent write-back, three idle cycles between beats
      if (layer == 0) begin
        for (int beat = 0; beat < int'(params[2]); beat++) begin
          next_cycle();
          wb_valid <= 1'b1;
          {wb_index, wb_exp} <= writeback[beat];
          next_cycle();
          wb_valid <= 1'b0;
          repeat (3) begin
            next_cycle();
          end
        end
        repeat (4) begin
          next_cycle();
        end
      end
    end

    repeat (20) begin
      next_cycle();
    end
    report_latency();
    if (results_seen != int'(params[3]) || tmax_seen != int'(params[4]) || cmax_seen != layer_beats_end / TOKENS_PER_GROUP) begin
      $error("counts: %0d results, %0d token maxima, %0d column maxima", results_seen, tmax_seen, cmax_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS slice smoke: %0d results, %0d groups", results_seen, tmax_seen);
    end else begin
      $display("FAIL slice smoke: %0d errors", errors);
      $fatal(1, "slice smoke failed");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT);
    $fatal(1, "timeout after %0d cycles, %0d results", cycle, results_seen);
  end

endmodule
