// Token maxima of a group and column maxima of each block from lane stage 6.
module epi_slice_maxima
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic s6_valid,
  input  logic [1:0] s6_token,
  input  logic [7:0] s6_block,
  input  logic s6_last,
  input  logic [BF16_W*LANES-1:0] value,
  input  logic [BF16_W*LANES-1:0] smoothed,
  input  logic [LANES-1:0] listed,

  output logic tmax_valid,
  output logic [MAG_W*TOKENS_PER_GROUP-1:0] tmax_data,
  output logic cmax_valid,
  output logic [7:0] cmax_index,
  output logic [MAG_W*LANES-1:0] cmax_data
);

  localparam int LAST_TOKEN = TOKENS_PER_GROUP - 1;

  function automatic logic is_nan(input logic [15:0] word);
    return (word[14:7] == 8'hFF) && (word[6:0] != 7'd0);
  endfunction

  function automatic logic [MAG_W-1:0] larger(input logic [MAG_W-1:0] a, input logic [MAG_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  localparam int CANDIDATES = LANES + 1;      // the token's running maximum and the lanes

  logic [MAG_W-1:0] value_mag [LANES];
  logic [MAG_W-1:0] smooth_mag [LANES];
  logic [MAG_W-1:0] column_next [LANES];
  logic [MAG_W-1:0] candidate [CANDIDATES];
  logic ahead [CANDIDATES][CANDIDATES];
  logic [CANDIDATES-1:0] wins;
  logic [MAG_W-1:0] token_next;

  logic [MAG_W-1:0] column_max_q [LANES];
  logic [MAG_W-1:0] token_max_q [TOKENS_PER_GROUP];   // entry 0 belongs to the stage 6 token

  // MAGNITUDES
  // NaN counts as zero in both maxima. Listed outlier channels leave the
  // token maximum only; excluded columns already carry a zero value.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      value_mag[lane] = is_nan(value[BF16_W*lane +: BF16_W]) ? '0 : value[BF16_W*lane +: MAG_W];
      smooth_mag[lane] = (is_nan(smoothed[BF16_W*lane +: BF16_W]) || listed[lane]) ? '0 : smoothed[BF16_W*lane +: MAG_W];
      column_next[lane] = (s6_token == 2'd0) ? value_mag[lane] : larger(column_max_q[lane], value_mag[lane]);
    end
  end

  // COLUMN MAXIMA
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        column_max_q[lane] <= column_next[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid && s6_token == 2'(LAST_TOKEN)) begin
      cmax_index <= s6_block;
      for (int lane = 0; lane < LANES; lane++) begin
        cmax_data[MAG_W*lane +: MAG_W] <= column_next[lane];
      end
    end
  end

  // TOKEN MAXIMA
  // Every pair of candidates is compared at once and the winner selected
  // one-hot, so that the group's last beat reaches tmax_data in one cycle.
  // On equal values the lower index wins.
  always_comb begin
    candidate[0] = (s6_block == 8'd0) ? '0 : token_max_q[0];
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane+1] = smooth_mag[lane];
    end
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = 0; second < CANDIDATES; second++) begin
        ahead[first][second] = (candidate[first] >= candidate[second]);
      end
    end
    for (int first = 0; first < CANDIDATES; first++) begin
      wins[first] = 1'b1;
      for (int second = 0; second < CANDIDATES; second++) begin
        if (second > first) begin
          wins[first] = wins[first] & ahead[first][second];
        end else if (second < first) begin
          wins[first] = wins[first] & ~ahead[second][first];
        end
      end
    end
    token_next = '0;
    for (int first = 0; first < CANDIDATES; first++) begin
      token_next = token_next | (candidate[first] & {MAG_W{wins[first]}});
    end
  end

  // The running maxima rotate by one entry a beat, as the tokens do.
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      for (int token = 0; token < LAST_TOKEN; token++) begin
        token_max_q[token] <= token_max_q[token+1];
      end
      token_max_q[LAST_TOKEN] <= token_next;
    end
  end

  // On the group's last beat (token 3) the other entries hold tokens 0 to 2.
  always_ff @(posedge clk) begin
    if (s6_valid && s6_last) begin
      for (int token = 0; token < LAST_TOKEN; token++) begin
        tmax_data[MAG_W*token +: MAG_W] <= token_max_q[token+1];
      end
      tmax_data[MAG_W*LAST_TOKEN +: MAG_W] <= token_next;
    end
  end

  // OUTPUT VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmax_valid <= 1'b0;
      cmax_valid <= 1'b0;
    end else begin
      tmax_valid <= s6_valid & s6_last;
      cmax_valid <= s6_valid & (s6_token == 2'(LAST_TOKEN));
    end
  end

endmodule
