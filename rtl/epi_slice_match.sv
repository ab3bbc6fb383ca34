// Matches the lanes' columns of a block against the layer's outlier list.
module epi_slice_match
  import epi_pkg::*;
(
  input  logic clk,
  input  logic [7:0] block,
  input  logic [1:0] slice_index,
  input  logic [OUTLIERS-1:0] olist_valid,
  input  logic [12*OUTLIERS-1:0] olist_index,
  output logic [LANES-1:0] hit,
  output logic [3*LANES-1:0] position
);

  logic [11:0] column [LANES];
  logic [LANES-1:0] found;
  logic [2:0] found_position [LANES];

  // COMPARE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column[lane] = 12'(TOTAL_LANES * block) + 12'(LANES * slice_index) + 12'(lane);
      found[lane] = 1'b0;
      found_position[lane] = '0;
      for (int entry = OUTLIERS - 1; entry >= 0; entry--) begin
        if (olist_valid[entry] && olist_index[12*entry +: 12] == column[lane]) begin
          found[lane] = 1'b1;
          found_position[lane] = 3'(entry);
        end
      end
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      hit[lane] <= found[lane];
      position[3*lane +: 3] <= found_position[lane];
    end
  end

endmodule
