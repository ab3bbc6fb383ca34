// One outlier side term: activation times weight in BF16 significands.
module epi_lane_side_term (
  input  logic [15:0] activation,
  input  logic [15:0] weight,
  input  logic        active,        // position below the outlier count
  output logic        sign,
  output logic [8:0]  key,           // sum of biased exponents, zero for a zero term
  output logic [15:0] product,       // significand product, zero for a zero term
  output logic        special        // an active operand is infinity or NaN
);

  logic [7:0] activation_exp;
  logic [7:0] weight_exp;
  logic [15:0] full_product;
  logic        term_zero;

  // DECODE
  assign activation_exp = activation[14:7];
  assign weight_exp = weight[14:7];
  assign term_zero = ~active | (activation_exp == 8'd0) | (weight_exp == 8'd0);
  assign special = active & ((activation_exp == 8'hFF) | (weight_exp == 8'hFF));
  assign sign = ~term_zero & (activation[15] ^ weight[15]);

  // PRODUCT
  assign full_product = {1'b1, activation[6:0]} * {1'b1, weight[6:0]};
  assign product = term_zero ? 16'd0 : full_product;
  assign key = term_zero ? 9'd0 : ({1'b0, activation_exp} + {1'b0, weight_exp});

endmodule
