// Right shift of a term into the sum window, with the bits shifted out kept as sticky.
module epi_lane_align #(
  parameter int WIDTH = 29
) (
  input  logic [WIDTH-1:0] value,
  input  logic [9:0]       distance,     // exponent key of the largest term minus this one
  input  logic             sticky_in,
  output logic [WIDTH-1:0] aligned
);

  logic [4:0]       shift;
  logic [WIDTH-1:0] shifted;
  logic [WIDTH-1:0] lost_mask;
  logic             lost;

  // SHIFT
  // Any distance of 31 or more clears a word of at most 31 bits, so the shifter stops there.
  assign shift = (distance > 10'd31) ? 5'd31 : distance[4:0];
  assign shifted = value >> shift;

  // STICKY
  assign lost_mask = ~({WIDTH{1'b1}} << shift);
  assign lost = |(value & lost_mask);
  assign aligned = {shifted[WIDTH-1:1], shifted[0] | lost | sticky_in};

endmodule
