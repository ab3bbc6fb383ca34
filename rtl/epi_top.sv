// Foyaite-EPI epilogue top level with its four slices.
module epi_top
  import epi_pkg::*;
(
  // north
  input  logic north_psum_valid,
  input  logic [128*LANES-1:0] north_psum_data,
  output logic north_credit,

  // west
  input  logic west_tbl_valid,
  output logic west_tbl_ready,
  input  logic [15:0] west_tbl_addr,
  input  logic [127:0] west_tbl_data,
  input  logic west_oact_valid,
  output logic west_oact_ready,
  input  logic [127:0] west_oact_data,
  output logic west_sexp_valid,
  input  logic west_sexp_ready,
  output logic [127:0] west_sexp_data,

  // south
  output logic south_result_valid,
  output logic [32*LANES-1:0] south_result_data,
  output logic [15:0] south_scale,
  output logic south_outlier_valid,
  output logic [127:0] south_outlier_data,

  // east
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int BLOCK_W = $clog2(MAX_BLOCKS + 1);
  localparam int GROUP_BEATS_W = BLOCK_W + 2;
  localparam int STREAM_DEPTH = 3;          // west beats a unit may have ahead of the loader

  if (LANES < 2 || LANES > 4) begin : g_lanes_check
    $error("LANES is %0d, and a slice has 2 to 4 lanes", LANES);
  end

  // resets
  logic core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] unit_rst_n;
  logic regs_rst_n;
  logic reg_side_rst_n;
  logic register_side_up;
  logic core_up;

  // register handshake
  logic request_level;
  logic acknowledge_level;
  logic held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;

  // registers and layer
  logic command_start;
  logic command_end;
  logic [12:0] columns;
  logic [15:0] tokens;
  logic [3:0] outliers;
  logic [6:0] layer;
  logic bank;
  logic [8:0] alpha;
  logic stat_read;
  logic [11:0] stat_channel;
  logic stat_bank;
  logic stat_done;
  logic [31:0] stat_data;
  logic [5:0] status;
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
  logic writeback_done;
  logic [BLOCK_W-1:0] layer_blocks;
  logic [8:0] layer_beats16;
  logic [13:0] layer_groups;
  logic [6:0] layer_list;
  logic layer_bank;
  logic [8:0] layer_alpha;
  logic [15:0] groups_drained;
  logic [23:0] beats_accepted;

  // north and west
  logic group_loaded;
  logic group_taken;
  logic beat_without_credit;
  logic [SLICES-1:0] stat_write;
  logic [SLICES-1:0][7:0] stat_row;
  logic [SLICES-1:0] stat_half;
  logic [SLICES-1:0][LANES-1:0] stat_lanes;
  logic [SLICES-1:0][3:0] stat_offset;
  logic list_write;
  logic [6:0] list_write_index;

  // statistics and exponents
  logic tracking_idle;
  logic [SLICES-1:0] unit_tracking_idle;
  logic [SLICES-1:0] unit_tracking_idle_q;
  logic west_tracking_idle;
  logic [SLICES-1:0] unit_stat_done;
  logic [SLICES-1:0][31:0] unit_stat_data;
  logic [1:0] stat_unit;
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
  logic stream_busy;
  logic stream_bank;
  logic stream_holds_bank0;
  logic stream_holds_bank1;

  // outlier list
  logic [OUTLIERS-1:0] olist_valid;
  logic [OUTLIERS-1:0][11:0] olist_index;
  logic [OUTLIERS-1:0][2:0] olist_first;
  logic [SLICES-1:0][OUTLIERS-1:0] slice_olist_valid;
  logic [SLICES-1:0][OUTLIERS-1:0][11:0] slice_olist_index;

  // token scale
  logic [1:0][63:0] scale_buffer;

  // slice inputs
  logic slice_lyr_start;
  logic [8:0] slice_cfg_blocks;
  logic [3:0] slice_cfg_ocount;
  logic [SLICES-1:0] slice_tbl_valid;
  logic [SLICES-1:0] slice_tbl_weight;
  logic [SLICES-1:0][1:0] slice_tbl_lane;
  logic [SLICES-1:0][7:0] slice_tbl_index;
  logic [SLICES-1:0][127:0] slice_tbl_data;
  logic [SLICES-1:0] slice_oact_valid;
  logic [SLICES-1:0][2:0] slice_oact_beat;
  logic [SLICES-1:0][127:0] slice_oact_data;
  logic [SLICES-1:0] slice_rcp_valid;
  logic [SLICES-1:0][63:0] slice_rcp_data;
  logic [SLICES-1:0] slice_wb_valid;
  logic [SLICES-1:0][7:0] slice_wb_index;
  logic [SLICES-1:0][EXP_W*LANES-1:0] slice_wb_exp;

  // slice outputs
  logic [SLICES-1:0] slice_tmax_valid;
  logic [SLICES-1:0][59:0] slice_tmax_data;
  logic [SLICES-1:0] slice_cmax_valid;
  logic [SLICES-1:0][7:0] slice_cmax_index;
  logic [SLICES-1:0][MAG_W*LANES-1:0] slice_cmax_data;
  logic [SLICES-1:0] slice_res_valid;
  logic [SLICES-1:0][1:0] slice_res_token;
  logic [SLICES-1:0] slice_res_last;
  logic [SLICES-1:0][8*LANES-1:0] slice_res_data;
  logic [SLICES-1:0][LANES-1:0] slice_olo_valid;
  logic [SLICES-1:0][3*LANES-1:0] slice_olo_pos;
  logic [SLICES-1:0][16*LANES-1:0] slice_olo_data;
  logic [SLICES-1:0] slice_err_overrun;
  logic [SLICES-1:0] overrun_seen;
  logic [SLICES:0][7:0] scan_chain;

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

  // REGISTER BLOCK
  epi_top_reg_side u_reg_side (
    .reg_clk(reg_clk),
    .rst_n(reg_side_rst_n),
    .core_up(core_up),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .acknowledge_level(acknowledge_level),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .core_rdata(core_rdata)
  );

  assign status = {end_pending, stream_bank, stream_busy, writeback, running, tables_open};

  epi_top_regs u_regs (
    .clk(clk),
    .rst_n(regs_rst_n),
    .scan_en(scan_en),
    .register_side_up(register_side_up),
    .request_level(request_level),
    .acknowledge_level(acknowledge_level),
    .held_write(held_write),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .core_rdata(core_rdata),
    .command_start(command_start),
    .command_end(command_end),
    .columns(columns),
    .tokens(tokens),
    .outliers(outliers),
    .layer(layer),
    .bank(bank),
    .alpha(alpha),
    .stat_read(stat_read),
    .stat_channel(stat_channel),
    .stat_bank(stat_bank),
    .stat_done(stat_done),
    .stat_data(stat_data),
    .status(status),
    .error_overrun(|overrun_seen),
    .error_start_refused(start_refused),
    .error_beat_without_credit(beat_without_credit),
    .error_command_refused(command_refused),
    .beats(beats_accepted),
    .groups(groups_drained)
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

  // NORTH STRIP
  epi_top_north #(
    .GROUP_BEATS_W(GROUP_BEATS_W)
  ) u_north (
    .clk(clk),
    .rst_n(core_rst_n),
    .north_psum_valid(north_psum_valid),
    .north_credit(north_credit),
    .layer_start(layer_start),
    .layer_live(layer_live),
    .layer_running(running | end_pending),
    .group_beats({layer_blocks, 2'b00}),
    .layer_groups(layer_groups),
    .group_loaded(group_loaded),
    .group_taken(group_taken),
    .beats_accepted(beats_accepted),
    .beat_without_credit(beat_without_credit)
  );

  // WEST LOGIC
  epi_top_west u_west (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .west_tbl_valid(west_tbl_valid),
    .west_tbl_ready(west_tbl_ready),
    .west_tbl_addr(west_tbl_addr),
    .west_tbl_data(west_tbl_data),
    .west_oact_valid(west_oact_valid),
    .west_oact_ready(west_oact_ready),
    .west_oact_data(west_oact_data),
    .tables_open(tables_open),
    .tables_next(tables_next),
    .layer_start(layer_start),
    .layer_live(layer_live),
    .layer_groups(layer_groups),
    .group_taken(group_taken),
    .group_loaded(group_loaded),
    .stream_holds_bank0(stream_holds_bank0),
    .stream_holds_bank1(stream_holds_bank1),
    .tracking_idle(west_tracking_idle),
    .slice_tbl_valid(slice_tbl_valid),
    .slice_tbl_weight(slice_tbl_weight),
    .slice_tbl_lane(slice_tbl_lane),
    .slice_tbl_index(slice_tbl_index),
    .slice_tbl_data(slice_tbl_data),
    .slice_oact_valid(slice_oact_valid),
    .slice_oact_beat(slice_oact_beat),
    .slice_oact_data(slice_oact_data),
    .stat_write(stat_write),
    .stat_row(stat_row),
    .stat_half(stat_half),
    .stat_lanes(stat_lanes),
    .stat_offset(stat_offset),
    .list_write(list_write),
    .list_write_index(list_write_index)
  );

  // OUTLIER LISTS
  epi_top_olist u_olist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_write(list_write),
    .list_write_index(list_write_index),
    .list_write_data(slice_tbl_data[0]),
    .list_read(list_read),
    .layer_list(layer_list),
    .olist_valid(olist_valid),
    .olist_index(olist_index),
    .olist_first(olist_first),
    .slice_olist_valid(slice_olist_valid),
    .slice_olist_index(slice_olist_index)
  );

  // TOKEN SCALE
  epi_top_scale u_scale (
    .clk(clk),
    .rst_n(core_rst_n),
    .layer_start(layer_start),
    .tmax_valid(slice_tmax_valid[0]),
    .tmax_data(slice_tmax_data),
    .rcp_valid(slice_rcp_valid),
    .rcp_data(slice_rcp_data),
    .scale_buffer(scale_buffer)
  );

  // CHANNEL STATISTICS, ONE UNIT BESIDE EACH SLICE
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
  end

  assign tracking_idle = &unit_tracking_idle;

  // The west sees tracking a cycle late, from a register beside each unit, since a slice's
  // column maximum arrives too late to cross the band in its own cycle. A start closes the
  // tables long before its first column maximum, so no table word can fall into that cycle.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!unit_rst_n[slice]) begin
        unit_tracking_idle_q[slice] <= 1'b1;
      end else begin
        unit_tracking_idle_q[slice] <= unit_tracking_idle[slice];
      end
    end
  end

  assign west_tracking_idle = &unit_tracking_idle_q;
  assign stat_unit = 2'((32'(stat_channel) % TOTAL_LANES) / LANES);
  assign stat_done = |unit_stat_done;
  assign stat_data = unit_stat_data[stat_unit];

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

  // SOUTH PORT
  epi_top_south u_south (
    .clk(clk),
    .rst_n(core_rst_n),
    .layer_start(layer_start),
    .res_valid(slice_res_valid[0]),
    .res_token(slice_res_token[0]),
    .res_last(slice_res_last[0]),
    .res_data(slice_res_data),
    .olo_valid(slice_olo_valid),
    .olo_pos(slice_olo_pos),
    .olo_data(slice_olo_data),
    .scale_buffer(scale_buffer),
    .olist_valid(olist_valid),
    .olist_first(olist_first),
    .south_result_valid(south_result_valid),
    .south_result_data(south_result_data),
    .south_scale(south_scale),
    .south_outlier_valid(south_outlier_valid),
    .south_outlier_data(south_outlier_data),
    .groups_drained(groups_drained)
  );

  // OVERRUN FLAGS, BESIDE THE SLICES
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      overrun_seen <= '0;
    end else begin
      overrun_seen <= slice_err_overrun;
    end
  end

  // SLICES
  assign scan_chain[0] = scan_in[7:0];

  epi_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .slice_index(2'd0),
    .north_psum_valid(north_psum_valid),
    .north_psum_data(north_psum_data[32 * LANES * 0 +: 32 * LANES]),
    .lyr_start(slice_lyr_start),
    .cfg_blocks(slice_cfg_blocks),
    .cfg_ocount(slice_cfg_ocount),
    .cfg_olist_valid(slice_olist_valid[0]),
    .cfg_olist_index(slice_olist_index[0]),
    .tbl_valid(slice_tbl_valid[0]),
    .tbl_weight(slice_tbl_weight[0]),
    .tbl_lane(slice_tbl_lane[0]),
    .tbl_index(slice_tbl_index[0]),
    .tbl_data(slice_tbl_data[0]),
    .oact_valid(slice_oact_valid[0]),
    .oact_beat(slice_oact_beat[0]),
    .oact_data(slice_oact_data[0]),
    .rcp_valid(slice_rcp_valid[0]),
    .rcp_data(slice_rcp_data[0]),
    .wb_valid(slice_wb_valid[0]),
    .wb_index(slice_wb_index[0]),
    .wb_exp(slice_wb_exp[0]),
    .tmax_valid(slice_tmax_valid[0]),
    .tmax_data(slice_tmax_data[0]),
    .cmax_valid(slice_cmax_valid[0]),
    .cmax_index(slice_cmax_index[0]),
    .cmax_data(slice_cmax_data[0]),
    .res_valid(slice_res_valid[0]),
    .res_token(slice_res_token[0]),
    .res_last(slice_res_last[0]),
    .res_data(slice_res_data[0]),
    .olo_valid(slice_olo_valid[0]),
    .olo_pos(slice_olo_pos[0]),
    .olo_data(slice_olo_data[0]),
    .err_overrun(slice_err_overrun[0])
  );

  epi_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .slice_index(2'd1),
    .north_psum_valid(north_psum_valid),
    .north_psum_data(north_psum_data[32 * LANES * 1 +: 32 * LANES]),
    .lyr_start(slice_lyr_start),
    .cfg_blocks(slice_cfg_blocks),
    .cfg_ocount(slice_cfg_ocount),
    .cfg_olist_valid(slice_olist_valid[1]),
    .cfg_olist_index(slice_olist_index[1]),
    .tbl_valid(slice_tbl_valid[1]),
    .tbl_weight(slice_tbl_weight[1]),
    .tbl_lane(slice_tbl_lane[1]),
    .tbl_index(slice_tbl_index[1]),
    .tbl_data(slice_tbl_data[1]),
    .oact_valid(slice_oact_valid[1]),
    .oact_beat(slice_oact_beat[1]),
    .oact_data(slice_oact_data[1]),
    .rcp_valid(slice_rcp_valid[1]),
    .rcp_data(slice_rcp_data[1]),
    .wb_valid(slice_wb_valid[1]),
    .wb_index(slice_wb_index[1]),
    .wb_exp(slice_wb_exp[1]),
    .tmax_valid(slice_tmax_valid[1]),
    .tmax_data(slice_tmax_data[1]),
    .cmax_valid(slice_cmax_valid[1]),
    .cmax_index(slice_cmax_index[1]),
    .cmax_data(slice_cmax_data[1]),
    .res_valid(slice_res_valid[1]),
    .res_token(slice_res_token[1]),
    .res_last(slice_res_last[1]),
    .res_data(slice_res_data[1]),
    .olo_valid(slice_olo_valid[1]),
    .olo_pos(slice_olo_pos[1]),
    .olo_data(slice_olo_data[1]),
    .err_overrun(slice_err_overrun[1])
  );

  epi_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .slice_index(2'd2),
    .north_psum_valid(north_psum_valid),
    .north_psum_data(north_psum_data[32 * LANES * 2 +: 32 * LANES]),
    .lyr_start(slice_lyr_start),
    .cfg_blocks(slice_cfg_blocks),
    .cfg_ocount(slice_cfg_ocount),
    .cfg_olist_valid(slice_olist_valid[2]),
    .cfg_olist_index(slice_olist_index[2]),
    .tbl_valid(slice_tbl_valid[2]),
    .tbl_weight(slice_tbl_weight[2]),
    .tbl_lane(slice_tbl_lane[2]),
    .tbl_index(slice_tbl_index[2]),
    .tbl_data(slice_tbl_data[2]),
    .oact_valid(slice_oact_valid[2]),
    .oact_beat(slice_oact_beat[2]),
    .oact_data(slice_oact_data[2]),
    .rcp_valid(slice_rcp_valid[2]),
    .rcp_data(slice_rcp_data[2]),
    .wb_valid(slice_wb_valid[2]),
    .wb_index(slice_wb_index[2]),
    .wb_exp(slice_wb_exp[2]),
    .tmax_valid(slice_tmax_valid[2]),
    .tmax_data(slice_tmax_data[2]),
    .cmax_valid(slice_cmax_valid[2]),
    .cmax_index(slice_cmax_index[2]),
    .cmax_data(slice_cmax_data[2]),
    .res_valid(slice_res_valid[2]),
    .res_token(slice_res_token[2]),
    .res_last(slice_res_last[2]),
    .res_data(slice_res_data[2]),
    .olo_valid(slice_olo_valid[2]),
    .olo_pos(slice_olo_pos[2]),
    .olo_data(slice_olo_data[2]),
    .err_overrun(slice_err_overrun[2])
  );

  epi_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .slice_index(2'd3),
    .north_psum_valid(north_psum_valid),
    .north_psum_data(north_psum_data[32 * LANES * 3 +: 32 * LANES]),
    .lyr_start(slice_lyr_start),
    .cfg_blocks(slice_cfg_blocks),
    .cfg_ocount(slice_cfg_ocount),
    .cfg_olist_valid(slice_olist_valid[3]),
    .cfg_olist_index(slice_olist_index[3]),
    .tbl_valid(slice_tbl_valid[3]),
    .tbl_weight(slice_tbl_weight[3]),
    .tbl_lane(slice_tbl_lane[3]),
    .tbl_index(slice_tbl_index[3]),
    .tbl_data(slice_tbl_data[3]),
    .oact_valid(slice_oact_valid[3]),
    .oact_beat(slice_oact_beat[3]),
    .oact_data(slice_oact_data[3]),
    .rcp_valid(slice_rcp_valid[3]),
    .rcp_data(slice_rcp_data[3]),
    .wb_valid(slice_wb_valid[3]),
    .wb_index(slice_wb_index[3]),
    .wb_exp(slice_wb_exp[3]),
    .tmax_valid(slice_tmax_valid[3]),
    .tmax_data(slice_tmax_data[3]),
    .cmax_valid(slice_cmax_valid[3]),
    .cmax_index(slice_cmax_index[3]),
    .cmax_data(slice_cmax_data[3]),
    .res_valid(slice_res_valid[3]),
    .res_token(slice_res_token[3]),
    .res_last(slice_res_last[3]),
    .res_data(slice_res_data[3]),
    .olo_valid(slice_olo_valid[3]),
    .olo_pos(slice_olo_pos[3]),
    .olo_data(slice_olo_data[3]),
    .err_overrun(slice_err_overrun[3])
  );

  // Chain 8 and the top segments are stitched in layout
  assign scan_out = {1'b0, scan_chain[SLICES]};

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && $past(rst_n) === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // A statistics word left the west only while tracking was idle in that same cycle
  property table_word_idle;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (|stat_write) |-> $past(tracking_idle);
  endproperty
  assert property (table_word_idle);

  // Statistics words are written only while the tables are open, or just after the start
  // that closed them (a word taken in that cycle, one paced cycle later at most)
  property table_word_in_tables;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (|stat_write) |-> $past(tables_open) || $past(tables_open, 2) || $past(tables_open, 3);
  endproperty
  assert property (table_word_in_tables);
`endif

endmodule
