// Exponent settings, stream order and the west stream assembled from the four statistics units.
module epi_top_exponent
  import epi_pkg::*;
#(
  parameter int STREAM_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  // finished layer, taken at writeback_start
  input  logic writeback_start,
  input  logic layer_bank,
  input  logic [8:0] layer_beats16,         // exponent jobs of the layer
  input  logic [8:0] layer_alpha,
  input  logic [OUTLIERS-1:0] list_valid,
  input  logic [OUTLIERS-1:0][11:0] list_index,
  output logic writeback_done,

  // statistics units, the next state of their command registers and the stream's setting
  output logic next_writeback_start,
  output logic next_stream_start,
  output logic next_stream_current,
  output logic next_stream_setting,
  output logic stream_setting_bank,
  output logic [8:0] stream_setting_beats,
  output logic [8:0] stream_setting_alpha,
  output logic [OUTLIERS-1:0] stream_setting_list_valid,
  output logic [OUTLIERS-1:0][11:0] stream_setting_list_index,
  output logic lane_pop,
  input  logic [SLICES-1:0] writeback_finished,
  input  logic [SLICES-1:0] part_valid,
  input  logic [SLICES-1:0][31:0] part_data,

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

  localparam int COUNT_W = $clog2(STREAM_DEPTH + 1);

  // Settings of one finished layer
  typedef struct packed {
    logic bank;
    logic [8:0] beats;
    logic [8:0] alpha;
    logic [OUTLIERS-1:0] list_valid;
    logic [OUTLIERS-1:0][11:0] list_index;
  } layer_setting_t;

  layer_setting_t layer_setting;
  layer_setting_t writeback_setting;
  layer_setting_t writeback_setting_next;
  layer_setting_t stream_setting;
  layer_setting_t stream_setting_next;

  logic writeback_active;
  logic writeback_active_next;
  logic stream_current;
  logic stream_current_next;
  logic [SLICES-1:0] finished_seen;
  logic stream_active;
  logic stream_pending;
  logic stream_finished;
  logic stream_restart;
  logic [8:0] stream_taken;
  logic [8:0] stream_beats;                 // west beats of the running stream
  logic [SLICES-1:0][COUNT_W-1:0] lane_count;
  logic [SLICES-1:0][COUNT_W-1:0] lane_count_next;
  logic [SLICES-1:0][STREAM_DEPTH-1:0][31:0] lane_entry;
  logic [SLICES-1:0] lane_ready;
  logic stream_pop;
  logic stream_popped;                      // the loader took a beat in the cycle before
  logic beat_valid;                         // every lane holds the next job
  logic beat_take;                          // the job leaves the lanes
  logic beat_write;                         // a west beat goes into the output buffer
  logic [127:0] beat_data;
  logic [1:0][127:0] out_entry;             // two-entry output buffer
  logic out_write;                          // entry the next beat goes into
  logic [3:0] out_read;                     // copies of the entry on the port, one for each 32 bits
  logic out_full;

  // SETTINGS
  // A layer that ends while the previous layer's stream still runs is streamed after it
  assign stream_finished = stream_active & (stream_taken == stream_beats);
  assign stream_restart = writeback_start & (~stream_active | stream_finished);
  assign layer_setting = '{layer_bank, layer_beats16, layer_alpha, list_valid, list_index};

  always_comb begin
    writeback_setting_next = writeback_start ? layer_setting : writeback_setting;
    stream_setting_next = stream_setting;
    stream_current_next = stream_current;
    if (stream_restart) begin
      stream_setting_next = layer_setting;
      stream_current_next = 1'b1;
    end else if (writeback_start) begin
      stream_current_next = 1'b0;
    end else if (stream_finished && stream_pending) begin
      stream_setting_next = writeback_setting;
      stream_current_next = 1'b1;
    end else if (stream_finished) begin
      stream_current_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_setting <= '0;
      stream_setting <= '0;
      stream_current <= 1'b0;
      stream_active <= 1'b0;
      stream_pending <= 1'b0;
    end else begin
      writeback_setting <= writeback_setting_next;
      stream_setting <= stream_setting_next;
      stream_current <= stream_current_next;
      if (stream_restart) begin
        stream_active <= 1'b1;
      end else if (writeback_start) begin
        stream_pending <= 1'b1;
      end else if (stream_finished && stream_pending) begin
        stream_pending <= 1'b0;
      end else if (stream_finished) begin
        stream_active <= 1'b0;
      end
    end
  end

  assign stream_busy = stream_active | stream_pending;
  assign stream_bank = stream_active & stream_setting.bank;
  assign stream_holds_bank0 = (stream_active & ~stream_setting.bank) | (stream_pending & ~writeback_setting.bank);
  assign stream_holds_bank1 = (stream_active & stream_setting.bank) | (stream_pending & writeback_setting.bank);

  // UNIT COMMANDS
  // The units see the write-back's setting while it runs and the stream's after it. Each
  // unit keeps its own copy of these commands and of the setting in registers, so its job
  // choice never waits for a wire from here.
  assign writeback_active_next = writeback_start | (writeback_active & ~writeback_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      finished_seen <= '0;
      writeback_done <= 1'b0;
    end else begin
      writeback_active <= writeback_active_next;
      if (writeback_start) begin
        finished_seen <= '0;
      end else begin
        finished_seen <= finished_seen | writeback_finished;
      end
      writeback_done <= writeback_active & (&finished_seen) & ~writeback_done;
    end
  end

  assign next_writeback_start = writeback_start;
  assign next_stream_start = stream_restart | (stream_finished & stream_pending);
  assign next_stream_current = stream_current_next;
  assign next_stream_setting = ~writeback_active_next;
  assign stream_setting_bank = stream_setting.bank;
  assign stream_setting_beats = stream_setting.beats;
  assign stream_setting_alpha = stream_setting.alpha;
  assign stream_setting_list_valid = stream_setting.list_valid;
  assign stream_setting_list_index = stream_setting.list_index;

  // LANES OF THE WEST STREAM
  // Each unit fills its own lane in job order, and a job moves on once every lane holds it.
  assign stream_pop = west_sexp_valid & west_sexp_ready;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      lane_count_next[slice] = lane_count[slice] + COUNT_W'(part_valid[slice]) - COUNT_W'(beat_take);
      lane_ready[slice] = lane_count_next[slice] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= '0;
      stream_taken <= '0;
      beat_valid <= 1'b0;
      stream_popped <= 1'b0;
    end else begin
      stream_popped <= stream_pop;
      lane_count <= lane_count_next;
      beat_valid <= &lane_ready;
      if (stream_restart || (stream_finished && stream_pending)) begin
        stream_taken <= '0;
      end else if (stream_popped) begin
        stream_taken <= stream_taken + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry = 0; entry < STREAM_DEPTH; entry++) begin
        if (beat_take) begin
          if (part_valid[slice] && (32'(lane_count[slice]) == entry + 1)) begin
            lane_entry[slice][entry] <= part_data[slice];
          end else if (entry + 1 < STREAM_DEPTH) begin
            lane_entry[slice][entry] <= lane_entry[slice][(entry + 1) % STREAM_DEPTH];
          end
        end else if (part_valid[slice] && (32'(lane_count[slice]) == entry)) begin
          lane_entry[slice][entry] <= part_data[slice];
        end
      end
    end
  end

  if (JOB_BLOCKS * TOTAL_LANES == 16) begin : g_job_beats
    // A job is a west beat, and exponent j of unit s is channel L (j / LANES) + LANES s +
    // j % LANES of the beat. The units' credits and the stream's count follow the loader a
    // cycle late, from a register, so that the port's ready reaches only the output
    // buffer's pointers.
    assign beat_take = beat_valid & ~out_full;
    assign beat_write = beat_take;
    assign lane_pop = stream_popped;
    assign stream_beats = stream_setting.beats;

    always_comb begin
      beat_data = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int channel = 0; channel < 4; channel++) begin
          if (TOTAL_LANES * (channel / LANES) + LANES * slice + channel % LANES < 16) begin
            beat_data[8 * (TOTAL_LANES * (channel / LANES) + LANES * slice + channel % LANES) +: 8]
              = lane_entry[slice][0][8 * channel +: 8];
          end
        end
      end
    end
  end else begin : g_job_blocks
    // A job is a column block, exponent j of unit s on lane 3s + j, and four blocks fill
    // three beats. A stream of an odd number of block pairs ends on a beat of eight
    // channels, sent after its last block. A block waits for room in the output buffer, so
    // the beat it completes always has a place, and the units' credits return as blocks
    // leave their lanes.
    logic [TOTAL_LANES-1:0][7:0] block;
    logic [TOTAL_LANES-1:0][7:0] held;
    logic [1:0] block_phase;                // blocks taken in the stream, mod 4
    logic [8:0] blocks_taken;
    logic tail_wait;
    logic tail_send;
    logic block_last;
    logic block_popped;

    assign tail_send = tail_wait & ~out_full;
    assign beat_take = beat_valid & ~out_full & ~tail_wait;
    assign beat_write = (beat_take & (block_phase != 2'd0)) | tail_send;
    assign block_last = blocks_taken == stream_setting.beats - 9'd1;
    assign lane_pop = block_popped;
    assign stream_beats = 9'((3 * 32'(stream_setting.beats) + 3) / 4);

    always_comb begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          block[LANES * slice + lane] = lane_entry[slice][0][8 * lane +: 8];
        end
      end
    end

    always_comb begin
      if (tail_wait) begin
        beat_data = {64'b0, held[7:0]};
      end else begin
        case (block_phase)
          2'd1: beat_data = {block[3:0], held[11:0]};
          2'd2: beat_data = {block[7:0], held[7:0]};
          default: beat_data = {block[11:0], held[3:0]};
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_phase <= '0;
        blocks_taken <= '0;
        tail_wait <= 1'b0;
        block_popped <= 1'b0;
      end else begin
        block_popped <= beat_take;
        if (stream_restart || (stream_finished && stream_pending)) begin
          block_phase <= '0;
          blocks_taken <= '0;
          tail_wait <= 1'b0;
        end else if (beat_take) begin
          block_phase <= block_phase + 2'd1;
          blocks_taken <= blocks_taken + 9'd1;
          tail_wait <= block_last & (block_phase == 2'd1);
        end else if (tail_send) begin
          tail_wait <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_take) begin
        case (block_phase)
          2'd0: held <= block;
          2'd1: held[7:0] <= block[11:4];
          2'd2: held[3:0] <= block[11:8];
          default: ;
        endcase
      end
    end
  end

  // OUTPUT BUFFER
  // Two entries written in turn and read through a 2:1 mux, so the loader's ready reaches
  // only the read pointers and the valid and full flags, never the 128 data registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_sexp_valid <= 1'b0;
      out_full <= 1'b0;
      out_write <= 1'b0;
      out_read <= '0;
    end else begin
      if (stream_pop) begin
        west_sexp_valid <= out_full | beat_write;
        out_full <= 1'b0;
        out_read <= ~out_read;
      end else if (beat_write) begin
        west_sexp_valid <= 1'b1;
        out_full <= west_sexp_valid;
      end
      if (beat_write) begin
        out_write <= ~out_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      out_entry[out_write] <= beat_data;
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      west_sexp_data[32 * part +: 32] = out_entry[out_read[part]][32 * part +: 32];
    end
  end

endmodule
