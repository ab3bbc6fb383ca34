// Lane datapath from the partial sum and its column operands to the rounded and smoothed BF16 value.
module epi_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_psum,
  input  logic [15:0]  in_factor,
  input  logic [7:0]   in_exponent,
  input  logic         in_exclude,
  input  logic [127:0] in_weights,
  input  logic [15:0]  in_scale,
  input  logic [127:0] in_acts,
  input  logic [3:0]   in_ocount,
  output logic         out_valid,
  output logic [15:0]  out_value,
  output logic [15:0]  out_smoothed
);

  // VALID CHAIN
  logic [6:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[5:1], in_valid};
    end
  end

  assign out_valid = stage_valid[6];

  // STAGE CLOCK GATES
  // The gates open during reset as well, so that a stage never holds its clock off across a reset.
  logic [6:1] stage_load;
  logic [6:1] stage_clk;

  assign stage_load = {stage_valid[5:1], in_valid} | {6{~rst_n}};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    epi_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // STAGE 1: PARTIAL SUM, MAIN FACTOR AND SIDE PRODUCTS
  logic        psum_negative;
  logic        psum_zero;
  logic [4:0]  psum_lead;
  logic [15:0] psum_top;
  logic        psum_sticky;

  epi_lane_psum_normalize u_psum (
    .psum(in_psum),
    .negative(psum_negative),
    .zero(psum_zero),
    .lead(psum_lead),
    .top(psum_top),
    .sticky(psum_sticky)
  );

  logic [7:0]  factor_exp;
  logic [7:0]  scale_exp;
  logic        factor_scale_zero;
  logic        main_zero;
  logic [15:0] factor_scale;
  logic [9:0]  main_key;

  assign factor_exp = in_factor[14:7];
  assign scale_exp = in_scale[14:7];
  assign factor_scale_zero = (factor_exp == 8'd0) | (scale_exp == 8'd0);
  assign main_zero = psum_zero | factor_scale_zero;
  assign factor_scale = factor_scale_zero ? 16'd0 : ({1'b1, in_factor[6:0]} * {1'b1, in_scale[6:0]});
  assign main_key = main_zero ? 10'd0 : ({5'd0, psum_lead} + {2'd0, factor_exp} + {2'd0, scale_exp});

  logic [7:0]  side_sign;
  logic [8:0]  side_key [8];
  logic [15:0] side_product [8];
  logic [7:0]  side_special;

  for (genvar position = 0; position < 8; position++) begin : g_side
    epi_lane_side_term u_side (
      .activation(in_acts[16 * position +: 16]),
      .weight(in_weights[16 * position +: 16]),
      .active(in_ocount > 4'(position)),
      .sign(side_sign[position]),
      .key(side_key[position]),
      .product(side_product[position]),
      .special(side_special[position])
    );
  end

  logic special;

  assign special = (factor_exp == 8'hFF) | (scale_exp == 8'hFF) | (|side_special);

  logic        s1_main_sign;
  logic        s1_main_zero;
  logic [9:0]  s1_main_key;
  logic [15:0] s1_psum_top;
  logic        s1_psum_sticky;
  logic [15:0] s1_factor_scale;
  logic [7:0]  s1_side_sign;
  logic [8:0]  s1_side_key [8];
  logic [15:0] s1_side_product [8];
  logic        s1_nan;
  logic        s1_exclude;
  logic [7:0]  s1_column_exp;

  always_ff @(posedge stage_clk[1]) begin
    s1_main_sign <= psum_negative ^ in_factor[15] ^ in_scale[15];
    s1_main_zero <= main_zero;
    s1_main_key <= main_key;
    s1_psum_top <= psum_top;
    s1_psum_sticky <= psum_sticky;
    s1_factor_scale <= factor_scale;
    s1_side_sign <= side_sign;
    s1_side_key <= side_key;
    s1_side_product <= side_product;
    s1_nan <= special;
    s1_exclude <= in_exclude;
    s1_column_exp <= in_exponent;
  end

  // STAGE 2: MAIN PRODUCT AND LARGEST EXPONENT
  logic [9:0] all_keys [9];
  logic [9:0] key_max;

  for (genvar position = 0; position < 8; position++) begin : g_keys
    assign all_keys[position] = {1'b0, s1_side_key[position]};
  end
  assign all_keys[8] = s1_main_key;

  epi_lane_max_key u_max_key (
    .key(all_keys),
    .key_max(key_max)
  );

  logic        s2_main_sign;
  logic [31:0] s2_main_product;
  logic        s2_main_sticky;
  logic [7:0]  s2_side_sign;
  logic [15:0] s2_side_product [8];
  logic [8:0]  s2_side_key [8];
  logic [9:0]  s2_main_key;
  logic [9:0]  s2_key_max;
  logic        s2_nan;
  logic        s2_exclude;
  logic [7:0]  s2_column_exp;

  always_ff @(posedge stage_clk[2]) begin
    s2_main_sign <= s1_main_sign;
    s2_main_product <= s1_psum_top * s1_factor_scale;
    s2_main_sticky <= s1_psum_sticky & ~s1_main_zero;
    s2_side_sign <= s1_side_sign;
    s2_side_product <= s1_side_product;
    s2_side_key <= s1_side_key;
    s2_main_key <= s1_main_key;
    s2_key_max <= key_max;
    s2_nan <= s1_nan;
    s2_exclude <= s1_exclude;
    s2_column_exp <= s1_column_exp;
  end

  // STAGE 3: ALIGNMENT
  // Each term becomes a ones' complement word; the count of negative terms completes the negation.
  logic [28:0] side_term [8];
  logic [29:0] main_term;
  logic [3:0]  negative_count;

  for (genvar position = 0; position < 8; position++) begin : g_align_side
    logic [27:0] aligned;

    epi_lane_align #(
      .WIDTH(28)
    ) u_align (
      .value({s2_side_product[position], 12'd0}),
      .distance(s2_key_max - {1'b0, s2_side_key[position]}),
      .sticky_in(1'b0),
      .aligned(aligned)
    );

    assign side_term[position] = {s2_side_sign[position], aligned ^ {28{s2_side_sign[position]}}};
  end

  logic [28:0] main_aligned;

  epi_lane_align #(
    .WIDTH(29)
  ) u_align_main (
    .value(s2_main_product[31:3]),
    .distance(s2_key_max - s2_main_key),
    .sticky_in(s2_main_sticky | (|s2_main_product[2:0])),
    .aligned(main_aligned)
  );

  assign main_term = {s2_main_sign, main_aligned ^ {29{s2_main_sign}}};

  always_comb begin
    negative_count = {3'd0, s2_main_sign};
    for (int position = 0; position < 8; position++) begin
      negative_count = negative_count + {3'd0, s2_side_sign[position]};
    end
  end

  logic [28:0] s3_side_term [8];
  logic [29:0] s3_main_term;
  logic [3:0]  s3_negative_count;
  logic [9:0]  s3_key_max;
  logic        s3_nan;
  logic        s3_exclude;
  logic [7:0]  s3_column_exp;

  always_ff @(posedge stage_clk[3]) begin
    s3_side_term <= side_term;
    s3_main_term <= main_term;
    s3_negative_count <= negative_count;
    s3_key_max <= s2_key_max;
    s3_nan <= s2_nan;
    s3_exclude <= s2_exclude;
    s3_column_exp <= s2_column_exp;
  end

  // STAGE 4: SUM
  logic [32:0] total;

  always_comb begin
    total = {29'd0, s3_negative_count} + {{3{s3_main_term[29]}}, s3_main_term};
    for (int position = 0; position < 8; position++) begin
      total = total + {{4{s3_side_term[position][28]}}, s3_side_term[position]};
    end
  end

  // The value exponent is the largest key less 153 plus the leading-one position of the sum.
  logic [10:0] exp_base;

  assign exp_base = {1'b0, s3_key_max} - 11'd153;

  logic [32:0] s4_total;
  logic [10:0] s4_exp_base;
  logic [10:0] s4_smoothed_base;
  logic        s4_nan;
  logic        s4_exclude;
  logic [7:0]  s4_column_exp;

  always_ff @(posedge stage_clk[4]) begin
    s4_total <= total;
    s4_exp_base <= exp_base;
    s4_smoothed_base <= exp_base - {{3{s3_column_exp[7]}}, s3_column_exp};
    s4_nan <= s3_nan;
    s4_exclude <= s3_exclude;
    s4_column_exp <= s3_column_exp;
  end

  // STAGE 5: MAGNITUDE, LEADING ONE AND NORMALIZE
  logic        sum_negative;
  logic [31:0] sum_magnitude;
  logic [4:0]  sum_lead;
  logic        sum_zero;
  logic [30:0] sum_normalized;           // below the leading one

  assign sum_negative = s4_total[32];
  assign sum_zero = (s4_total == 33'd0);
  assign sum_magnitude = sum_negative ? (~s4_total[31:0] + 32'd1) : s4_total[31:0];

  epi_lane_lead_one u_sum_lead (
    .value(sum_magnitude),
    .position(sum_lead)
  );

  assign sum_normalized = sum_magnitude[30:0] << (5'd31 - sum_lead);

  logic        s5_sign;
  logic        s5_zero;
  logic [6:0]  s5_fraction;
  logic        s5_round_bit;
  logic        s5_sticky;
  logic [10:0] s5_exp_value;
  logic [10:0] s5_exp_smoothed;
  logic        s5_nan;
  logic        s5_exclude;
  logic [7:0]  s5_column_exp;

  always_ff @(posedge stage_clk[5]) begin
    s5_sign <= sum_negative;
    s5_zero <= sum_zero;
    s5_fraction <= sum_normalized[30:24];
    s5_round_bit <= sum_normalized[23];
    s5_sticky <= |sum_normalized[22:0];
    s5_exp_value <= s4_exp_base + {6'd0, sum_lead};
    s5_exp_smoothed <= s4_smoothed_base + {6'd0, sum_lead};
    s5_nan <= s4_nan;
    s5_exclude <= s4_exclude;
    s5_column_exp <= s4_column_exp;
  end

  // STAGE 6: ROUND, SATURATE AND SMOOTH
  logic [15:0] value;
  logic [15:0] smoothed;

  epi_lane_round u_round (
    .sign(s5_sign),
    .zero(s5_zero),
    .not_a_number(s5_nan),
    .exclude(s5_exclude),
    .fraction(s5_fraction),
    .round_bit(s5_round_bit),
    .sticky(s5_sticky),
    .exp_value(s5_exp_value),
    .exp_smoothed(s5_exp_smoothed),
    .column_exp(s5_column_exp),
    .value(value),
    .smoothed(smoothed)
  );

  always_ff @(posedge stage_clk[6]) begin
    out_value <= value;
    out_smoothed <= smoothed;
  end

endmodule
