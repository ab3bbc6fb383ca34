// Layer state machine, start checks, the layer's configuration copy and the start sequence.
module epi_top_layer
  import epi_pkg::*;
#(
  parameter int BLOCK_W = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // commands and configuration registers
  input  logic command_start,
  input  logic command_end,
  input  logic [12:0] columns,
  input  logic [15:0] tokens,
  input  logic [3:0] outliers,
  input  logic [6:0] layer,
  input  logic bank,
  input  logic [8:0] alpha,

  // progress of the units
  input  logic [15:0] groups_drained,
  input  logic tracking_idle,
  input  logic writeback_done,
  input  logic stream_holds_bank0,
  input  logic stream_holds_bank1,

  // state
  output logic tables_open,
  output logic tables_next,
  output logic running,
  output logic end_pending,
  output logic writeback,
  output logic start_refused,
  output logic command_refused,

  // layer copy
  output logic layer_start,                 // the cycle after start takes effect
  output logic list_read,
  output logic layer_live,                  // the slices have the layer's configuration
  output logic writeback_start,
  output logic [BLOCK_W-1:0] layer_blocks,
  output logic [8:0] layer_beats16,         // exponent jobs, N/16 or at LANES = 3 N/12
  output logic [13:0] layer_groups,
  output logic [6:0] layer_list,
  output logic layer_bank,
  output logic [8:0] layer_alpha,

  // slice configuration
  output logic slice_lyr_start,
  output logic [8:0] slice_cfg_blocks,
  output logic [3:0] slice_cfg_ocount
);

  localparam logic [1:0] TABLES = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] END_PENDING = 2'd2;
  localparam logic [1:0] WRITEBACK = 2'd3;
  localparam int STEP = 2 * TOTAL_LANES;

  logic [1:0] state;
  logic [1:0] state_next;
  logic columns_valid;
  logic tokens_valid;
  logic outliers_valid;
  logic bank_free;
  logic start_valid;
  logic start_accept;
  logic end_accept;
  logic all_drained;
  logic [2:0] start_delay;
  logic copy_clk;
  logic [8:0] columns_jobs;

  // START CHECKS
  assign columns_valid = (columns % 13'(STEP) == 13'd0) && (columns >= 13'(STEP)) && (columns <= 13'(MAX_COLUMNS));
  assign tokens_valid = (tokens != 16'd0) && (tokens[1:0] == 2'b00);
  assign outliers_valid = outliers <= 4'd8;
  assign bank_free = bank ? ~stream_holds_bank1 : ~stream_holds_bank0;
  assign start_valid = (state == TABLES) & columns_valid & tokens_valid & outliers_valid & bank_free;
  assign start_accept = command_start & start_valid;
  assign end_accept = command_end & (state == RUNNING);
  assign all_drained = (groups_drained == {2'b00, layer_groups}) & tracking_idle;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      TABLES: begin
        if (start_accept) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (end_accept) begin
          state_next = all_drained ? WRITEBACK : END_PENDING;
        end
      end
      END_PENDING: begin
        if (all_drained) begin
          state_next = WRITEBACK;
        end
      end
      WRITEBACK: begin
        if (writeback_done) begin
          state_next = TABLES;
        end
      end
      default: begin
        state_next = TABLES;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TABLES;
      start_refused <= 1'b0;
      command_refused <= 1'b0;
      writeback_start <= 1'b0;
    end else begin
      state <= state_next;
      start_refused <= command_start & ~start_valid;
      command_refused <= command_end & (state != RUNNING);
      writeback_start <= (state != WRITEBACK) & (state_next == WRITEBACK);
    end
  end

  assign tables_open = state == TABLES;
  assign tables_next = state_next == TABLES;
  assign running = state == RUNNING;
  assign end_pending = state == END_PENDING;
  assign writeback = state == WRITEBACK;

  // LAYER COPY
  if (JOB_BLOCKS * TOTAL_LANES == 16) begin : g_jobs_beats
    assign columns_jobs = columns[12:4];
  end else begin : g_jobs_blocks
    assign columns_jobs = 9'(columns / TOTAL_LANES);
  end

  epi_clock_gate u_copy_gate (
    .clk(clk),
    .enable(start_accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      layer_blocks <= '0;
      layer_beats16 <= '0;
      layer_groups <= '0;
      layer_list <= '0;
      layer_bank <= 1'b0;
      layer_alpha <= '0;
      slice_cfg_ocount <= '0;
    end else begin
      layer_blocks <= BLOCK_W'(columns / TOTAL_LANES);
      layer_beats16 <= columns_jobs;
      layer_groups <= tokens[15:2];
      layer_list <= layer;
      layer_bank <= bank;
      layer_alpha <= alpha;
      slice_cfg_ocount <= outliers;
    end
  end

  assign slice_cfg_blocks = 9'(layer_blocks);

  // START SEQUENCE
  // The list read waits two cycles so that a table word taken with the start is written first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_start <= 1'b0;
      start_delay <= '0;
      list_read <= 1'b0;
      slice_lyr_start <= 1'b0;
      layer_live <= 1'b0;
    end else begin
      layer_start <= start_accept;
      start_delay <= {start_delay[1:0], layer_start};
      list_read <= start_delay[0];
      slice_lyr_start <= start_delay[2];
      if (start_delay[2]) begin
        layer_live <= 1'b1;
      end else if (writeback_start) begin
        layer_live <= 1'b0;
      end
    end
  end

endmodule
