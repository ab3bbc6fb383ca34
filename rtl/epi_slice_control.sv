// Beat counters, configuration, table and write-back registers of one slice.
module epi_slice_control
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic north_psum_valid,

  input  logic lyr_start,
  input  logic [8:0] cfg_blocks,
  input  logic [3:0] cfg_ocount,
  input  logic [OUTLIERS-1:0] cfg_olist_valid,
  input  logic [12*OUTLIERS-1:0] cfg_olist_index,

  input  logic tbl_valid,
  input  logic tbl_weight,
  input  logic [1:0] tbl_lane,
  input  logic [7:0] tbl_index,
  input  logic [127:0] tbl_data,

  input  logic wb_valid,
  input  logic [7:0] wb_index,
  input  logic [8*LANES-1:0] wb_exp,

  // PORT REGISTER AND NEXT BEAT
  output logic port_valid,
  output logic [1:0] next_token,              // token of the next beat to arrive
  output logic next_group,                    // its activation slot
  output logic block_swap,                    // current column word and weights move to the next block
  output logic start_load,                    // block 0 goes straight from the read data to the current block

  // COLUMN AND WEIGHT MEMORIES
  output logic column_read,
  output logic column_write,
  output logic column_load,
  output logic weight_read,
  output logic [LANES-1:0] weight_write,
  output logic weight_load,
  output logic [7:0] memory_addr,
  output logic writeback_select,
  output logic [127:0] table_data,
  output logic [8*LANES-1:0] writeback_exp,

  // CONFIGURATION
  output logic [3:0] ocount,
  output logic [7:0] last_block,
  output logic [OUTLIERS-1:0] olist_valid,
  output logic [12*OUTLIERS-1:0] olist_index,

  // STAGE TAGS
  output logic [7:0] s5_block,
  output logic s6_valid,
  output logic [1:0] s6_token,
  output logic [7:0] s6_block,
  output logic s6_last
);

  localparam int DEPTH = 6;                   // port register to lane stage 6

  logic config_clk;
  logic table_clk;
  logic writeback_clk;

  logic [7:0] last_block_q;
  logic [3:0] ocount_q;
  logic [OUTLIERS-1:0] olist_valid_q;
  logic [12*OUTLIERS-1:0] olist_index_q;

  logic start_q;
  logic start_load_q;

  logic [1:0] token_q;
  logic [7:0] block_q;
  logic group_q;
  logic block_end;
  logic group_end;
  logic [7:0] fetch_block;

  logic [DEPTH:0] valid_q;
  logic [DEPTH:1][1:0] token_tag_q;
  logic [DEPTH:1][7:0] block_tag_q;
  logic [DEPTH:1] last_tag_q;

  logic table_valid_q;
  logic table_weight_q;
  logic [1:0] table_lane_q;
  logic [127:0] table_data_q;

  logic writeback_read_q;
  logic writeback_wait_q;
  logic writeback_write_q;
  logic writeback_select_q;                   // copy of writeback_write_q for the data mux
  logic [8*LANES-1:0] writeback_exp_q;

  logic fetch;
  logic fetch_q;
  logic table_column;
  logic table_weights;
  logic column_read_q;
  logic weight_read_q;
  logic [7:0] memory_addr_q;

  // START
  // lyr_start goes into this register alone. Block 0 is read in the cycle after, and its
  // data goes straight into the current block, in time for a beat two cycles after
  // lyr_start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_load_q <= 1'b0;
    end else begin
      start_q <= lyr_start;
      start_load_q <= start_q;
    end
  end

  assign start_load = start_load_q;

  // CONFIGURATION REGISTERS
  epi_clock_gate u_config_gate (
    .clk(clk),
    .enable(start_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      last_block_q <= '0;
      olist_valid_q <= '0;
    end else begin
      last_block_q <= 8'(cfg_blocks - 9'd1);
      olist_valid_q <= cfg_olist_valid;
    end
  end

  always_ff @(posedge config_clk) begin
    ocount_q <= cfg_ocount;
    olist_index_q <= cfg_olist_index;
  end

  assign ocount = ocount_q;
  assign last_block = last_block_q;
  assign olist_valid = olist_valid_q;
  assign olist_index = olist_index_q;

  // PORT REGISTER VALID
  // north_psum_valid arrives late from the north strip and goes into this flop alone.
  // Everything else works from the registered valid and the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:0], north_psum_valid};
    end
  end

  assign port_valid = valid_q[0];

  // BEAT COUNTERS
  // The counters give the position of the beat in the port register, and advance as it
  // leaves.
  assign block_end = (token_q == 2'd3);
  assign group_end = block_end & (block_q == last_block_q);
  assign fetch_block = (block_q == last_block_q) ? 8'd0 : block_q + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      token_q <= '0;
      block_q <= '0;
    end else if (valid_q[0]) begin
      token_q <= token_q + 2'd1;
      if (group_end) begin
        block_q <= '0;
      end else if (block_end) begin
        block_q <= block_q + 8'd1;
      end
    end
  end

  // The activation slot follows the groups across layers, as the activation
  // store fills its slots in the same order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= 1'b0;
    end else if (valid_q[0] && group_end) begin
      group_q <= ~group_q;
    end
  end

  // NEXT BEAT
  // The token copy beside each lane loads in every cycle for the next beat to arrive, and
  // the current block moves on at the edge after a block's last token.
  assign next_token = token_q + 2'(valid_q[0]);
  assign next_group = group_q ^ (valid_q[0] & group_end);
  assign block_swap = valid_q[0] & block_end;

  // STAGE TAGS
  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      token_tag_q[1] <= token_q;
      block_tag_q[1] <= block_q;
      last_tag_q[1] <= group_end;
    end
    for (int stage = 2; stage <= DEPTH; stage++) begin
      if (valid_q[stage-1]) begin
        token_tag_q[stage] <= token_tag_q[stage-1];
        block_tag_q[stage] <= block_tag_q[stage-1];
        last_tag_q[stage] <= last_tag_q[stage-1];
      end
    end
  end

  assign s5_block = block_tag_q[DEPTH-1];
  assign s6_valid = valid_q[DEPTH];
  assign s6_token = token_tag_q[DEPTH];
  assign s6_block = block_tag_q[DEPTH];
  assign s6_last = last_tag_q[DEPTH];

  // TABLE REGISTER
  epi_clock_gate u_table_gate (
    .clk(clk),
    .enable(tbl_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_weight_q <= tbl_weight;
    table_lane_q <= tbl_lane;
    table_data_q <= tbl_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid_q <= 1'b0;
    end else begin
      table_valid_q <= tbl_valid;
    end
  end

  assign table_data = table_data_q;

  // EXPONENT WRITE-BACK
  // A beat reads the column word, waits for the read register and writes
  // the word back with the new exponent, in the three cycles that follow it.
  epi_clock_gate u_writeback_gate (
    .clk(clk),
    .enable(wb_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_exp_q <= wb_exp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_read_q <= 1'b0;
      writeback_wait_q <= 1'b0;
      writeback_write_q <= 1'b0;
      writeback_select_q <= 1'b0;
    end else begin
      writeback_read_q <= wb_valid;
      writeback_wait_q <= writeback_read_q;
      writeback_write_q <= writeback_wait_q;
      writeback_select_q <= writeback_wait_q;
    end
  end

  assign writeback_exp = writeback_exp_q;
  assign writeback_select = writeback_select_q;

  // MEMORY PORTS
  // The address comes straight from a register. While the port register holds the first
  // token of a block, the address of the next block is set up, and its words are in the
  // next registers three edges later, in time for the swap after the block's last token.
  // The address falls back to block 0 when idle, for the read after lyr_start. A
  // write-back holds its index until its write. Writes take the port first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_addr_q <= '0;
    end else if (tbl_valid) begin
      memory_addr_q <= tbl_index;
    end else if (wb_valid) begin
      memory_addr_q <= wb_index;
    end else if (writeback_read_q || writeback_wait_q) begin
      memory_addr_q <= memory_addr_q;
    end else if (valid_q[0] && token_q == 2'd0) begin
      memory_addr_q <= fetch_block;
    end else begin
      memory_addr_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= valid_q[0] & (token_q == 2'd0);
    end
  end

  assign memory_addr = memory_addr_q;

  assign fetch = start_q | fetch_q;
  assign table_column = table_valid_q & ~table_weight_q;
  assign table_weights = table_valid_q & table_weight_q;

  assign column_write = table_column | writeback_write_q;
  assign column_read = (fetch | writeback_read_q) & ~column_write;
  assign weight_read = fetch & ~table_weights;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_weight_write
    assign weight_write[lane] = table_weights & (table_lane_q == 2'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_read_q <= 1'b0;
      weight_read_q <= 1'b0;
    end else begin
      column_read_q <= column_read;
      weight_read_q <= weight_read;
    end
  end

  assign column_load = column_read_q;
  assign weight_load = weight_read_q;

endmodule
