// West logic for table words, activation forwarding and the activation group slots.
module epi_top_west
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // table port
  input  logic west_tbl_valid,
  output logic west_tbl_ready,
  input  logic [15:0] west_tbl_addr,
  input  logic [127:0] west_tbl_data,

  // activation port
  input  logic west_oact_valid,
  output logic west_oact_ready,
  input  logic [127:0] west_oact_data,

  // layer
  input  logic tables_open,
  input  logic tables_next,
  input  logic layer_start,
  input  logic layer_live,
  input  logic [13:0] layer_groups,
  input  logic group_taken,
  output logic group_loaded,

  // statistics banks with an exponent stream running or waiting
  input  logic stream_holds_bank0,
  input  logic stream_holds_bank1,

  // slices
  output logic [SLICES-1:0] slice_tbl_valid,
  output logic slice_tbl_weight,
  output logic [1:0] slice_tbl_lane,
  output logic [7:0] slice_tbl_index,
  output logic [127:0] slice_tbl_data,
  output logic slice_oact_valid,
  output logic [2:0] slice_oact_beat,
  output logic [127:0] slice_oact_data,

  // statistics and list tables, data on slice_tbl_data
  output logic stat_write,
  output logic [1:0] stat_write_sram,
  output logic [7:0] stat_write_row,
  output logic list_write,
  output logic [6:0] list_write_index
);

  logic table_fire;
  logic table_open;                         // copy of west_tbl_ready for the port registers
  logic table_valid;
  logic table_wait;                         // a weight-maxima word held for its bank's stream
  logic table_waited;
  logic table_send;
  logic table_bank_held;
  logic arriving_held;
  logic [15:0] table_addr;
  logic [127:0] table_data;
  logic is_column;
  logic is_weight;
  logic is_stat;
  logic is_list;
  logic [3:0] weight_lane;
  logic [SLICES-1:0] column_slices;
  logic [SLICES-1:0] weight_slices;
  logic table_out_clk;

  logic oact_fire;
  logic oact_open;                          // copy of west_oact_ready for the port registers
  logic [2:0] beat_count;
  logic [1:0] slots_used;
  logic [13:0] groups_left;
  logic first_beat;
  logic [1:0] slots_released;
  logic [2:0] beat_count_fired;
  logic [1:0] slots_fired;
  logic [13:0] groups_left_fired;
  logic ready_fired;
  logic ready_idle;

  // TABLE INPUT REGISTER
  // A weight-maxima word for a bank whose exponents still stream waits in the port register.
  // Ready is low from the cycle after such a word is taken, so the arriving address is decoded
  // for the ready register. A word that has waited goes out only while the tables are open, so
  // that it never meets the tracking of a layer started in the meantime.
  assign table_fire = west_tbl_valid & west_tbl_ready;
  assign arriving_held = (west_tbl_addr[15:10] == {TBL_STAT, 2'b00})
                       & (west_tbl_addr[9] ? stream_holds_bank1 : stream_holds_bank0);
  assign table_bank_held = table_addr[9] ? stream_holds_bank1 : stream_holds_bank0;
  assign table_wait = table_valid & is_stat & (table_bank_held | (table_waited & ~tables_open));
  assign table_send = table_valid & ~table_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_tbl_ready <= 1'b0;
      table_open <= 1'b0;
      table_valid <= 1'b0;
      table_waited <= 1'b0;
    end else begin
      west_tbl_ready <= tables_next & ~table_wait & ~(table_fire & arriving_held);
      table_open <= tables_next & ~table_wait & ~(table_fire & arriving_held);
      table_valid <= table_fire | table_wait;
      table_waited <= table_wait;
    end
  end

  // The port registers load whenever ready is up, and table_valid marks a transfer. Their
  // enable then comes from a copy of the ready register, not from the late valid input, and
  // the ready output keeps a light load.
  always_ff @(posedge clk) begin
    if (table_open) begin
      table_addr <= west_tbl_addr;
      table_data <= west_tbl_data;
    end
  end

  // TABLE DECODE
  assign is_column = table_addr[15:10] == 6'b000000;
  assign is_weight = table_addr[15:12] == TBL_WEIGHT;
  assign is_stat = table_addr[15:10] == {TBL_STAT, 2'b00};
  assign is_list = table_addr[15:7] == {TBL_LIST, 5'b00000};
  assign weight_lane = table_addr[11:8];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      column_slices[slice] = is_column & (table_addr[9:8] == 2'(slice));
      weight_slices[slice] = is_weight & (32'(weight_lane) / LANES == slice);
    end
  end

  // TABLE OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_tbl_valid <= '0;
      stat_write <= 1'b0;
      list_write <= 1'b0;
    end else begin
      slice_tbl_valid <= table_send ? (column_slices | weight_slices) : '0;
      stat_write <= table_send & is_stat;
      list_write <= table_send & is_list;
    end
  end

  epi_clock_gate u_table_out_gate (
    .clk(clk),
    .enable(table_send | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(table_out_clk)
  );

  always_ff @(posedge table_out_clk) begin
    slice_tbl_weight <= is_weight;
    slice_tbl_lane <= 2'(32'(weight_lane) % LANES);
    slice_tbl_index <= table_addr[7:0];
    slice_tbl_data <= table_data;
    stat_write_sram <= table_addr[1:0];
    stat_write_row <= {table_addr[9], table_addr[8:2]};
    list_write_index <= table_addr[6:0];
  end

  // ACTIVATION GROUP SLOTS
  // Ready is a register, so both outcomes of this cycle's transfer are prepared and the
  // late west_oact_valid only selects between them. A slot is free again in the cycle after
  // its group's last beat is sampled.
  assign oact_fire = west_oact_valid & west_oact_ready;
  assign first_beat = beat_count == 3'd0;
  assign slots_released = slots_used - {1'b0, group_taken & (slots_used != 2'd0)};
  assign beat_count_fired = (beat_count == 3'd4) ? 3'd0 : beat_count + 3'd1;
  assign slots_fired = slots_released + {1'b0, first_beat};
  assign groups_left_fired = groups_left - {13'b0, first_beat};
  assign ready_fired = layer_live & ((beat_count_fired != 3'd0) | ((slots_fired < 2'd2) & (groups_left_fired != 14'd0)));
  assign ready_idle = layer_live & ((beat_count != 3'd0) | ((slots_released < 2'd2) & (groups_left != 14'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_oact_ready <= 1'b0;
      oact_open <= 1'b0;
      beat_count <= '0;
      slots_used <= '0;
      groups_left <= '0;
    end else if (layer_start) begin
      west_oact_ready <= 1'b0;
      oact_open <= 1'b0;
      beat_count <= '0;
      slots_used <= '0;
      groups_left <= layer_groups;
    end else if (oact_fire) begin
      west_oact_ready <= ready_fired;
      oact_open <= ready_fired;
      beat_count <= beat_count_fired;
      slots_used <= slots_fired;
      groups_left <= groups_left_fired;
    end else begin
      west_oact_ready <= ready_idle;
      oact_open <= ready_idle;
      slots_used <= slots_released;
    end
  end

  // ACTIVATION FORWARDING
  // One register from the port to every slice. A group's activations must reach the slices
  // within the previous group's beats for full rate at N = 2L, so there is no second stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_oact_valid <= 1'b0;
    end else begin
      slice_oact_valid <= oact_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (oact_open) begin
      slice_oact_beat <= beat_count;
      slice_oact_data <= west_oact_data;
    end
  end

  assign group_loaded = slice_oact_valid & (slice_oact_beat == 3'd4);

endmodule
