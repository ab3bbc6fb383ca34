// Token-scale unit with the cross-slice maximum, the reciprocal and scale, and the scale buffer.
module epi_top_scale
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic layer_start,

  // slices
  input  logic tmax_valid,                  // the slices run in lockstep
  input  logic [SLICES-1:0][59:0] tmax_data,
  output logic [SLICES-1:0] rcp_valid,
  output logic [SLICES-1:0][63:0] rcp_data,

  // scales of the two newest groups, by group parity
  output logic [1:0][63:0] scale_buffer
);

  // Stage numbers count from the slice register that holds tmax_data (0) to the slice
  // register that takes rcp_data (7).
  logic valid1;
  logic [SLICES-1:0][59:0] partial1;
  logic valid2;
  logic [1:0][59:0] pair2;
  logic valid3;
  logic [59:0] maximum3;
  logic valid4;
  logic [3:0][15:0] recip_entry4;
  logic [3:0][15:0] scale_entry4;
  logic [3:0][7:0] exponent4;
  logic [3:0] zero4;
  logic valid5;
  logic [63:0] rcp5;
  logic [3:0][15:0] recip_entry;
  logic [3:0][15:0] scale_entry;
  logic [3:0][15:0] recip_value;
  logic [3:0][15:0] scale_value;
  logic [3:0][9:0] recip_exponent;
  logic [3:0][9:0] scale_exponent;
  logic write_slot;

  function automatic logic [14:0] larger(input logic [14:0] first, input logic [14:0] second);
    larger = (first >= second) ? first : second;
  endfunction

  // STAGE 1, BESIDE EACH SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= tmax_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial1 <= tmax_data;
  end

  // STAGE 2, MAXIMUM OF SLICES 0 AND 1 AND OF SLICES 2 AND 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    for (int token = 0; token < 4; token++) begin
      pair2[0][15 * token +: 15] <= larger(partial1[0][15 * token +: 15], partial1[1][15 * token +: 15]);
      pair2[1][15 * token +: 15] <= larger(partial1[2][15 * token +: 15], partial1[3][15 * token +: 15]);
    end
  end

  // STAGE 3, MAXIMUM OF THE PAIRS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    for (int token = 0; token < 4; token++) begin
      maximum3[15 * token +: 15] <= larger(pair2[0][15 * token +: 15], pair2[1][15 * token +: 15]);
    end
  end

  // STAGE 4, TABLE LOOKUP
  for (genvar token = 0; token < 4; token++) begin : g_tables
    epi_top_recip_table u_recip (
      .fraction(maximum3[15 * token +: 7]),
      .value(recip_entry[token])
    );

    epi_top_scale_table u_scale (
      .fraction(maximum3[15 * token +: 7]),
      .value(scale_entry[token])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    for (int token = 0; token < 4; token++) begin
      recip_entry4[token] <= recip_entry[token];
      scale_entry4[token] <= scale_entry[token];
      exponent4[token] <= maximum3[15 * token + 7 +: 8];
      zero4[token] <= maximum3[15 * token +: 15] == 15'd0;
    end
  end

  // STAGE 5, EXPONENT OF THE RECIPROCAL AND OF THE SCALE
  // The reciprocal can only overflow and the scale can only underflow
  always_comb begin
    for (int token = 0; token < 4; token++) begin
      recip_exponent[token] = {2'b00, recip_entry4[token][14:7]} + 10'd127 - {2'b00, exponent4[token]};
      scale_exponent[token] = {2'b00, scale_entry4[token][14:7]} + {2'b00, exponent4[token]} - 10'd127;
      if (zero4[token]) begin
        recip_value[token] = 16'h0000;
      end else if (recip_exponent[token] >= 10'd255) begin
        recip_value[token] = {1'b0, BF16_MAX_MAG};
      end else begin
        recip_value[token] = {1'b0, recip_exponent[token][7:0], recip_entry4[token][6:0]};
      end
      if (zero4[token] || scale_exponent[token][9] || scale_exponent[token] == 10'd0) begin
        scale_value[token] = 16'h0000;
      end else begin
        scale_value[token] = {1'b0, scale_exponent[token][7:0], scale_entry4[token][6:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      valid5 <= valid4;
      if (layer_start) begin
        write_slot <= 1'b0;
      end else if (valid4) begin
        write_slot <= ~write_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    rcp5 <= recip_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_buffer <= '0;
    end else if (valid4) begin
      scale_buffer[write_slot] <= scale_value;
    end
  end

  // STAGE 6, OUTPUT REGISTERS BESIDE EACH SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_valid <= '0;
    end else begin
      rcp_valid <= {SLICES{valid5}};
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      rcp_data[slice] <= rcp5;
    end
  end

endmodule
