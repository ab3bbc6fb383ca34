// Channel statistics of one slice with its exponents, write-back and stream part.
module epi_top_stats
  import epi_pkg::*;
#(
  parameter int SLICE_INDEX = 0,
  parameter int BLOCK_W = 9,
  parameter int STREAM_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // layer
  input  logic layer_start,
  input  logic [BLOCK_W-1:0] layer_blocks,
  input  logic layer_bank,
  output logic tracking_idle,

  // column maxima of the slice
  input  logic cmax_valid,
  input  logic [7:0] cmax_index,
  input  logic [MAG_W*LANES-1:0] cmax_data,

  // weight-maxima table words, this slice's part
  input  logic table_write,
  input  logic [7:0] table_row,
  input  logic table_half,
  input  logic [LANES-1:0] table_lanes,
  input  logic [3:0] table_offset,          // word field of lane 0, signed
  input  logic [127:0] table_data,

  // exponent work, the next state of the exponent unit's commands and the two settings
  input  logic next_writeback_start,
  input  logic next_stream_start,
  input  logic next_stream_current,         // the stream belongs to the layer being written back
  input  logic next_stream_setting,         // the setting is the stream's
  input  logic [8:0] layer_beats16,         // exponent jobs of the layer
  input  logic [8:0] layer_alpha,
  input  logic [OUTLIERS-1:0] list_valid,
  input  logic [OUTLIERS-1:0][11:0] list_index,
  input  logic stream_setting_bank,
  input  logic [8:0] stream_setting_beats,
  input  logic [8:0] stream_setting_alpha,
  input  logic [OUTLIERS-1:0] stream_setting_list_valid,
  input  logic [OUTLIERS-1:0][11:0] stream_setting_list_index,
  input  logic stream_pop,
  output logic writeback_finished,
  output logic part_valid,
  output logic [31:0] part_data,

  // write-back to the slice
  output logic wb_valid,
  output logic [7:0] wb_index,
  output logic [EXP_W*LANES-1:0] wb_exp,

  // register reads
  input  logic stat_read,
  input  logic [11:0] stat_channel,
  input  logic stat_bank,
  output logic stat_done,
  output logic [31:0] stat_data
);

  localparam int JOB_CHANNELS = LANES * JOB_BLOCKS;   // this slice's channels in a job
  localparam int WRITEBACK_GAP = 4 * JOB_BLOCKS;      // slice write-back beats are four cycles apart
  localparam int GAP_W = $clog2(WRITEBACK_GAP);
  localparam int TAG_W = 2 + 1 + 1 + 8;                // channel, write-back, stream, beat

  // Half a row to merge, from tracking or a table word
  typedef struct packed {
    logic table_word;
    logic first;
    logic [7:0] row;
    logic half;
    logic [LANES-1:0] lanes;
    logic [LANES-1:0][15:0] value;
  } update_t;

  // read-modify-write of half a row
  logic first_group;
  logic rmw_valid;                          // read into the port register
  logic read_valid;                         // read in the SRAM
  logic check_valid;                        // row from the SRAM
  logic merge_valid;                        // merge and write
  logic write_wait;                         // the merged row waits for the port
  logic write_go;
  logic row_valid;
  logic row_forward;
  logic port_free;
  update_t rmw_update;
  update_t read_update;
  update_t merge_update;
  logic [255:0] row_data;                   // row before the merge
  logic [255:0] merge_next;
  logic [3:0] track_stage;                  // a tracking update in its read, check or merge
  logic [LANES-1:0][15:0] table_fields;
  logic [LANES-1:0][3:0] table_field;

  // register reads
  logic request_valid;
  logic [11:0] request_channel;
  logic request_bank;
  logic request_busy;
  logic request_mine;
  logic request_in_range;
  logic request_hit;
  logic request_read;
  logic request_answer;
  logic [2:0] request_entry;
  logic [7:0] request_row;
  logic [8:0] request_block;
  logic [2:0] answer_entry;

  // exponent commands
  logic job_writeback_start;
  logic job_stream_start;
  logic job_stream_current;
  logic job_stream_setting;
  logic job_setting_stream;
  logic job_bank;
  logic [8:0] job_beats;
  logic [8:0] job_beats_new;
  logic [8:0] job_alpha;
  logic [OUTLIERS-1:0] job_list_valid;
  logic [OUTLIERS-1:0][11:0] job_list_index;

  // exponent jobs, one west beat each, or one column block at LANES = 3
  logic writeback_active;
  logic [8:0] writeback_next;
  logic [1:0] writeback_flight;
  logic [2:0] writeback_guard;
  logic [8:0] stream_issue;
  logic [$clog2(STREAM_DEPTH+1)-1:0] stream_outstanding;
  logic [GAP_W-1:0] read_gap;
  logic writeback_active_new;
  logic [8:0] writeback_next_new;
  logic [8:0] stream_issue_new;
  logic [$clog2(STREAM_DEPTH+1)-1:0] stream_outstanding_new;
  logic [GAP_W-1:0] read_gap_new;
  logic writeback_left_new;
  logic stream_left_new;
  logic writeback_more_new;
  logic stream_more_new;
  logic writeback_more;                     // registered with the cursors
  logic stream_more;
  logic cursors_level;
  logic job_armed;                          // a job is wanted and the read gap is over
  logic stream_rides;
  logic job_issue;
  logic job_is_writeback;
  logic job_is_stream;
  logic [7:0] job_beat;
  logic [8:0] job_first_block;
  logic [7:0] job_row;
  logic [JOB_CHANNELS-1:0] job_listed;
  logic [JOB_CHANNELS-1:0][11:0] job_channel;

  // job pipeline
  logic exp0_valid;                         // job read in the SRAM
  logic exp1_valid;
  logic exp1_writeback;
  logic exp1_stream;
  logic [7:0] exp1_beat;
  logic [8:0] exp1_alpha;
  logic [JOB_CHANNELS-1:0] exp1_listed;
  logic [JOB_CHANNELS-1:0][2:0] exp1_position;
  logic [JOB_CHANNELS-1:0][MAG_W-1:0] entry_activation;
  logic [JOB_CHANNELS-1:0][MAG_W-1:0] entry_weight;
  logic exp2_writeback;
  logic exp2_stream;
  logic [7:0] exp2_beat;
  logic [8:0] exp2_alpha;
  logic [JOB_CHANNELS-1:0] exp2_listed;
  logic feed_active;
  logic [1:0] feed_channel;
  logic [TAG_W-1:0] feed_tag;
  logic path_valid;
  logic [EXP_W-1:0] path_exponent;
  logic [TAG_W-1:0] path_tag;
  logic job_done;
  logic [JOB_CHANNELS-2:0][EXP_W-1:0] collected;
  logic [JOB_CHANNELS-1:0][EXP_W-1:0] job_exponents;
  logic writeback_send;
  logic writeback_last;

  // SRAM port and its input registers
  logic sram_read;
  logic sram_write;
  logic [7:0] sram_addr;
  logic port_read;
  logic port_write;
  logic [7:0] port_addr;
  logic [255:0] port_wdata;
  logic [255:0] sram_rdata;
  logic stat_clk;
  logic exponent_clk;

  function automatic logic [14:0] larger(input logic [14:0] first, input logic [14:0] second);
    larger = (first >= second) ? first : second;
  endfunction

  epi_clock_gate u_stat_gate (
    .clk(clk),
    .enable(cmax_valid | table_write | rmw_valid | check_valid | merge_valid | write_wait
            | request_answer | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stat_clk)
  );

  epi_clock_gate u_exponent_gate (
    .clk(clk),
    .enable(job_issue | exp1_valid | path_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(exponent_clk)
  );

  // TABLE FIELDS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      table_field[lane] = table_offset + 4'(lane);
      table_fields[lane] = table_data[16 * table_field[lane][2:0] +: 16];
    end
  end

  // READ, BESIDE THE SLICE
  // The first group of a layer replaces the stored maxima. Tracking and table words never
  // meet, since tables load only between layers; tracking takes the register first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_group <= 1'b0;
      rmw_valid <= 1'b0;
      read_valid <= 1'b0;
      check_valid <= 1'b0;
      merge_valid <= 1'b0;
      write_wait <= 1'b0;
      row_valid <= 1'b0;
      track_stage <= '0;
    end else begin
      if (layer_start) begin
        first_group <= 1'b1;
      end else if (cmax_valid && ({1'b0, cmax_index} == 9'(layer_blocks - 1'b1))) begin
        first_group <= 1'b0;
      end
      rmw_valid <= cmax_valid | table_write;
      read_valid <= rmw_valid;
      check_valid <= read_valid;
      merge_valid <= check_valid;
      write_wait <= (merge_valid | write_wait) & ~write_go;
      if (merge_valid) begin
        row_valid <= 1'b1;
      end
      track_stage <= {track_stage[2:0], cmax_valid};
    end
  end

  always_ff @(posedge stat_clk) begin
    if (cmax_valid) begin
      rmw_update.table_word <= 1'b0;
      rmw_update.first <= first_group;
      rmw_update.row <= {layer_bank, cmax_index[7:1]};
      rmw_update.half <= cmax_index[0];
      rmw_update.lanes <= '1;
      for (int lane = 0; lane < LANES; lane++) begin
        rmw_update.value[lane] <= {1'b0, cmax_data[MAG_W * lane +: MAG_W]};
      end
    end else if (table_write) begin
      rmw_update.table_word <= 1'b1;
      rmw_update.first <= 1'b0;
      rmw_update.row <= table_row;
      rmw_update.half <= table_half;
      rmw_update.lanes <= table_lanes;
      rmw_update.value <= table_fields;
    end
  end

  // ROW REGISTER
  // The SRAM output arrives late in the cycle, so the row goes straight into a register and
  // is merged in the next cycle, when the merged row is loaded into the write register. An
  // update read takes the port first, so the write may wait one cycle; updates of one SRAM
  // are two or more cycles apart, so it never waits longer. The row register, the last
  // update and the write register stay until the next row arrives, and a read of the row
  // just merged takes the write register instead of the SRAM's older copy.
  always_ff @(posedge stat_clk) begin
    if (rmw_valid) begin
      read_update <= rmw_update;
    end
  end

  assign row_forward = row_valid & (read_update.row == merge_update.row);

  always_ff @(posedge stat_clk) begin
    if (check_valid) begin
      merge_update <= read_update;
      row_data <= row_forward ? port_wdata : sram_rdata;
    end
  end

  // MERGE
  // A table word keeps the other half of the row and clears the activation maxima of its
  // channels.
  always_comb begin
    merge_next = row_data;
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (merge_update.half == 1'(half) && merge_update.lanes[lane]) begin
          if (merge_update.table_word) begin
            merge_next[32 * (4 * half + lane) +: 32] = {16'b0, merge_update.value[lane]};
          end else if (merge_update.first) begin
            merge_next[32 * (4 * half + lane) + 16 +: 16] = {1'b0, merge_update.value[lane][14:0]};
          end else begin
            merge_next[32 * (4 * half + lane) + 16 +: 16] =
              {1'b0, larger(row_data[32 * (4 * half + lane) + 16 +: 15], merge_update.value[lane][14:0])};
          end
        end
      end
    end
  end

  assign tracking_idle = ~(cmax_valid | (|track_stage) | (write_wait & ~merge_update.table_word));

  // REGISTER READS
  // The request is registered beside the SRAM, and a channel beyond the column memories
  // reads zero without a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= stat_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_read) begin
      request_channel <= stat_channel;
      request_bank <= stat_bank;
    end
  end

  assign request_block = 9'(32'(request_channel) / TOTAL_LANES);
  assign request_mine = (32'(request_channel) % TOTAL_LANES) / LANES == SLICE_INDEX;
  assign request_in_range = request_block < 9'd256;
  assign request_row = {request_bank, request_block[7:1]};
  assign request_entry = {request_block[0], 2'(32'(request_channel) % LANES)};

  // PORT
  // The update read first, then the merged row, the exponent job and the register read. The
  // choice is registered beside the SRAM, so every macro pin is driven straight from a flop
  // and the read data arrives two cycles after the choice.
  assign write_go = (merge_valid | write_wait) & ~rmw_valid;
  assign port_free = ~rmw_valid & ~merge_valid & ~write_wait;
  assign sram_write = write_go;
  assign request_hit = request_valid & request_mine & ~request_busy & port_free & ~job_issue;
  assign sram_read = rmw_valid | job_issue | (request_hit & request_in_range);

  always_comb begin
    if (rmw_valid) begin
      sram_addr = rmw_update.row;
    end else if (merge_valid || write_wait) begin
      sram_addr = merge_update.row;
    end else if (job_issue) begin
      sram_addr = job_row;
    end else begin
      sram_addr = request_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_read <= sram_read;
      port_write <= sram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read || sram_write) begin
      port_addr <= sram_addr;
    end
  end

  always_ff @(posedge stat_clk) begin
    if (write_go) begin
      port_wdata <= merge_next;
    end
  end

  epi_sram_256x256 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .read(port_read),
    .write(port_write),
    .addr(port_addr),
    .wdata(port_wdata),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_busy <= 1'b0;
      request_read <= 1'b0;
      request_answer <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      if (request_hit) begin
        request_busy <= 1'b1;
      end else if (!request_valid) begin
        request_busy <= 1'b0;
      end
      request_read <= request_hit;
      request_answer <= request_read;
      stat_done <= request_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (request_hit) begin
      answer_entry <= request_entry;
    end
  end

  always_ff @(posedge stat_clk) begin
    if (request_answer) begin
      stat_data <= sram_rdata[32 * answer_entry +: 32];
    end
  end

  // EXPONENT COMMANDS
  // Registered here with the exponent unit's next-state logic, so they equal its state in
  // every cycle. The setting is taken from the finished layer at a write-back start, and
  // from the exponent unit's stream setting when the write-back ends or a stream starts
  // after it. A start masks the jobs for a cycle, so the setting may follow a cycle later.
  assign job_setting_stream = (next_stream_setting & ~job_stream_setting) | (job_stream_start & job_stream_setting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_writeback_start <= 1'b0;
      job_stream_start <= 1'b0;
      job_stream_current <= 1'b0;
      job_stream_setting <= 1'b1;
      job_bank <= 1'b0;
      job_beats <= '0;
      job_alpha <= '0;
      job_list_valid <= '0;
      job_list_index <= '0;
    end else begin
      job_writeback_start <= next_writeback_start;
      job_stream_start <= next_stream_start;
      job_stream_current <= next_stream_current;
      job_stream_setting <= next_stream_setting;
      job_beats <= job_beats_new;
      if (next_writeback_start) begin
        job_bank <= layer_bank;
        job_alpha <= layer_alpha;
        job_list_valid <= list_valid;
        job_list_index <= list_index;
      end else if (job_setting_stream) begin
        job_bank <= stream_setting_bank;
        job_alpha <= stream_setting_alpha;
        job_list_valid <= stream_setting_list_valid;
        job_list_index <= stream_setting_list_index;
      end
    end
  end

  // EXPONENT JOBS
  // The write-back goes first. A write-back job also serves the stream when the stream is at
  // the same job and its lane in the exponent unit has room; otherwise the stream reads the
  // bank again once the write-back is done.
  //
  // The cursor compares, the job's beat and the job choice are registered with the cursors
  // from their next values, so that job_issue and the clock-gate enable are a single gate
  // behind registers. No job is chosen in the cycle in which a start resets the cursors.
  assign job_issue = job_armed & port_free;
  assign stream_rides = job_stream_current & stream_more & cursors_level;
  assign job_is_writeback = writeback_more;
  assign job_is_stream = ~writeback_more | stream_rides;
  assign job_first_block = 9'(JOB_BLOCKS * 32'(job_beat));
  assign job_row = {job_bank, job_first_block[7:1]};

  always_comb begin
    for (int channel = 0; channel < JOB_CHANNELS; channel++) begin
      job_channel[channel] = 12'(TOTAL_LANES * 32'(job_first_block + 9'(channel / LANES))
                                 + LANES * SLICE_INDEX + channel % LANES);
      job_listed[channel] = 1'b0;
      for (int position = 0; position < OUTLIERS; position++) begin
        if (job_list_valid[position] && job_list_index[position] == job_channel[channel]) begin
          job_listed[channel] = 1'b1;
        end
      end
    end
  end

  // CURSORS AND JOB CHOICE
  always_comb begin
    if (next_writeback_start) begin
      job_beats_new = layer_beats16;
    end else if (job_setting_stream) begin
      job_beats_new = stream_setting_beats;
    end else begin
      job_beats_new = job_beats;
    end

    writeback_active_new = writeback_active;
    writeback_next_new = writeback_next;
    if (job_writeback_start) begin
      writeback_active_new = 1'b1;
      writeback_next_new = '0;
    end else if (writeback_finished) begin
      writeback_active_new = 1'b0;
    end else if (job_issue && job_is_writeback) begin
      writeback_next_new = writeback_next + 9'd1;
    end

    stream_issue_new = stream_issue;
    if (job_stream_start) begin
      stream_issue_new = '0;
    end else if (job_issue && job_is_stream) begin
      stream_issue_new = stream_issue + 9'd1;
    end

    stream_outstanding_new = stream_outstanding + $bits(stream_outstanding)'(job_issue & job_is_stream)
                           - $bits(stream_outstanding)'(stream_pop);

    read_gap_new = read_gap;
    if (job_issue) begin
      read_gap_new = job_is_writeback ? GAP_W'(WRITEBACK_GAP - 1) : GAP_W'(3);
    end else if (read_gap != '0) begin
      read_gap_new = read_gap - 1'b1;
    end
  end

  // The late setting select comes after the compares
  always_comb begin
    if (next_writeback_start) begin
      writeback_left_new = writeback_next_new != layer_beats16;
      stream_left_new = stream_issue_new != layer_beats16;
    end else if (job_setting_stream) begin
      writeback_left_new = writeback_next_new != stream_setting_beats;
      stream_left_new = stream_issue_new != stream_setting_beats;
    end else begin
      writeback_left_new = writeback_next_new != job_beats;
      stream_left_new = stream_issue_new != job_beats;
    end
  end

  assign writeback_more_new = writeback_active_new & writeback_left_new;
  assign stream_more_new = stream_left_new
                         & (stream_outstanding_new != $bits(stream_outstanding)'(STREAM_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_next <= '0;
      stream_issue <= '0;
      stream_outstanding <= '0;
      read_gap <= '0;
      writeback_more <= 1'b0;
      stream_more <= 1'b0;
      cursors_level <= 1'b1;
      job_armed <= 1'b0;
      job_beat <= '0;
    end else begin
      writeback_active <= writeback_active_new;
      writeback_next <= writeback_next_new;
      stream_issue <= stream_issue_new;
      stream_outstanding <= stream_outstanding_new;
      read_gap <= read_gap_new;
      writeback_more <= writeback_more_new;
      stream_more <= stream_more_new;
      cursors_level <= stream_issue_new == writeback_next_new;
      job_armed <= (writeback_more_new | (next_stream_setting & stream_more_new))
                 & ~next_writeback_start & ~next_stream_start & (read_gap_new == '0);
      job_beat <= writeback_more_new ? writeback_next_new[7:0] : stream_issue_new[7:0];
    end
  end

  // JOB READ AND ENTRIES
  // The job's fields stay in the exp1 registers until its row leaves the SRAM, because jobs
  // are read four or more cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp0_valid <= 1'b0;
      exp1_valid <= 1'b0;
      feed_active <= 1'b0;
      feed_channel <= '0;
    end else begin
      exp0_valid <= job_issue;
      exp1_valid <= exp0_valid;
      if (exp1_valid) begin
        feed_active <= 1'b1;
        feed_channel <= '0;
      end else if (feed_channel == 2'(JOB_CHANNELS - 1)) begin
        feed_active <= 1'b0;
      end
      if (feed_active && !exp1_valid) begin
        feed_channel <= feed_channel + 2'd1;
      end
    end
  end

  always_ff @(posedge exponent_clk) begin
    if (job_issue) begin
      exp1_writeback <= job_is_writeback;
      exp1_stream <= job_is_stream;
      exp1_beat <= job_beat;
      exp1_alpha <= job_alpha;
      exp1_listed <= job_listed;
    end
  end

  always_comb begin
    for (int channel = 0; channel < JOB_CHANNELS; channel++) begin
      exp1_position[channel] = {1'(JOB_BLOCKS * 32'(exp1_beat) + channel / LANES), 2'(channel % LANES)};
    end
  end

  always_ff @(posedge exponent_clk) begin
    if (exp1_valid) begin
      for (int channel = 0; channel < JOB_CHANNELS; channel++) begin
        entry_activation[channel] <= sram_rdata[32 * exp1_position[channel] + 16 +: MAG_W];
        entry_weight[channel] <= sram_rdata[32 * exp1_position[channel] +: MAG_W];
      end
      exp2_writeback <= exp1_writeback;
      exp2_stream <= exp1_stream;
      exp2_beat <= exp1_beat;
      exp2_alpha <= exp1_alpha;
      exp2_listed <= exp1_listed;
    end
  end

  // EXPONENT ARITHMETIC, ONE CHANNEL A CYCLE
  assign feed_tag = {feed_channel, exp2_writeback, exp2_stream, exp2_beat};

  epi_top_exponent_path #(
    .TAG_W(TAG_W)
  ) u_path (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(feed_active),
    .in_activation(entry_activation[feed_channel]),
    .in_weight(entry_weight[feed_channel]),
    .in_alpha(exp2_alpha),
    .in_listed(exp2_listed[feed_channel]),
    .in_tag(feed_tag),
    .out_valid(path_valid),
    .out_exponent(path_exponent),
    .out_tag(path_tag)
  );

  assign job_done = path_valid & (path_tag[TAG_W-1 -: 2] == 2'(JOB_CHANNELS - 1));

  always_ff @(posedge exponent_clk) begin
    if (path_valid && !job_done) begin
      collected[path_tag[TAG_W-1 -: 2]] <= path_exponent;
    end
  end

  always_comb begin
    for (int channel = 0; channel < JOB_CHANNELS - 1; channel++) begin
      job_exponents[channel] = collected[channel];
    end
    job_exponents[JOB_CHANNELS-1] = path_exponent;
  end

  // STREAM PART
  // Exponent j of the job in bits [8j+7:8j], zero above the job's channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= job_done & path_tag[8];
    end
  end

  always_ff @(posedge exponent_clk) begin
    if (job_done && path_tag[8]) begin
      part_data <= 32'(job_exponents);
    end
  end

  // WRITE-BACK TO THE SLICE
  // The slice takes a beat with no ready and needs three idle cycles after it. Write-back
  // jobs are read WRITEBACK_GAP cycles apart, so their beats keep that spacing; with two
  // blocks in a job the second block waits four cycles in a holding register.
  assign writeback_send = job_done & path_tag[9];

  if (JOB_BLOCKS == 1) begin : g_writeback_direct
    assign writeback_last = writeback_send;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_valid <= 1'b0;
      end else begin
        wb_valid <= writeback_send;
      end
    end

    always_ff @(posedge exponent_clk) begin
      if (writeback_send) begin
        wb_index <= path_tag[7:0];
        for (int lane = 0; lane < LANES; lane++) begin
          wb_exp[EXP_W * lane +: EXP_W] <= job_exponents[lane];
        end
      end
    end
  end else begin : g_writeback_held
    logic held_valid;
    logic [1:0] held_wait;
    logic [7:0] held_index;
    logic [EXP_W*LANES-1:0] held_exp;
    logic held_send;

    assign held_send = held_valid & (held_wait == 2'd0);
    assign writeback_last = held_send;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_valid <= 1'b0;
        held_valid <= 1'b0;
        held_wait <= '0;
      end else begin
        wb_valid <= writeback_send | held_send;
        if (writeback_send) begin
          held_valid <= 1'b1;
          held_wait <= 2'd3;
        end else if (held_send) begin
          held_valid <= 1'b0;
        end else if (held_valid) begin
          held_wait <= held_wait - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (writeback_send) begin
        held_index <= 8'(JOB_BLOCKS * 32'(path_tag[7:0]) + 1);
        for (int lane = 0; lane < LANES; lane++) begin
          held_exp[EXP_W * lane +: EXP_W] <= job_exponents[LANES + lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (writeback_send) begin
        wb_index <= 8'(JOB_BLOCKS * 32'(path_tag[7:0]));
        for (int lane = 0; lane < LANES; lane++) begin
          wb_exp[EXP_W * lane +: EXP_W] <= job_exponents[lane];
        end
      end else if (held_send) begin
        wb_index <= held_index;
        wb_exp <= held_exp;
      end
    end
  end

  // WRITE-BACK END
  // The slice finishes its last column-word update three cycles after the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_flight <= '0;
      writeback_guard <= '0;
      writeback_finished <= 1'b0;
    end else begin
      writeback_flight <= writeback_flight + 2'(job_issue & job_is_writeback) - 2'(writeback_last);
      if (job_writeback_start) begin
        writeback_guard <= '0;
      end else if (writeback_active && !writeback_more && writeback_flight == 2'd0 && !writeback_finished) begin
        writeback_guard <= writeback_guard + 3'd1;
      end
      writeback_finished <= writeback_active & (writeback_guard == 3'd4) & ~writeback_finished;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Updates of one SRAM are two or more cycles apart, and tracking never meets a table word.
  property updates_spaced;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (cmax_valid | table_write) |-> !rmw_valid && !(cmax_valid && table_write);
  endproperty
  assert property (updates_spaced);

  // A merged row is in the write register before the next row arrives, since that row may
  // be forwarded from there
  property write_before_merge;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      check_valid |-> !(merge_valid || write_wait);
  endproperty
  assert property (write_before_merge);

  // The registered job choice matches the cursors it was taken from
  property job_flags_current;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      writeback_more == (writeback_active & (writeback_next != job_beats))
      && stream_more == ((stream_issue != job_beats) & (stream_outstanding != $bits(stream_outstanding)'(STREAM_DEPTH)))
      && cursors_level == (stream_issue == writeback_next)
      && job_beat == (writeback_more ? writeback_next[7:0] : stream_issue[7:0])
      && job_armed == ((writeback_more | (job_stream_setting & stream_more))
                       & ~job_writeback_start & ~job_stream_start & (read_gap == '0));
  endproperty
  assert property (job_flags_current);

  // A job keeps its fields until its row has left the SRAM
  property jobs_spaced;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      job_issue |-> !(exp0_valid || exp1_valid);
  endproperty
  assert property (jobs_spaced);

  property writeback_spaced;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      wb_valid |-> !($past(wb_valid, 1) || $past(wb_valid, 2) || $past(wb_valid, 3));
  endproperty
  assert property (writeback_spaced);
`endif

endmodule
