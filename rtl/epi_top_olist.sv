// Outlier list SRAMs, written from table words and read at each start.
module epi_top_olist
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic list_write,
  input  logic [6:0] list_write_index,
  input  logic [127:0] list_write_data,
  input  logic list_read,
  input  logic [6:0] layer_list,
  output logic [OUTLIERS-1:0] olist_valid,
  output logic [OUTLIERS-1:0][11:0] olist_index,
  output logic [OUTLIERS-1:0][2:0] olist_first,  // lowest used position of the same channel
  output logic [SLICES-1:0][OUTLIERS-1:0] slice_olist_valid,
  output logic [SLICES-1:0][OUTLIERS-1:0][11:0] slice_olist_index
);

  logic list_answer;
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;
  logic [127:0] entries;
  logic [OUTLIERS-1:0][2:0] first_position;
  logic olist_clk;

  // Positions 0 to 3 in the first SRAM, 4 to 7 in the second
  epi_sram_128x64 u_low (
    .clk(clk),
    .rst_n(rst_n),
    .read(list_read),
    .write(list_write),
    .addr(list_write ? list_write_index : layer_list),
    .wdata(list_write_data[63:0]),
    .rdata(low_rdata)
  );

  epi_sram_128x64 u_high (
    .clk(clk),
    .rst_n(rst_n),
    .read(list_read),
    .write(list_write),
    .addr(list_write ? list_write_index : layer_list),
    .wdata(list_write_data[127:64]),
    .rdata(high_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_answer <= 1'b0;
    end else begin
      list_answer <= list_read;
    end
  end

  // LAYER LIST
  assign entries = {high_rdata, low_rdata};

  // FIRST POSITIONS
  // A slice reports a column only at its lowest used position, so a channel listed twice is
  // copied at the south port from that position.
  always_comb begin
    for (int position = 0; position < OUTLIERS; position++) begin
      first_position[position] = 3'(position);
      for (int earlier = position - 1; earlier >= 0; earlier--) begin
        if (!entries[16 * earlier + 15] && (entries[16 * earlier +: 12] == entries[16 * position +: 12])) begin
          first_position[position] = 3'(earlier);
        end
      end
    end
  end

  epi_clock_gate u_olist_gate (
    .clk(clk),
    .enable(list_answer | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(olist_clk)
  );

  // Bit 15 of an entry marks an empty position. Each slice and its statistics unit read
  // their own copy, placed beside them, since the list SRAMs stand at the west end.
  always_ff @(posedge olist_clk) begin
    if (!rst_n) begin
      olist_valid <= '0;
      olist_index <= '0;
      olist_first <= '0;
      slice_olist_valid <= '0;
      slice_olist_index <= '0;
    end else begin
      for (int position = 0; position < OUTLIERS; position++) begin
        olist_valid[position] <= ~entries[16 * position + 15];
        olist_index[position] <= entries[16 * position +: 12];
        olist_first[position] <= first_position[position];
        for (int slice = 0; slice < SLICES; slice++) begin
          slice_olist_valid[slice][position] <= ~entries[16 * position + 15];
          slice_olist_index[slice][position] <= entries[16 * position +: 12];
        end
      end
    end
  end

endmodule
