// INT8 quantizer and outlier output of one lane's drained values.
module epi_slice_quantizer
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic emit_valid,
  input  logic [BF16_W-1:0] emit_value,
  input  logic [3:0] quant_valid,
  input  logic [BF16_W-1:0] reciprocal,
  input  logic listed,
  input  logic [2:0] listed_position,

  output logic [7:0] result,
  output logic olo_valid,
  output logic [2:0] olo_pos,
  output logic [BF16_W-1:0] olo_data
);

  // v_s x r = M_v x M_r x 2^(E_v + E_r - 268)
  localparam int UNIT_EXPONENT = 268;
  localparam int LIMIT = 127;

  logic [BF16_W-1:0] value_q0;
  logic [BF16_W-1:0] reciprocal_q0;

  logic [8:0] exponent_sum;
  logic [8:0] shift;
  logic zero;

  logic [11:0] upper_q1;
  logic [11:0] lower_q1;
  logic [4:0] shift_q1;
  logic saturate_q1;
  logic zero_q1;
  logic sign_q1;
  logic listed_q1;
  logic [2:0] position_q1;
  logic [BF16_W-1:0] value_q1;

  logic [15:0] product_q2;
  logic [4:0] shift_q2;
  logic saturate_q2;
  logic zero_q2;
  logic sign_q2;
  logic listed_q2;
  logic [2:0] position_q2;
  logic [BF16_W-1:0] value_q2;

  logic [31:0] shifted;
  logic [15:0] whole;
  logic round_up;

  logic [6:0] whole_q3;
  logic round_up_q3;
  logic over_q3;
  logic zero_q3;
  logic sign_q3;
  logic listed_q3;
  logic [2:0] position_q3;
  logic [BF16_W-1:0] value_q3;

  logic [7:0] rounded;
  logic [6:0] magnitude;

  // STAGE 0
  // Each lane keeps its own copy of the reciprocal to spare the multipliers
  // a shared register with four lanes of load.
  always_ff @(posedge clk) begin
    if (emit_valid) begin
      value_q0 <= emit_value;
      reciprocal_q0 <= reciprocal;
    end
  end

  // STAGE 1, HALF PRODUCTS AND EXPONENT
  assign exponent_sum = 9'(value_q0[14:7]) + 9'(reciprocal_q0[14:7]);
  assign shift = 9'(UNIT_EXPONENT) - exponent_sum;
  assign zero = (value_q0[14:7] == 8'd0) | ((value_q0[14:7] == 8'hFF) & (value_q0[6:0] != 7'd0)) | (reciprocal_q0[14:7] == 8'd0) | listed;

  always_ff @(posedge clk) begin
    if (quant_valid[0]) begin
      upper_q1 <= 12'({1'b1, value_q0[6:0]}) * 12'({1'b1, reciprocal_q0[6:4]});
      lower_q1 <= 12'({1'b1, value_q0[6:0]}) * 12'(reciprocal_q0[3:0]);
      shift_q1 <= shift[4:0];
      saturate_q1 <= (exponent_sum >= 9'(UNIT_EXPONENT));
      zero_q1 <= zero | (exponent_sum < 9'(UNIT_EXPONENT - 16));
      sign_q1 <= value_q0[15];
      listed_q1 <= listed;
      position_q1 <= listed_position;
      value_q1 <= value_q0;
    end
  end

  // STAGE 2, SIGNIFICAND PRODUCT
  always_ff @(posedge clk) begin
    if (quant_valid[1]) begin
      product_q2 <= {upper_q1, 4'd0} + 16'(lower_q1);
      shift_q2 <= shift_q1;
      saturate_q2 <= saturate_q1;
      zero_q2 <= zero_q1;
      sign_q2 <= sign_q1;
      listed_q2 <= listed_q1;
      position_q2 <= position_q1;
      value_q2 <= value_q1;
    end
  end

  // STAGE 3, ALIGNMENT
  // Shifts from 1 to 16 leave the whole part in the upper half and the
  // rounding bits in the lower half.
  assign shifted = {product_q2, 16'd0} >> shift_q2;
  assign whole = shifted[31:16];
  assign round_up = shifted[15] & ((shifted[14:0] != 15'd0) | whole[0]);

  always_ff @(posedge clk) begin
    if (quant_valid[2]) begin
      whole_q3 <= whole[6:0];
      round_up_q3 <= round_up;
      over_q3 <= saturate_q2 | (whole[15:7] != 9'd0);
      zero_q3 <= zero_q2;
      sign_q3 <= sign_q2;
      listed_q3 <= listed_q2;
      position_q3 <= position_q2;
      value_q3 <= value_q2;
    end
  end

  // STAGE 4, ROUND, CLAMP AND SIGN
  assign rounded = 8'(whole_q3) + 8'(round_up_q3);
  assign magnitude = (over_q3 || rounded > 8'(LIMIT)) ? 7'(LIMIT) : rounded[6:0];

  always_ff @(posedge clk) begin
    if (quant_valid[3]) begin
      result <= zero_q3 ? 8'd0 : (sign_q3 ? -{1'b0, magnitude} : {1'b0, magnitude});
      olo_pos <= position_q3;
      olo_data <= value_q3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      olo_valid <= 1'b0;
    end else begin
      olo_valid <= quant_valid[3] & listed_q3;
    end
  end

endmodule
