// Staging write and drain control, reciprocal double buffer and overrun flag.
module epi_slice_drain
  import epi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] last_block,

  input  logic s6_valid,
  input  logic [1:0] s6_token,
  input  logic [7:0] s6_block,
  input  logic s6_last,

  input  logic rcp_valid,
  input  logic [BF16_W*TOKENS_PER_GROUP-1:0] rcp_data,

  // STAGING WRITES
  output logic [7:0] insert,                 // stage 6 value goes to this word position
  output logic [6:0] filled,                 // positions held in the gather register
  output logic stage_write,
  output logic stage_read,
  output logic [7:0] stage_addr,

  // DRAIN
  output logic read_load,
  output logic word_take,
  output logic word_shift,
  output logic emit_valid,
  output logic [7:0] emit_block,
  output logic [3:0] quant_valid,            // quantizer stages 0 to 3
  output logic [15:0] reciprocal,            // of the emitted token

  output logic res_valid,
  output logic [1:0] res_token,
  output logic res_last,
  output logic err_overrun
);

  localparam int WORD_VALUES = 8;
  localparam int DEADLINE = 8;               // stage 6 to write, 15 cycles from the port

  // writer
  logic [2:0] position;
  logic complete;
  logic partial;
  logic write_now;
  logic pending_q;
  logic [3:0] age_q;
  logic [6:0] filled_q;
  logic [6:0] word_q;
  logic [1:0] write_group_q;

  // reader
  logic [1:0] read_group_q;
  logic [6:0] read_word_q;
  logic read_now;
  logic read_issued_q;
  logic next_full_q;
  logic [6:0] next_word_q;
  logic next_last_q;
  logic next_group_q;
  logic [1:0] distance;
  logic overrun;

  // emitter
  logic take;
  logic word_valid_q;
  logic [2:0] emit_position_q;
  logic [6:0] emit_word_q;
  logic emit_last_q;
  logic emit_group_q;
  logic emit_end;

  // reciprocals
  logic [BF16_W*TOKENS_PER_GROUP-1:0] rcp_q [2];
  logic [1:0] rcp_full_q;
  logic rcp_slot_q;

  logic [3:0] quant_valid_q;
  logic [3:0][1:0] quant_token_q;
  logic [3:0] quant_last_q;

  // WRITER
  // A word is written once its eighth value is in stage 6. If it is not
  // complete eight cycles after its oldest unwritten value reached stage 6,
  // the partial word is written, so no beat waits more than 15 cycles.
  assign position = {s6_block[0], s6_token};
  assign complete = s6_valid & (position == 3'(WORD_VALUES - 1));
  assign partial = pending_q & (age_q == 4'(DEADLINE));
  assign write_now = complete | partial;

  for (genvar slot = 0; slot < WORD_VALUES; slot++) begin : g_insert
    assign insert[slot] = s6_valid & (position == 3'(slot));
  end

  assign filled = filled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      age_q <= '0;
      filled_q <= '0;
      write_group_q <= '0;
    end else begin
      if (write_now) begin
        pending_q <= 1'b0;
      end else if (s6_valid && !pending_q) begin
        pending_q <= 1'b1;
        age_q <= 4'd1;
      end else if (pending_q) begin
        age_q <= age_q + 4'd1;
      end

      if (complete) begin
        filled_q <= '0;
      end else if (s6_valid && position == 3'd0) begin
        filled_q <= 7'd1;
      end else if (s6_valid) begin
        filled_q[position] <= 1'b1;
      end

      if (complete && s6_last) begin
        write_group_q <= write_group_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      word_q <= s6_block[7:1];
    end
  end

  // READER
  // A group is read once all its words are written. One word is held in the
  // read register ahead of the word being emitted.
  assign read_now = (write_group_q != read_group_q) & ~next_full_q & ~read_issued_q & ~write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group_q <= '0;
      read_word_q <= '0;
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= read_now;
      if (read_now && read_word_q == last_block[7:1]) begin
        read_word_q <= '0;
        read_group_q <= read_group_q + 2'd1;
      end else if (read_now) begin
        read_word_q <= read_word_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      next_word_q <= read_word_q;
      next_last_q <= (read_word_q == last_block[7:1]);
      next_group_q <= read_group_q[0];
    end
  end

  assign stage_write = write_now;
  assign stage_read = read_now;
  assign stage_addr = write_now ? {write_group_q[0], word_q} : {read_group_q[0], read_word_q};
  assign read_load = read_issued_q;

  // OVERRUN
  // The writer is two groups ahead of the reader when both use one buffer.
  assign distance = write_group_q - read_group_q;
  assign overrun = (distance == 2'd3) | ((distance == 2'd2) & (read_word_q <= word_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_overrun <= 1'b0;
    end else begin
      err_overrun <= write_now & overrun;
    end
  end

  // EMITTER
  assign emit_end = ~word_valid_q | (emit_position_q == 3'(WORD_VALUES - 1));
  assign take = next_full_q & rcp_full_q[next_group_q] & emit_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full_q <= 1'b0;
      word_valid_q <= 1'b0;
      emit_position_q <= '0;
    end else begin
      if (read_issued_q) begin
        next_full_q <= 1'b1;
      end else if (take) begin
        next_full_q <= 1'b0;
      end

      if (take) begin
        word_valid_q <= 1'b1;
        emit_position_q <= '0;
      end else if (word_valid_q) begin
        word_valid_q <= ~emit_end;
        emit_position_q <= emit_position_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      emit_word_q <= next_word_q;
      emit_last_q <= next_last_q;
      emit_group_q <= next_group_q;
    end
  end

  assign word_take = take;
  assign word_shift = word_valid_q & ~take;
  assign emit_valid = word_valid_q;
  assign emit_block = {emit_word_q, emit_position_q[2]};

  // RECIPROCALS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_slot_q <= 1'b0;
      rcp_full_q <= '0;
    end else begin
      if (rcp_valid) begin
        rcp_slot_q <= ~rcp_slot_q;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (rcp_valid && rcp_slot_q == 1'(slot)) begin
          rcp_full_q[slot] <= 1'b1;
        end else if (word_valid_q && emit_last_q && emit_end && emit_group_q == 1'(slot)) begin
          rcp_full_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (rcp_valid && rcp_slot_q == 1'(slot)) begin
        rcp_q[slot] <= rcp_data;
      end
    end
  end

  // QUANTIZER CONTROL
  assign reciprocal = rcp_q[emit_group_q][BF16_W*emit_position_q[1:0] +: BF16_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_valid_q <= '0;
      res_valid <= 1'b0;
    end else begin
      quant_valid_q <= {quant_valid_q[2:0], word_valid_q};
      res_valid <= quant_valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q) begin
      quant_token_q[0] <= emit_position_q[1:0];
      quant_last_q[0] <= emit_last_q & emit_end;
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (quant_valid_q[stage-1]) begin
        quant_token_q[stage] <= quant_token_q[stage-1];
        quant_last_q[stage] <= quant_last_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_token <= '0;
      res_last <= 1'b0;
    end else if (quant_valid_q[3]) begin
      res_token <= quant_token_q[3];
      res_last <= quant_last_q[3];
    end
  end

  assign quant_valid = quant_valid_q;

endmodule
