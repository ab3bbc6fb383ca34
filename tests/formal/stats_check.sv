module stats_check
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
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
  input  logic [SLICES-1:0][255:0] macro_rdata  // read data of the cut SRAM macros
);

  logic [2:0] edges = '0;                   // clock edges since power-up, held at 7

`ifdef MUTANT90
  logic [SLICES-1:0] unit_tracking_idle [2];
  logic [SLICES-1:0] unit_stat_done [2];
  logic [SLICES-1:0][31:0] unit_stat_data [2];
  logic [SLICES-1:0] slice_wb_valid [2];
  logic [SLICES-1:0][7:0] slice_wb_index [2];
  logic [SLICES-1:0][EXP_W*LANES-1:0] slice_wb_exp [2];
  logic writeback_done [2];
  logic west_sexp_valid [2];
  logic [127:0] west_sexp_data [2];
  logic stream_busy [2];
  logic stream_bank [2];
  logic stream_holds_bank0 [2];
  logic stream_holds_bank1 [2];
  logic [5:0] status [2];
  logic [79:0] layer_out [2];
  logic [SLICES-1:0][256+8+2-1:0] sram_port [2];
`endif

  stats_setting u_setting (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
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
    .groups_drained(groups_drained),
    .olist_valid(olist_valid),
    .olist_index(olist_index),
    .slice_olist_valid(slice_olist_valid),
    .slice_olist_index(slice_olist_index),
    .stat_write(stat_write),
    .stat_row(stat_row),
    .stat_half(stat_half),
    .stat_lanes(stat_lanes),
    .stat_offset(stat_offset),
    .slice_tbl_data(slice_tbl_data),
    .slice_cmax_valid(slice_cmax_valid),
    .slice_cmax_index(slice_cmax_index),
    .slice_cmax_data(slice_cmax_data),
    .west_sexp_ready(west_sexp_ready),
`ifdef MUTANT90
    .unit_tracking_idle(unit_tracking_idle[0]),
    .unit_stat_done(unit_stat_done[0]),
    .unit_stat_data(unit_stat_data[0]),
    .slice_wb_valid(slice_wb_valid[0]),
    .slice_wb_index(slice_wb_index[0]),
    .slice_wb_exp(slice_wb_exp[0]),
    .writeback_done(writeback_done[0]),
    .west_sexp_valid(west_sexp_valid[0]),
    .west_sexp_data(west_sexp_data[0]),
    .stream_busy(stream_busy[0]),
    .stream_bank(stream_bank[0]),
    .stream_holds_bank0(stream_holds_bank0[0]),
    .stream_holds_bank1(stream_holds_bank1[0]),
    .status(status[0]),
    .layer_out(layer_out[0]),
    .sram_port(sram_port[0])
`else
    .unit_tracking_idle(),
    .unit_stat_done(),
    .unit_stat_data(),
    .slice_wb_valid(),
    .slice_wb_index(),
    .slice_wb_exp(),
    .writeback_done(),
    .west_sexp_valid(),
    .west_sexp_data(),
    .stream_busy(),
    .stream_bank(),
    .stream_holds_bank0(),
    .stream_holds_bank1(),
    .status(),
    .layer_out(),
    .sram_port()
`endif
  );

`ifdef MUTANT90
  // Second copy. The proof script gives its units survivor 90 and feeds them the first
  // copy's SRAM read data.
  stats_setting u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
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
    .groups_drained(groups_drained),
    .olist_valid(olist_valid),
    .olist_index(olist_index),
    .slice_olist_valid(slice_olist_valid),
    .slice_olist_index(slice_olist_index),
    .stat_write(stat_write),
    .stat_row(stat_row),
    .stat_half(stat_half),
    .stat_lanes(stat_lanes),
    .stat_offset(stat_offset),
    .slice_tbl_data(slice_tbl_data),
    .slice_cmax_valid(slice_cmax_valid),
    .slice_cmax_index(slice_cmax_index),
    .slice_cmax_data(slice_cmax_data),
    .west_sexp_ready(west_sexp_ready),
    .unit_tracking_idle(unit_tracking_idle[1]),
    .unit_stat_done(unit_stat_done[1]),
    .unit_stat_data(unit_stat_data[1]),
    .slice_wb_valid(slice_wb_valid[1]),
    .slice_wb_index(slice_wb_index[1]),
    .slice_wb_exp(slice_wb_exp[1]),
    .writeback_done(writeback_done[1]),
    .west_sexp_valid(west_sexp_valid[1]),
    .west_sexp_data(west_sexp_data[1]),
    .stream_busy(stream_busy[1]),
    .stream_bank(stream_bank[1]),
    .stream_holds_bank0(stream_holds_bank0[1]),
    .stream_holds_bank1(stream_holds_bank1[1]),
    .status(status[1]),
    .layer_out(layer_out[1]),
    .sram_port(sram_port[1])
  );
`endif

  // One clock edge every second step of the solver
  clock_toggle u_clock (
    .clk(clk)
  );

  // RESET
  // rst_n passes four flops before it reaches the units, so it is held low for the first
  // four edges and the check starts once the fifth edge has reset every unit.
  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    if (edges < 3'd4) begin
      assume (!rst_n);
    end
  end

  // SETTING SELECT
  // One assertion for the four units, so that the solver proves a single output
  logic [SLICES-1:0] setting_clash;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_clash
    assign setting_clash[slice] = u_setting.g_stats[slice].u_stats.job_setting_stream
                                  & u_setting.g_stats[slice].u_stats.writeback_active_new;
  end

  always_ff @(posedge clk) begin
    if (edges >= 3'd5) begin
      assert (setting_clash == '0);
    end
  end

`ifdef MUTANT90
  // OUTPUTS OF BOTH COPIES
  always_ff @(posedge clk) begin
    if (edges >= 3'd5) begin
      assert (unit_tracking_idle[0] == unit_tracking_idle[1]);
      assert (unit_stat_done[0] == unit_stat_done[1]);
      assert (unit_stat_data[0] == unit_stat_data[1]);
      assert (slice_wb_valid[0] == slice_wb_valid[1]);
      assert (slice_wb_index[0] == slice_wb_index[1]);
      assert (slice_wb_exp[0] == slice_wb_exp[1]);
      assert (writeback_done[0] == writeback_done[1]);
      assert (west_sexp_valid[0] == west_sexp_valid[1]);
      assert (west_sexp_data[0] == west_sexp_data[1]);
      assert (stream_busy[0] == stream_busy[1]);
      assert (stream_bank[0] == stream_bank[1]);
      assert (stream_holds_bank0[0] == stream_holds_bank0[1]);
      assert (stream_holds_bank1[0] == stream_holds_bank1[1]);
      assert (status[0] == status[1]);
      assert (layer_out[0] == layer_out[1]);
      assert (sram_port[0] == sram_port[1]);
    end
  end
`endif

endmodule
