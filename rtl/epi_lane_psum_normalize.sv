// Sign, magnitude and normalization of the INT32 partial sum.
module epi_lane_psum_normalize (
  input  logic [31:0] psum,
  output logic        negative,
  output logic        zero,
  output logic [4:0]  lead,          // position of the leading one of the magnitude
  output logic [15:0] top,           // upper half of the normalized magnitude
  output logic        sticky         // lower half of the normalized magnitude is not zero
);

  logic [31:0] magnitude;
  logic [31:0] normalized;

  // MAGNITUDE
  // The negation of -2^31 wraps to 2^31, which is the unsigned magnitude.
  assign negative = psum[31];
  assign magnitude = negative ? (~psum + 32'd1) : psum;
  assign zero = (psum == 32'd0);

  // LEADING ONE
  epi_lane_lead_one u_lead_one (
    .value(magnitude),
    .position(lead)
  );

  // NORMALIZE
  assign normalized = magnitude << (5'd31 - lead);
  assign top = normalized[31:16];
  assign sticky = |normalized[15:0];

endmodule
