// Largest of the nine exponent keys of a lane beat.
module epi_lane_max_key (
  input  logic [9:0] key [9],
  output logic [9:0] key_max
);

  // PAIRWISE COMPARE
  // Every pair is compared at once to keep the depth at one comparator; ties go to the lower index.
  logic [8:0] wins [9];

  for (genvar i = 0; i < 9; i++) begin : g_row
    for (genvar j = 0; j < 9; j++) begin : g_column
      if (j == i) begin : g_self
        assign wins[i][j] = 1'b1;
      end else if (j > i) begin : g_upper
        assign wins[i][j] = (key[i] >= key[j]);
      end else begin : g_lower
        assign wins[i][j] = ~wins[j][i];
      end
    end
  end

  // SELECT
  logic [9:0] selected [9];

  for (genvar i = 0; i < 9; i++) begin : g_select
    assign selected[i] = (&wins[i]) ? key[i] : 10'd0;
  end

  always_comb begin
    key_max = 10'd0;
    for (int i = 0; i < 9; i++) begin
      key_max = key_max | selected[i];
    end
  end

endmodule
