module stats_setting
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,

  // register block
  input  logic command_start,
  input  logic command_end,
  input  logic [12:0] columns,
  input  logic [15:0] tokens,
  input  logic [3:0] outliers,
  input  logic [6:0] layer,
  input  logic bank,
  input  logic [8:0] alpha,
  input  logic stat_read,
  input  logic [11:0] stat_channel,
  input  logic stat_bank,

  // north strip, west logic, outlier lists and slices
  input  logic [15:0] groups_drained,
  input  logic [OUTLIERS-1:0] olist_valid,
  input  logic [OUTLIERS-1:0][11:0] olist_index,
  input  logic [SLICES-1:0][OUTLIERS-1:0] slice_olist_valid,
  input  logic [SLICES-1:0][OUTLIERS-1:0][11:0] slice_olist_index,
  input  logic [SLICES-1:0] stat_write,
  input  logic [SLICES-1:0][7:0] stat_row,
  input  logic [SLICES-1:0] stat_half,
  input  logic [SLICES-1:0][LANES-1:0] stat_lanes,
  input  logic [SLICES-1:0][3:0] stat_offset,
  input  logic [SLICES-1:0][127:0] slice_tbl_data,
  input  logic [SLICES-1:0] slice_cmax_valid,
  input  logic [SLICES-1:0][7:0] slice_cmax_index,
  input  logic [SLICES-1:0][MAG_W*LANES-1:0] slice_cmax_data,
  input  logic west_sexp_ready,

  // outputs of the statistics units and the exponent unit
  output logic [SLICES-1:0] unit_tracking_idle,
  output logic [SLICES-1:0] unit_stat_done,
  output logic [SLICES-1:0][31:0] unit_stat_data,
  output logic [SLICES-1:0] slice_wb_valid,
  output logic [SLICES-1:0][7:0] slice_wb_index,
  output logic [SLICES-1:0][EXP_W*LANES-1:0] slice_wb_exp,
  output logic writeback_done,
  output logic west_sexp_valid,
  output logic [127:0] west_sexp_data,
  output logic stream_busy,
  output logic stream_bank,
  output logic stream_holds_bank0,
  output logic stream_holds_bank1,
  output logic [5:0] status,
  output logic [79:0] layer_out,           // every layer output that leaves for other blocks
  output logic [SLICES-1:0][256+8+2-1:0] sram_port
);

  localparam int BLOCK_W = $clog2(MAX_BLOCKS + 1);
  localparam int STREAM_DEPTH = 3;

  logic core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] unit_rst_n;
  logic regs_rst_n;
  logic reg_side_rst_n;
  logic register_side_up;
  logic core_up;

  logic tables_open;
  logic tables_next;
  logic running;
  logic end_pending;
  logic writeback;
  logic start_refused;
  logic command_refused;
  logic layer_start;
  logic list_read;
  logic layer_live;
  logic writeback_start;
  logic [BLOCK_W-1:0] layer_blocks;
  logic [8:0] layer_beats16;
  logic [13:0] layer_groups;
  logic [6:0] layer_list;
  logic layer_bank;
  logic [8:0] layer_alpha;
  logic slice_lyr_start;
  logic [8:0] slice_cfg_blocks;
  logic [3:0] slice_cfg_ocount;

  logic tracking_idle;
  logic next_writeback_start;
  logic next_stream_start;
  logic next_stream_current;
  logic next_stream_setting;
  logic stream_setting_bank;
  logic [8:0] stream_setting_beats;
  logic [8:0] stream_setting_alpha;
  logic [OUTLIERS-1:0] stream_setting_list_valid;
  logic [OUTLIERS-1:0][11:0] stream_setting_list_index;
  logic lane_pop;
  logic [SLICES-1:0] unit_writeback_finished;
  logic [SLICES-1:0] unit_part_valid;
  logic [SLICES-1:0][31:0] unit_part_data;

  // RESETS
  epi_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .unit_rst_n(unit_rst_n),
    .regs_rst_n(regs_rst_n),
    .reg_side_rst_n(reg_side_rst_n),
    .register_side_up(register_side_up),
    .core_up(core_up)
  );

  // LAYER STATE
  epi_top_layer #(
    .BLOCK_W(BLOCK_W)
  ) u_layer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .command_start(command_start),
    .command_end(command_end),
    .columns(columns),
    .tokens(tokens),
    .outliers(outliers),
    .layer(layer),
    .bank(bank),
    .alpha(alpha),
    .groups_drained(groups_drained),
    .tracking_idle(tracking_idle),
    .writeback_done(writeback_done),
    .stream_holds_bank0(stream_holds_bank0),
    .stream_holds_bank1(stream_holds_bank1),
    .tables_open(tables_open),
    .tables_next(tables_next),
    .running(running),
    .end_pending(end_pending),
    .writeback(writeback),
    .start_refused(start_refused),
    .command_refused(command_refused),
    .layer_start(layer_start),
    .list_read(list_read),
    .layer_live(layer_live),
    .writeback_start(writeback_start),
    .layer_blocks(layer_blocks),
    .layer_beats16(layer_beats16),
    .layer_groups(layer_groups),
    .layer_list(layer_list),
    .layer_bank(layer_bank),
    .layer_alpha(layer_alpha),
    .slice_lyr_start(slice_lyr_start),
    .slice_cfg_blocks(slice_cfg_blocks),
    .slice_cfg_ocount(slice_cfg_ocount)
  );

  assign status = {end_pending, stream_bank, stream_busy, writeback, running, tables_open};
  assign layer_out = {tables_open, tables_next, running, end_pending, writeback, start_refused,
                      command_refused, layer_start, list_read, layer_live, writeback_start,
                      layer_blocks, layer_beats16, layer_groups, layer_list, layer_bank,
                      layer_alpha, slice_lyr_start, slice_cfg_blocks, slice_cfg_ocount,
                      slice_rst_n, regs_rst_n, register_side_up};

  // STATISTICS UNITS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_stats
    epi_top_stats #(
      .SLICE_INDEX(slice),
      .BLOCK_W(BLOCK_W),
      .STREAM_DEPTH(STREAM_DEPTH)
    ) u_stats (
      .clk(clk),
      .rst_n(unit_rst_n[slice]),
      .scan_en(scan_en),
      .layer_start(layer_start),
      .layer_blocks(layer_blocks),
      .layer_bank(layer_bank),
      .tracking_idle(unit_tracking_idle[slice]),
      .cmax_valid(slice_cmax_valid[slice]),
      .cmax_index(slice_cmax_index[slice]),
      .cmax_data(slice_cmax_data[slice]),
      .table_write(stat_write[slice]),
      .table_row(stat_row[slice]),
      .table_half(stat_half[slice]),
      .table_lanes(stat_lanes[slice]),
      .table_offset(stat_offset[slice]),
      .table_data(slice_tbl_data[slice]),
      .next_writeback_start(next_writeback_start),
      .next_stream_start(next_stream_start),
      .next_stream_current(next_stream_current),
      .next_stream_setting(next_stream_setting),
      .layer_beats16(layer_beats16),
      .layer_alpha(layer_alpha),
      .list_valid(slice_olist_valid[slice]),
      .list_index(slice_olist_index[slice]),
      .stream_setting_bank(stream_setting_bank),
      .stream_setting_beats(stream_setting_beats),
      .stream_setting_alpha(stream_setting_alpha),
      .stream_setting_list_valid(stream_setting_list_valid),
      .stream_setting_list_index(stream_setting_list_index),
      .stream_pop(lane_pop),
      .writeback_finished(unit_writeback_finished[slice]),
      .part_valid(unit_part_valid[slice]),
      .part_data(unit_part_data[slice]),
      .wb_valid(slice_wb_valid[slice]),
      .wb_index(slice_wb_index[slice]),
      .wb_exp(slice_wb_exp[slice]),
      .stat_read(stat_read),
      .stat_channel(stat_channel),
      .stat_bank(stat_bank),
      .stat_done(unit_stat_done[slice]),
      .stat_data(unit_stat_data[slice])
    );

    assign sram_port[slice] = {u_stats.port_read, u_stats.port_write, u_stats.port_addr,
                               u_stats.port_wdata};
  end

  assign tracking_idle = &unit_tracking_idle;

  // EXPONENT SETTINGS AND STREAM
  epi_top_exponent #(
    .STREAM_DEPTH(STREAM_DEPTH)
  ) u_exponent (
    .clk(clk),
    .rst_n(core_rst_n),
    .writeback_start(writeback_start),
    .layer_bank(layer_bank),
    .layer_beats16(layer_beats16),
    .layer_alpha(layer_alpha),
    .list_valid(olist_valid),
    .list_index(olist_index),
    .writeback_done(writeback_done),
    .next_writeback_start(next_writeback_start),
    .next_stream_start(next_stream_start),
    .next_stream_current(next_stream_current),
    .next_stream_setting(next_stream_setting),
    .stream_setting_bank(stream_setting_bank),
    .stream_setting_beats(stream_setting_beats),
    .stream_setting_alpha(stream_setting_alpha),
    .stream_setting_list_valid(stream_setting_list_valid),
    .stream_setting_list_index(stream_setting_list_index),
    .lane_pop(lane_pop),
    .writeback_finished(unit_writeback_finished),
    .part_valid(unit_part_valid),
    .part_data(unit_part_data),
    .west_sexp_valid(west_sexp_valid),
    .west_sexp_ready(west_sexp_ready),
    .west_sexp_data(west_sexp_data),
    .stream_busy(stream_busy),
    .stream_bank(stream_bank),
    .stream_holds_bank0(stream_holds_bank0),
    .stream_holds_bank1(stream_holds_bank1)
  );

endmodule
