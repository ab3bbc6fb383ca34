// Gather register, staging memory and drain word registers of one lane.
module epi_slice_stage
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [BF16_W-1:0] smoothed,
  input  logic [7:0] insert,
  input  logic [6:0] filled,
  input  logic stage_write,
  input  logic stage_read,
  input  logic [7:0] stage_addr,

  input  logic read_load,
  input  logic word_take,
  input  logic word_shift,

  output logic [BF16_W-1:0] emit_value
);

  localparam int GATHERED = 7;               // the eighth value goes straight from stage 6

  logic [127:0] wdata;
  logic [127:0] rdata;
  logic [127:0] next_word_q;
  logic [127:0] word_q;

  // GATHER REGISTER AND WRITE DATA
  // Positions that the word has not reached yet are written as zero.
  for (genvar slot = 0; slot < GATHERED; slot++) begin : g_gather
    logic gather_clk;
    logic [BF16_W-1:0] gather_q;

    epi_clock_gate u_gate (
      .clk(clk),
      .enable(insert[slot] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gather_q <= smoothed;
    end

    assign wdata[BF16_W*slot +: BF16_W] = insert[slot] ? smoothed : (filled[slot] ? gather_q : '0);
  end

  assign wdata[BF16_W*GATHERED +: BF16_W] = insert[GATHERED] ? smoothed : '0;

  epi_sram_256x128 u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .read(stage_read),
    .write(stage_write),
    .addr(stage_addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // DRAIN WORDS
  always_ff @(posedge clk) begin
    if (read_load) begin
      next_word_q <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      word_q <= next_word_q;
    end else if (word_shift) begin
      word_q <= {{BF16_W{1'b0}}, word_q[127:BF16_W]};
    end
  end

  assign emit_value = word_q[BF16_W-1:0];

endmodule
