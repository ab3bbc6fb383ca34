// Smoothing exponents from the statistics, with the slice write-back and the west stream.
module epi_top_exponent
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // finished layer, taken at writeback_start
  input  logic writeback_start,
  input  logic layer_bank,
  input  logic [8:0] layer_beats16,
  input  logic [8:0] layer_alpha,
  input  logic [OUTLIERS-1:0] list_valid,
  input  logic [OUTLIERS-1:0][11:0] list_index,
  output logic writeback_done,

  // statistics reads
  output logic exponent_read,
  output logic [1:0] exponent_sram,
  output logic [7:0] exponent_row,
  input  logic exponent_grant,
  input  logic [255:0] exponent_rdata,

  // slices
  output logic wb_valid,
  output logic [7:0] wb_index,
  output logic [SLICES-1:0][EXP_W*LANES-1:0] wb_exp,

  // west stream
  output logic west_sexp_valid,
  input  logic west_sexp_ready,
  output logic [127:0] west_sexp_data,

  // status
  output logic stream_busy,
  output logic stream_bank,
  output logic stream_holds_bank0,
  output logic stream_holds_bank1
);

  localparam int WB_PER_JOB = (16 + TOTAL_LANES - 1) / TOTAL_LANES;
  localparam int STREAM_DEPTH = 3;
  localparam int SUB_W = $clog2(WB_PER_JOB + 1);

  // Settings of one finished layer
  typedef struct packed {
    logic bank;
    logic [8:0] beats;
    logic [8:0] alpha;
    logic [OUTLIERS-1:0] list_valid;
    logic [OUTLIERS-1:0][11:0] list_index;
  } layer_setting_t;

  layer_setting_t writeback_setting;
  layer_setting_t stream_setting;
  layer_setting_t job_setting;

  // write-back and stream progress
  logic writeback_active;
  logic [8:0] writeback_next;
  logic [1:0] writeback_flight;
  logic [2:0] writeback_guard;
  logic stream_active;
  logic stream_pending;
  logic stream_current;                     // the stream belongs to the layer being written back
  logic [8:0] stream_issue;
  logic [8:0] stream_pushed;
  logic [1:0] stream_flight;
  logic [1:0] stream_count;
  logic writeback_more;
  logic stream_more;
  logic stream_finished;
  logic stream_rides;                       // a write-back job also serves the stream

  // jobs, one 16-channel beat each, read a quarter at a time
  logic job_valid;
  logic [7:0] job_beat;
  logic [1:0] job_quarter;
  logic job_writeback;
  logic job_stream;
  logic job_from_stream;
  logic job_free;
  logic job_load;
  logic job_hold;
  logic [8:0] job_word;
  logic [3:0] writeback_listed;
  logic [3:0] stream_listed;
  logic [3:0] job_listed;

  // quarter pipeline
  logic read1_valid;
  logic [1:0] read1_quarter;
  logic read1_last;
  logic [7:0] read1_beat;
  logic read1_writeback;
  logic read1_stream;
  logic [8:0] read1_alpha;
  logic [3:0] read1_listed;
  logic read1_half;
  logic code2_valid;
  logic [1:0] code2_quarter;
  logic code2_last;
  logic [7:0] code2_beat;
  logic code2_writeback;
  logic code2_stream;
  logic [8:0] code2_alpha;
  logic [3:0] code2_listed;
  logic [127:0] code2_entries;
  logic sum3_valid;
  logic [1:0] sum3_quarter;
  logic sum3_last;
  logic [7:0] sum3_beat;
  logic sum3_writeback;
  logic sum3_stream;
  logic [8:0] sum3_alpha;
  logic [3:0] sum3_zero;
  logic [3:0][16:0] sum3_code;              // L(X) + L(W)
  logic [3:0][15:0] sum3_weight;            // L(W)
  logic product4_valid;
  logic [1:0] product4_quarter;
  logic product4_last;
  logic [7:0] product4_beat;
  logic product4_writeback;
  logic product4_stream;
  logic [3:0] product4_zero;
  logic [3:0][22:0] product4_low;           // alpha[4:0] (L(X) + L(W))
  logic [3:0][21:0] product4_high;          // alpha[8:5] (L(X) + L(W))
  logic [3:0][15:0] product4_weight;
  logic done_valid;
  logic [7:0] done_beat;
  logic done_writeback;
  logic done_stream;
  logic [3:0][31:0] collected;
  logic [3:0][26:0] difference;
  logic [3:0][11:0] rounded;
  logic [3:0][7:0] exponent_value;

  // outputs
  logic [SUB_W-1:0] writeback_sub;
  logic [1:0] writeback_gap;
  logic [7:0] writeback_beat;
  logic writeback_send;
  logic stream_push;
  logic stream_pop;
  logic [STREAM_DEPTH-1:0][127:0] stream_entry;
  logic exponent_clk;

  epi_clock_gate u_exponent_gate (
    .clk(clk),
    .enable(job_valid | read1_valid | code2_valid | sum3_valid | product4_valid | done_valid
            | writeback_sub != '0 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(exponent_clk)
  );

  // SETTINGS
  // A layer that ends while the previous layer's stream still runs is streamed after it
  assign stream_finished = stream_active & (stream_pushed == stream_setting.beats) & (stream_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_setting <= '0;
      stream_setting <= '0;
      stream_active <= 1'b0;
      stream_pending <= 1'b0;
      stream_current <= 1'b0;
    end else begin
      if (writeback_start) begin
        writeback_setting.bank <= layer_bank;
        writeback_setting.beats <= layer_beats16;
        writeback_setting.alpha <= layer_alpha;
        writeback_setting.list_valid <= list_valid;
        writeback_setting.list_index <= list_index;
      end
      if (writeback_start && (!stream_active || stream_finished)) begin
        stream_setting.bank <= layer_bank;
        stream_setting.beats <= layer_beats16;
        stream_setting.alpha <= layer_alpha;
        stream_setting.list_valid <= list_valid;
        stream_setting.list_index <= list_index;
        stream_active <= 1'b1;
        stream_current <= 1'b1;
      end else if (writeback_start) begin
        stream_pending <= 1'b1;
        stream_current <= 1'b0;
      end else if (stream_finished && stream_pending) begin
        stream_setting <= writeback_setting;
        stream_pending <= 1'b0;
        stream_current <= 1'b1;
      end else if (stream_finished) begin
        stream_active <= 1'b0;
        stream_current <= 1'b0;
      end
    end
  end

  assign stream_busy = stream_active | stream_pending;
  assign stream_bank = stream_active & stream_setting.bank;
  assign stream_holds_bank0 = (stream_active & ~stream_setting.bank) | (stream_pending & ~writeback_setting.bank);
  assign stream_holds_bank1 = (stream_active & stream_setting.bank) | (stream_pending & writeback_setting.bank);

  // JOB SELECTION
  // The write-back goes first. A write-back job also serves the stream when the stream is at
  // the same beat and has room, otherwise the stream reads the bank again afterwards.
  assign writeback_more = writeback_active & (writeback_next != writeback_setting.beats);
  assign stream_more = stream_active & ~stream_finished & (stream_issue != stream_setting.beats)
                     & ({1'b0, stream_flight} + {1'b0, stream_count} < 3'(STREAM_DEPTH));
  assign stream_rides = stream_current & stream_more & (stream_issue == writeback_next);
  assign job_hold = (WB_PER_JOB > 1) & ((writeback_flight != 2'd0) | (writeback_sub != '0));
  assign job_free = ~job_valid | (exponent_grant & (job_quarter == 2'd3));
  assign job_load = job_free & ((writeback_more & ~job_hold) | (~writeback_more & stream_more));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_quarter <= '0;
      writeback_active <= 1'b0;
      writeback_next <= '0;
      stream_issue <= '0;
    end else begin
      if (writeback_start) begin
        writeback_active <= 1'b1;
        writeback_next <= '0;
      end else if (writeback_done) begin
        writeback_active <= 1'b0;
      end
      if (writeback_start && (!stream_active || stream_finished)) begin
        stream_issue <= '0;
      end else if (stream_finished && stream_pending) begin
        stream_issue <= '0;
      end
      if (job_load) begin
        job_valid <= 1'b1;
        job_quarter <= '0;
        if (writeback_more) begin
          writeback_next <= writeback_next + 9'd1;
          if (stream_rides) begin
            stream_issue <= stream_issue + 9'd1;
          end
        end else begin
          stream_issue <= stream_issue + 9'd1;
        end
      end else if (job_free) begin
        job_valid <= 1'b0;
      end else if (exponent_grant) begin
        job_quarter <= job_quarter + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_beat <= writeback_more ? writeback_next[7:0] : stream_issue[7:0];
      job_writeback <= writeback_more;
      job_stream <= ~writeback_more | stream_rides;
      job_from_stream <= ~writeback_more;
    end
  end

  assign job_setting = job_from_stream ? stream_setting : writeback_setting;

  // QUARTER READ
  assign job_word = {job_beat, job_quarter[1]};
  assign exponent_read = job_valid;
  assign exponent_sram = job_word[1:0];
  assign exponent_row = {job_setting.bank, job_word[8:2]};

  // Both lists are compared and the job's setting picks the result
  always_comb begin
    writeback_listed = '0;
    stream_listed = '0;
    for (int position = 0; position < OUTLIERS; position++) begin
      if (writeback_setting.list_valid[position]
          && (writeback_setting.list_index[position][11:2] == {job_beat, job_quarter})) begin
        writeback_listed[writeback_setting.list_index[position][1:0]] = 1'b1;
      end
      if (stream_setting.list_valid[position]
          && (stream_setting.list_index[position][11:2] == {job_beat, job_quarter})) begin
        stream_listed[stream_setting.list_index[position][1:0]] = 1'b1;
      end
    end
  end

  assign job_listed = job_from_stream ? stream_listed : writeback_listed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      code2_valid <= 1'b0;
      sum3_valid <= 1'b0;
      product4_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      read1_valid <= job_valid & exponent_grant;
      code2_valid <= read1_valid;
      sum3_valid <= code2_valid;
      product4_valid <= sum3_valid;
      done_valid <= product4_valid & product4_last;
    end
  end

  always_ff @(posedge exponent_clk) begin
    read1_quarter <= job_quarter;
    read1_last <= job_quarter == 2'd3;
    read1_beat <= job_beat;
    read1_writeback <= job_writeback;
    read1_stream <= job_stream;
    read1_alpha <= job_setting.alpha;
    read1_listed <= job_listed;
    read1_half <= job_quarter[0];
  end

  // CODES
  always_ff @(posedge exponent_clk) begin
    code2_quarter <= read1_quarter;
    code2_last <= read1_last;
    code2_beat <= read1_beat;
    code2_writeback <= read1_writeback;
    code2_stream <= read1_stream;
    code2_alpha <= read1_alpha;
    code2_listed <= read1_listed;
    code2_entries <= read1_half ? exponent_rdata[255:128] : exponent_rdata[127:0];
  end

  // SUM OF THE LOG CODES
  // L(y) is the magnitude code less 127 x 128, so L(X) + L(W) is one add
  always_ff @(posedge exponent_clk) begin
    sum3_quarter <= code2_quarter;
    sum3_last <= code2_last;
    sum3_beat <= code2_beat;
    sum3_writeback <= code2_writeback;
    sum3_stream <= code2_stream;
    sum3_alpha <= code2_alpha;
    for (int channel = 0; channel < 4; channel++) begin
      sum3_code[channel] <= {2'b00, code2_entries[32 * channel + 16 +: 15]}
                          + {2'b00, code2_entries[32 * channel +: 15]}
                          - 17'd32512;
      sum3_weight[channel] <= {1'b0, code2_entries[32 * channel +: 15]} - 16'd16256;
      sum3_zero[channel] <= code2_listed[channel]
                          | (code2_entries[32 * channel + 23 +: 8] == 8'd0)
                          | (code2_entries[32 * channel + 7 +: 8] == 8'd0)
                          | (code2_entries[32 * channel + 7 +: 8] == 8'd255);
    end
  end

  // PRODUCT
  // alpha L(X) - (256 - alpha) L(W) is formed as alpha (L(X) + L(W)) - 256 L(W). The multiply
  // is split in two halves of alpha, which the rounding stage adds with the other terms.
  always_ff @(posedge exponent_clk) begin
    product4_quarter <= sum3_quarter;
    product4_last <= sum3_last;
    product4_beat <= sum3_beat;
    product4_writeback <= sum3_writeback;
    product4_stream <= sum3_stream;
    product4_zero <= sum3_zero;
    product4_weight <= sum3_weight;
    for (int channel = 0; channel < 4; channel++) begin
      product4_low[channel] <= 23'($signed({1'b0, sum3_alpha[4:0]}) * $signed(sum3_code[channel]));
      product4_high[channel] <= 22'($signed({1'b0, sum3_alpha[8:5]}) * $signed(sum3_code[channel]));
    end
  end

  // ROUNDING AND CLAMP
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      difference[channel] = {{4{product4_low[channel][22]}}, product4_low[channel]}
                          + {product4_high[channel], 5'b0}
                          - {{3{product4_weight[channel][15]}}, product4_weight[channel], 8'b0}
                          + 27'd16384;
      rounded[channel] = difference[channel][26:15];
      if (product4_zero[channel]) begin
        exponent_value[channel] = 8'd0;
      end else if ($signed(rounded[channel]) > 12'sd127) begin
        exponent_value[channel] = 8'd127;
      end else if ($signed(rounded[channel]) < -12'sd127) begin
        exponent_value[channel] = 8'h81;
      end else begin
        exponent_value[channel] = rounded[channel][7:0];
      end
    end
  end

  always_ff @(posedge exponent_clk) begin
    if (product4_valid) begin
      collected[product4_quarter] <= exponent_value;
    end
    if (product4_valid && product4_last) begin
      done_beat <= product4_beat;
      done_writeback <= product4_writeback;
      done_stream <= product4_stream;
    end
  end

  // WRITE-BACK TO THE SLICES
  // Slice beats leave at least four cycles apart, since every job takes four reads
  assign writeback_send = (done_valid & done_writeback) | ((writeback_sub != '0) & (writeback_gap == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      writeback_flight <= '0;
      writeback_sub <= '0;
      writeback_gap <= '0;
      writeback_guard <= '0;
      writeback_done <= 1'b0;
    end else begin
      wb_valid <= writeback_send;
      writeback_flight <= writeback_flight
                        + {1'b0, job_load & writeback_more}
                        - {1'b0, done_valid & done_writeback};
      if (done_valid && done_writeback) begin
        writeback_sub <= SUB_W'(WB_PER_JOB - 1);
        writeback_gap <= 2'd3;
      end else if (writeback_send) begin
        writeback_sub <= writeback_sub - 1'b1;
        writeback_gap <= 2'd3;
      end else if (writeback_gap != 2'd0) begin
        writeback_gap <= writeback_gap - 2'd1;
      end
      // The slices finish their last column-word update before the tables open
      if (writeback_start) begin
        writeback_guard <= '0;
      end else if (writeback_active && !writeback_more && writeback_flight == 2'd0 && writeback_sub == '0
                   && !writeback_done) begin
        writeback_guard <= writeback_guard + 3'd1;
      end
      writeback_done <= writeback_active & (writeback_guard == 3'd4) & ~writeback_done;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid && done_writeback) begin
      writeback_beat <= done_beat;
    end
  end

  always_ff @(posedge exponent_clk) begin
    if (writeback_send) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (done_valid) begin
            wb_exp[slice][EXP_W * lane +: EXP_W] <= collected[(LANES * slice + lane) / 4][8 * ((LANES * slice + lane) % 4) +: 8];
          end else begin
            wb_exp[slice][EXP_W * lane +: EXP_W] <= collected[(TOTAL_LANES * (WB_PER_JOB - writeback_sub) + LANES * slice + lane) / 4 % 4][8 * ((LANES * slice + lane) % 4) +: 8];
          end
        end
      end
      if (done_valid) begin
        wb_index <= 8'(WB_PER_JOB * done_beat);
      end else begin
        wb_index <= 8'(WB_PER_JOB * writeback_beat + WB_PER_JOB - writeback_sub);
      end
    end
  end

  // WEST STREAM
  // Entry 0 is the output register, and a result fills the first free entry
  assign stream_push = done_valid & done_stream & stream_active & (done_beat == stream_pushed[7:0]);
  assign stream_pop = west_sexp_valid & west_sexp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_count <= '0;
      stream_flight <= '0;
      stream_pushed <= '0;
      west_sexp_valid <= 1'b0;
    end else begin
      stream_count <= stream_count + {1'b0, stream_push} - {1'b0, stream_pop};
      west_sexp_valid <= (stream_count + {1'b0, stream_push} - {1'b0, stream_pop}) != 2'd0;
      stream_flight <= stream_flight
                     + {1'b0, job_load & (~writeback_more | stream_rides)}
                     - {1'b0, done_valid & done_stream};
      if (writeback_start && (!stream_active || stream_finished)) begin
        stream_pushed <= '0;
      end else if (stream_finished && stream_pending) begin
        stream_pushed <= '0;
      end else if (stream_push) begin
        stream_pushed <= stream_pushed + 9'd1;
      end
    end
  end

  // The loader's ready moves these, so they stay on the ungated clock
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STREAM_DEPTH; entry++) begin
      if (stream_pop) begin
        if (stream_push && (32'(stream_count) == entry + 1)) begin
          stream_entry[entry] <= collected;
        end else if (entry + 1 < STREAM_DEPTH) begin
          stream_entry[entry] <= stream_entry[(entry + 1) % STREAM_DEPTH];
        end
      end else if (stream_push && (32'(stream_count) == entry)) begin
        stream_entry[entry] <= collected;
      end
    end
  end

  assign west_sexp_data = stream_entry[0];

endmodule
