// Port register, column word, outlier weights and activations beside one lane.
module epi_slice_feed
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic block_swap,
  input  logic start_load,
  input  logic [31:0] psum,
  input  logic [127:0] acts,
  input  logic [15:0] scale,

  input  logic column_read,
  input  logic column_write,
  input  logic column_load,
  input  logic weight_read,
  input  logic weight_write,
  input  logic weight_load,
  input  logic [7:0] memory_addr,
  input  logic writeback_select,
  input  logic [31:0] table_column,
  input  logic [127:0] table_weights,
  input  logic [7:0] writeback_exp,

  output logic [31:0] lane_psum,
  output logic [15:0] lane_factor,
  output logic [7:0] lane_exponent,
  output logic lane_exclude,
  output logic [127:0] lane_weights,
  output logic [15:0] lane_scale,
  output logic [127:0] lane_acts
);

  logic column_clk;
  logic weight_clk;
  logic block_clk;

  logic [31:0] column_rdata;
  logic [127:0] weight_rdata;
  logic [31:0] column_wdata;

  logic [31:0] column_next_q;
  logic [127:0] weights_next_q;
  logic [31:0] column_q;
  logic [127:0] weights_q;

  logic [31:0] psum_q;
  logic [127:0] acts_q;
  logic [15:0] scale_q;

  // MEMORIES
  always_comb begin
    column_wdata = table_column;
    if (writeback_select) begin
      column_wdata = column_next_q;
      column_wdata[CW_EXP_LSB +: EXP_W] = writeback_exp;
    end
  end

  epi_sram_256x32 u_column (
    .clk(clk),
    .rst_n(rst_n),
    .read(column_read),
    .write(column_write),
    .addr(memory_addr),
    .wdata(column_wdata),
    .rdata(column_rdata)
  );

  epi_sram_256x128 u_weights (
    .clk(clk),
    .rst_n(rst_n),
    .read(weight_read),
    .write(weight_write),
    .addr(memory_addr),
    .wdata(table_weights),
    .rdata(weight_rdata)
  );

  // READ REGISTERS
  // The column read register also holds the word of an exponent write-back
  // between its read and its write.
  epi_clock_gate u_column_gate (
    .clk(clk),
    .enable(column_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  epi_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge column_clk) begin
    column_next_q <= column_rdata;
  end

  always_ff @(posedge weight_clk) begin
    weights_next_q <= weight_rdata;
  end

  // CURRENT BLOCK
  // At start, block 0 loads from the read data at the same edge as the next registers,
  // because the first beat of a layer can enter the port register at that edge.
  epi_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_swap | start_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    column_q <= start_load ? column_rdata : column_next_q;
    weights_q <= start_load ? weight_rdata : weights_next_q;
  end

  // PORT REGISTER AND TOKEN COPY
  // Both load in every cycle, so the late beat valid reaches no enable here. The token
  // copy always holds the next beat's activations and input scale.
  always_ff @(posedge clk) begin
    psum_q <= psum;
    acts_q <= acts;
    scale_q <= scale;
  end

  assign lane_psum = psum_q;
  assign lane_factor = column_q[CW_FACTOR_LSB +: BF16_W];
  assign lane_exponent = column_q[CW_EXP_LSB +: EXP_W];
  assign lane_exclude = column_q[CW_EXCLUDE_BIT];
  assign lane_weights = weights_q;
  assign lane_scale = scale_q;
  assign lane_acts = acts_q;

endmodule
