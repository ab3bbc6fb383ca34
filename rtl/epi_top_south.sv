// South port with the result beats, their token scale and the outlier beats.
module epi_top_south
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic layer_start,

  // slices
  input  logic res_valid,                   // the slices run in lockstep
  input  logic [1:0] res_token,
  input  logic res_last,
  input  logic [SLICES-1:0][8*LANES-1:0] res_data,
  input  logic [SLICES-1:0][LANES-1:0] olo_valid,
  input  logic [SLICES-1:0][3*LANES-1:0] olo_pos,
  input  logic [SLICES-1:0][16*LANES-1:0] olo_data,

  // scales by group parity, and the layer's list
  input  logic [1:0][63:0] scale_buffer,
  input  logic [OUTLIERS-1:0] olist_valid,
  input  logic [OUTLIERS-1:0][2:0] olist_first,

  // port
  output logic south_result_valid,
  output logic [8*TOTAL_LANES-1:0] south_result_data,
  output logic [15:0] south_scale,
  output logic south_outlier_valid,
  output logic [127:0] south_outlier_data,

  output logic [15:0] groups_drained
);

  logic read_slot;
  logic beat_valid;
  logic [1:0] beat_token;
  logic beat_last;
  logic [TOTAL_LANES-1:0] lane_valid;
  logic [TOTAL_LANES-1:0][2:0] lane_pos;
  logic [TOTAL_LANES-1:0][15:0] lane_data;
  logic [OUTLIERS-1:0] reported_hit;
  logic [OUTLIERS-1:0][15:0] reported_data;
  logic [OUTLIERS-1:0] position_hit;
  logic [OUTLIERS-1:0][15:0] position_data;
  logic [3:0][OUTLIERS-1:0][15:0] collected;
  logic sending;
  logic [1:0] send_token;

  // RESULT BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_result_valid <= 1'b0;
      read_slot <= 1'b0;
      groups_drained <= '0;
    end else begin
      south_result_valid <= res_valid;
      if (layer_start) begin
        read_slot <= 1'b0;
        groups_drained <= '0;
      end else if (res_valid && res_last) begin
        read_slot <= ~read_slot;
        groups_drained <= groups_drained + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      south_result_data[8 * LANES * slice +: 8 * LANES] <= res_data[slice];
    end
    south_scale <= scale_buffer[read_slot][16 * res_token +: 16];
  end

  // OUTLIER COLLECTION, BESIDE THE SLICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      beat_valid <= res_valid;
      for (int slice = 0; slice < SLICES; slice++) begin
        lane_valid[LANES * slice +: LANES] <= res_valid ? olo_valid[slice] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_token <= res_token;
    beat_last <= res_last;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pos[LANES * slice + lane] <= olo_pos[slice][3 * lane +: 3];
        lane_data[LANES * slice + lane] <= olo_data[slice][16 * lane +: 16];
      end
    end
  end

  always_comb begin
    reported_hit = '0;
    reported_data = '0;
    for (int position = 0; position < OUTLIERS; position++) begin
      for (int lane = 0; lane < TOTAL_LANES; lane++) begin
        if (lane_valid[lane] && (lane_pos[lane] == 3'(position))) begin
          reported_hit[position] = 1'b1;
          reported_data[position] = reported_data[position] | lane_data[lane];
        end
      end
    end
  end

  // A channel listed again takes the value reported at its first position
  always_comb begin
    for (int position = 0; position < OUTLIERS; position++) begin
      position_hit[position] = reported_hit[olist_first[position]];
      position_data[position] = reported_data[olist_first[position]];
    end
  end

  // A position never written in the layer reads zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected <= '0;
    end else if (layer_start) begin
      collected <= '0;
    end else begin
      for (int position = 0; position < OUTLIERS; position++) begin
        if (beat_valid && position_hit[position]) begin
          collected[beat_token][position] <= position_data[position];
        end
      end
    end
  end

  // OUTLIER BEATS
  // The four beats follow the group's last result beat. The next group overwrites a token
  // only in the cycle after that token has been sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_token <= '0;
      south_outlier_valid <= 1'b0;
    end else begin
      if (beat_valid && beat_last && (olist_valid != '0)) begin
        sending <= 1'b1;
        send_token <= '0;
      end else if (sending) begin
        sending <= send_token != 2'd3;
        send_token <= send_token + 2'd1;
      end
      south_outlier_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < OUTLIERS; position++) begin
      south_outlier_data[16 * position +: 16] <= olist_valid[position] ? collected[send_token][position] : 16'h0000;
    end
  end

endmodule
