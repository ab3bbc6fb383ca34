// Outlier activations and input scales of two groups of four tokens.
module epi_slice_acts
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic oact_valid,
  input  logic [2:0] oact_beat,
  input  logic [127:0] oact_data,

  input  logic next_group,
  input  logic [1:0] next_token,

  output logic [127:0] token_acts,
  output logic [15:0] token_scale
);

  localparam int SLOTS = 2;
  localparam int BEATS = TOKENS_PER_GROUP + 1;   // four tokens, then the scales

  logic slot_q;
  logic [127:0] stored_acts [SLOTS][TOKENS_PER_GROUP];
  logic [15:0] stored_scale [SLOTS][TOKENS_PER_GROUP];

  // WRITE SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else if (oact_valid && oact_beat == 3'(TOKENS_PER_GROUP)) begin
      slot_q <= ~slot_q;
    end
  end

  // STORE
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      logic beat_clk;

      epi_clock_gate u_gate (
        .clk(clk),
        .enable((oact_valid & (oact_beat == 3'(beat)) & (slot_q == 1'(slot))) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );
    end

    for (genvar token = 0; token < TOKENS_PER_GROUP; token++) begin : g_token
      logic [127:0] acts_q;
      logic [15:0] scale_q;

      always_ff @(posedge g_beat[token].beat_clk) begin
        acts_q <= oact_data;
      end

      always_ff @(posedge g_beat[TOKENS_PER_GROUP].beat_clk) begin
        scale_q <= oact_data[BF16_W*token +: BF16_W];
      end

      assign stored_acts[slot][token] = acts_q;
      assign stored_scale[slot][token] = scale_q;
    end
  end

  // TOKEN SELECT
  assign token_acts = stored_acts[next_group][next_token];
  assign token_scale = stored_scale[next_group][next_token];

endmodule
