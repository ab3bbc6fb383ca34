// Rounding of the normalized sum to BF16 and the smoothed copy of the result.
module epi_lane_round (
  input  logic              sign,
  input  logic              zero,            // the sum is zero
  input  logic              not_a_number,
  input  logic              exclude,
  input  logic [6:0]        fraction,        // bits below the leading one
  input  logic              round_bit,
  input  logic              sticky,
  input  logic signed [10:0] exp_value,      // biased exponent before a rounding carry
  input  logic signed [10:0] exp_smoothed,   // the same less the column's exponent
  input  logic signed [7:0] column_exp,
  output logic [15:0]       value,
  output logic [15:0]       smoothed
);

  localparam logic [15:0] NAN = 16'h7FC0;
  localparam logic [14:0] MAX_MAGNITUDE = 15'h7F7F;

  // ROUND TO NEAREST EVEN
  logic       round_up;
  logic [6:0] rounded;
  logic       carry;

  assign round_up = round_bit & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + {7'd0, round_up};

  // EXPONENT CANDIDATES
  // Both carry cases are decided ahead of the rounding carry, which then only selects.
  logic signed [10:0] value_exp_up;
  logic signed [10:0] smoothed_exp_up;
  logic               value_over_keep;
  logic               value_over_up;
  logic               value_under_keep;
  logic               value_under_up;
  logic               smoothed_over_keep;
  logic               smoothed_over_up;
  logic               smoothed_under_keep;
  logic               smoothed_under_up;

  assign value_exp_up = exp_value + 11'sd1;
  assign smoothed_exp_up = exp_smoothed + 11'sd1;
  assign value_over_keep = (exp_value >= 11'sd255);
  assign value_over_up = (value_exp_up >= 11'sd255);
  assign value_under_keep = (exp_value <= 11'sd0);
  assign value_under_up = (value_exp_up <= 11'sd0);
  assign smoothed_over_keep = (exp_smoothed >= 11'sd255);
  assign smoothed_over_up = (smoothed_exp_up >= 11'sd255);
  assign smoothed_under_keep = (exp_smoothed <= 11'sd0);
  assign smoothed_under_up = (smoothed_exp_up <= 11'sd0);

  logic [7:0] value_exp;
  logic [7:0] smoothed_exp;
  logic       value_over;
  logic       value_under;
  logic       smoothed_over;
  logic       smoothed_under;

  assign value_exp = carry ? value_exp_up[7:0] : exp_value[7:0];
  assign smoothed_exp = carry ? smoothed_exp_up[7:0] : exp_smoothed[7:0];
  assign value_over = carry ? value_over_up : value_over_keep;
  assign value_under = carry ? value_under_up : value_under_keep;
  assign smoothed_over = carry ? smoothed_over_up : smoothed_over_keep;
  assign smoothed_under = carry ? smoothed_under_up : smoothed_under_keep;

  // SATURATED VALUE UNDER SMOOTHING
  // A saturated value keeps fraction 0x7F, and its exponent 254 less the column's exponent stays below
  // 255 unless the column's exponent is negative.
  logic [7:0] saturated_smoothed_exp;

  assign saturated_smoothed_exp = 8'd254 - column_exp;

  // PACK
  always_comb begin
    if (exclude) begin
      value = 16'd0;
    end else if (not_a_number) begin
      value = NAN;
    end else if (zero | value_under) begin
      value = 16'd0;
    end else if (value_over) begin
      value = {sign, MAX_MAGNITUDE};
    end else begin
      value = {sign, value_exp, rounded};
    end
  end

  always_comb begin
    if (exclude) begin
      smoothed = 16'd0;
    end else if (not_a_number) begin
      smoothed = NAN;
    end else if (zero | value_under) begin
      smoothed = 16'd0;
    end else if (value_over) begin
      if (column_exp[7]) begin
        smoothed = {sign, MAX_MAGNITUDE};
      end else begin
        smoothed = {sign, saturated_smoothed_exp, 7'h7F};
      end
    end else if (smoothed_over) begin
      smoothed = {sign, MAX_MAGNITUDE};
    end else if (smoothed_under) begin
      smoothed = 16'd0;
    end else begin
      smoothed = {sign, smoothed_exp, rounded};
    end
  end

endmodule
