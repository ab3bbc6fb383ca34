// Channel statistics with column-maximum tracking, weight-maximum writes and entry reads.
module epi_top_stats
  import epi_pkg::*;
#(
  parameter int BLOCK_W = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // layer
  input  logic layer_start,
  input  logic [BLOCK_W-1:0] layer_blocks,
  input  logic layer_bank,
  output logic tracking_idle,

  // column maxima from the slices
  input  logic cmax_valid,                  // the slices run in lockstep
  input  logic [7:0] cmax_index,
  input  logic [SLICES-1:0][MAG_W*LANES-1:0] cmax_data,

  // weight-maximum table words
  input  logic table_write,
  input  logic [1:0] table_sram,
  input  logic [7:0] table_row,
  input  logic [127:0] table_data,

  // exponent unit reads
  input  logic exponent_read,
  input  logic [1:0] exponent_sram,
  input  logic [7:0] exponent_row,
  output logic exponent_grant,
  output logic [255:0] exponent_rdata,

  // register reads
  input  logic stat_read,
  input  logic [11:0] stat_channel,
  input  logic stat_bank,
  output logic stat_done,
  output logic [31:0] stat_data
);

  localparam int WORDS = (TOTAL_LANES + 7) / 8;

  logic first_group;
  logic track0_valid;
  logic [7:0] track0_block;
  logic [TOTAL_LANES-1:0][MAG_W-1:0] track0_value;
  logic track1_valid;
  logic track1_first;
  logic [7:0] track1_block;
  logic track1_bank;
  logic [TOTAL_LANES-1:0][MAG_W-1:0] track1_value;
  logic track_answer;
  logic track_compare;
  logic track2_valid;
  logic [7:0] track2_block;
  logic track2_bank;
  logic [WORDS-1:0][255:0] track2_word;
  logic [WORDS-1:0][255:0] stored_word;    // the two rows as read, one cycle after the SRAM
  logic [WORDS-1:0][255:0] track_word;
  logic [WORDS-1:0][8:0] track1_word_index;
  logic [WORDS-1:0][8:0] track2_word_index;

  logic [3:0] track_read;
  logic [3:0] track_write;
  logic [3:0][7:0] track_read_row;
  logic [3:0][7:0] track_write_row;
  logic [3:0][255:0] track_wdata;
  logic [3:0] table_hit;
  logic [3:0] exponent_hit;
  logic [3:0] register_hit;
  logic [255:0] table_row_data;
  logic [1:0] exponent_sram_answer;

  logic register_busy;
  logic register_pending;
  logic register_answer;
  logic [1:0] register_sram;
  logic [7:0] register_row;
  logic [2:0] register_entry_answer;
  logic [1:0] register_sram_answer;

  logic [3:0] sram_read;
  logic [3:0] sram_write;
  logic [3:0][7:0] sram_addr;
  logic [3:0][255:0] sram_wdata;
  logic [3:0][255:0] sram_rdata;
  logic stat_clk;

  function automatic logic [8:0] first_word(input logic [7:0] block);
    first_word = 9'((TOTAL_LANES * 32'(block)) / 8);
  endfunction

  function automatic logic [14:0] larger(input logic [14:0] first, input logic [14:0] second);
    larger = (first >= second) ? first : second;
  endfunction

  epi_clock_gate u_stat_gate (
    .clk(clk),
    .enable(cmax_valid | track0_valid | track_answer | track_compare | register_answer | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stat_clk)
  );

  // TRACKING STAGE 0, BESIDE THE SLICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track0_valid <= 1'b0;
    end else begin
      track0_valid <= cmax_valid;
    end
  end

  always_ff @(posedge stat_clk) begin
    if (cmax_valid) begin
      track0_block <= cmax_index;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          track0_value[LANES * slice + lane] <= cmax_data[slice][MAG_W * lane +: MAG_W];
        end
      end
    end
  end

  // TRACKING STAGE 1, READ
  // The first group of a layer replaces the stored maxima
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_group <= 1'b0;
      track1_valid <= 1'b0;
      track_answer <= 1'b0;
      track_compare <= 1'b0;
      track2_valid <= 1'b0;
    end else begin
      if (layer_start) begin
        first_group <= 1'b1;
      end else if (track0_valid && ({1'b0, track0_block} == 9'(layer_blocks - 1'b1))) begin
        first_group <= 1'b0;
      end
      track1_valid <= track0_valid;
      track_answer <= track1_valid;
      track_compare <= track_answer;
      track2_valid <= track_compare;
    end
  end

  always_ff @(posedge stat_clk) begin
    if (track0_valid) begin
      track1_first <= first_group;
      track1_block <= track0_block;
      track1_bank <= layer_bank;
      track1_value <= track0_value;
    end
  end

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      track1_word_index[word] = first_word(track1_block) + 9'(word);
      track2_word_index[word] = first_word(track2_block) + 9'(word);
    end
  end

  // TRACKING STAGE 2, READ DATA
  // The rows go straight into a register, since the SRAM output arrives late in the cycle.
  // Stages 2 and 3 load on every gated cycle, as each value is used in the next cycle only.
  always_ff @(posedge stat_clk) begin
    for (int word = 0; word < WORDS; word++) begin
      stored_word[word] <= sram_rdata[track1_word_index[word][1:0]];
    end
  end

  // TRACKING STAGE 3, COMPARE WITH THE STORED MAXIMA
  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      track_word[word] = stored_word[word];
      for (int entry = 0; entry < 8; entry++) begin
        if (8 * word + entry < TOTAL_LANES) begin
          if (track1_first) begin
            track_word[word][32 * entry + 16 +: 16] = {1'b0, track1_value[8 * word + entry]};
          end else begin
            track_word[word][32 * entry + 16 +: 16] = {1'b0, larger(stored_word[word][32 * entry + 16 +: 15], track1_value[8 * word + entry])};
          end
        end
      end
    end
  end

  always_ff @(posedge stat_clk) begin
    track2_block <= track1_block;
    track2_bank <= track1_bank;
    track2_word <= track_word;
  end

  assign tracking_idle = ~(cmax_valid | track0_valid | track1_valid | track_answer | track_compare | track2_valid);

  // TRACKING STAGE 4, WRITE
  always_comb begin
    track_read = '0;
    track_write = '0;
    track_read_row = '0;
    track_write_row = '0;
    track_wdata = '0;
    for (int word = 0; word < WORDS; word++) begin
      track_read[track1_word_index[word][1:0]] = track1_valid;
      track_read_row[track1_word_index[word][1:0]] = {track1_bank, track1_word_index[word][8:2]};
      track_write[track2_word_index[word][1:0]] = track2_valid;
      track_write_row[track2_word_index[word][1:0]] = {track2_bank, track2_word_index[word][8:2]};
      track_wdata[track2_word_index[word][1:0]] = track2_word[word];
    end
  end

  // TABLE WRITES
  // A weight-maximum word clears the activation maxima of its eight channels
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      table_row_data[32 * entry +: 32] = {16'b0, table_data[16 * entry +: 16]};
    end
  end

  // REGISTER READS
  assign register_pending = stat_read & ~register_busy;
  assign register_sram = stat_channel[4:3];
  assign register_row = {stat_bank, stat_channel[11:5]};

  // PORT ARBITRATION
  // Tracking first, then table words (which never meet tracking), the exponent unit and
  // register reads
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      table_hit[sram] = table_write & (table_sram == 2'(sram));
      exponent_hit[sram] = exponent_read & (exponent_sram == 2'(sram))
                         & ~track_read[sram] & ~track_write[sram] & ~table_hit[sram];
      register_hit[sram] = register_pending & (register_sram == 2'(sram))
                         & ~track_read[sram] & ~track_write[sram] & ~table_hit[sram] & ~exponent_hit[sram];
      sram_read[sram] = track_read[sram] | exponent_hit[sram] | register_hit[sram];
      sram_write[sram] = track_write[sram] | table_hit[sram];
      if (track_read[sram]) begin
        sram_addr[sram] = track_read_row[sram];
      end else if (track_write[sram]) begin
        sram_addr[sram] = track_write_row[sram];
      end else if (table_hit[sram]) begin
        sram_addr[sram] = table_row;
      end else if (exponent_hit[sram]) begin
        sram_addr[sram] = exponent_row;
      end else begin
        sram_addr[sram] = register_row;
      end
      sram_wdata[sram] = track_write[sram] ? track_wdata[sram] : table_row_data;
    end
  end

  assign exponent_grant = |exponent_hit;

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    epi_sram_256x256 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .read(sram_read[sram]),
      .write(sram_write[sram]),
      .addr(sram_addr[sram]),
      .wdata(sram_wdata[sram]),
      .rdata(sram_rdata[sram])
    );
  end

  // READ ANSWERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_busy <= 1'b0;
      register_answer <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      if (|register_hit) begin
        register_busy <= 1'b1;
      end else if (!stat_read) begin
        register_busy <= 1'b0;
      end
      register_answer <= |register_hit;
      stat_done <= register_answer;
    end
  end

  always_ff @(posedge clk) begin
    exponent_sram_answer <= exponent_sram;
    register_sram_answer <= register_sram;
    register_entry_answer <= stat_channel[2:0];
  end

  assign exponent_rdata = sram_rdata[exponent_sram_answer];

  always_ff @(posedge stat_clk) begin
    if (register_answer) begin
      stat_data <= sram_rdata[register_sram_answer][32 * register_entry_answer +: 32];
    end
  end

endmodule
