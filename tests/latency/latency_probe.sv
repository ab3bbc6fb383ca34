// Probe bound into every slice that times its staging writes and its token-scale loop.
module latency_probe
  import latency_pkg::*;
(
  input  logic clk,
  input  logic [1:0] slice_index,
  input  logic beat_valid,
  input  logic [LANES-1:0] stage_write,
  input  logic [LANES-1:0][7:0] stage_addr,
  input  logic [LANES-1:0][127:0] stage_wdata,
  input  logic tmax_valid,
  input  logic [15*4-1:0] tmax_data,
  input  logic rcp_valid,
  input  logic [16*4-1:0] rcp_data
);

  typedef struct {
    int beat;
    longint edge_cycle;
    logic [7:0] addr;
    int slot;
    logic [LANES-1:0] held;
    bit wrong;
  } pending_t;

  longint cycle = 0;
  int beats_seen = 0;
  int tmax_seen = 0;
  int rcp_seen = 0;
  pending_t pending [$];
  longint tmax_edge [$];

  // EXPECTED VALUES
  function automatic logic [15:0] expected_value(int beat, int lane);
    return beat_value[beat][16*(LANES*slice_index+lane) +: 16];
  endfunction

  // BEAT PLACEMENT
  // The two staging buffers alternate with every group from reset on, across layers.
  function automatic pending_t place_beat(int beat);
    pending_t entry;
    int layer;
    int position;
    int group;
    int block;
    int token;
    layer = layer_of_beat(beat);
    position = beat - layer_first_beat[layer];
    group = layer_first_group[layer] + position / (4 * layer_blocks[layer]);
    block = (position % (4 * layer_blocks[layer])) / 4;
    token = position % 4;
    entry.beat = beat;
    entry.edge_cycle = cycle;
    entry.addr = {1'(group), 7'(block / 2)};
    entry.slot = 4 * (block % 2) + token;
    entry.held = '0;
    entry.wrong = 1'b0;
    return entry;
  endfunction

  // STAGING WRITES
  // Values are compared as written. A zero in the beat's position is a partial word written
  // before the beat reached it, since every expected value is nonzero.
  task automatic check_writes();
    for (int index = 0; index < pending.size(); index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] written;
        logic [15:0] expected;
        if (pending[index].held[lane] || !stage_write[lane] || stage_addr[lane] !== pending[index].addr) begin
          continue;
        end
        written = stage_wdata[lane][16*pending[index].slot +: 16];
        expected = expected_value(pending[index].beat, lane);
        if (written === expected) begin
          pending[index].held[lane] = 1'b1;
        end else if (written !== 16'h0000) begin
          fail($sformatf("cycle %0d slice %0d lane %0d beat %0d: staging word %02h holds %04h, expected %04h",
                         cycle, slice_index, lane, pending[index].beat, pending[index].addr, written, expected));
          pending[index].held[lane] = 1'b1;
          pending[index].wrong = 1'b1;
        end
      end
    end

    for (int index = pending.size() - 1; index >= 0; index--) begin
      longint latency;
      latency = cycle - pending[index].edge_cycle;
      if (pending[index].held == '1 && !pending[index].wrong) begin
        beat_checks++;
        latency_count[latency < 63 ? latency : 63]++;
        if (latency > latency_max) begin
          latency_max = int'(latency);
        end
        if (latency > max_latency) begin
          fail($sformatf("cycle %0d slice %0d beat %0d: staging write %0d cycles after the port register (bound %0d)",
                         cycle, slice_index, pending[index].beat, latency, max_latency));
        end else begin
          pass();
        end
        pending.delete(index);
      end else if (pending[index].held == '1) begin
        pending.delete(index);
      end else if (latency > write_timeout) begin
        fail($sformatf("cycle %0d slice %0d beat %0d: no staging write holds the beat after %0d cycles",
                       cycle, slice_index, pending[index].beat, latency));
        pending.delete(index);
      end
    end
  endtask

  // TOKEN-SCALE LOOP
  // tmax_valid follows the load of the maxima register by one edge, and the reciprocal
  // register loads at the edge that samples rcp_valid.
  task automatic check_loop();
    if (tmax_valid === 1'b1) begin
      if (tmax_seen >= group_rcp.size()) begin
        fail($sformatf("cycle %0d slice %0d: token maxima of a group that was never sent", cycle, slice_index));
      end else if (tmax_data !== group_tmax[tmax_seen][slice_index]) begin
        fail($sformatf("cycle %0d slice %0d group %0d: token maxima %015h, expected %015h",
                       cycle, slice_index, tmax_seen, tmax_data, group_tmax[tmax_seen][slice_index]));
      end
      tmax_edge.push_back(cycle - 1);
      tmax_seen++;
    end

    if (rcp_valid === 1'b1) begin
      longint loop;
      if (tmax_edge.size() == 0) begin
        fail($sformatf("cycle %0d slice %0d: reciprocals before the token maxima of their group", cycle, slice_index));
      end else begin
        loop = cycle - tmax_edge.pop_front();
        loop_checks++;
        if (loop > loop_max) begin
          loop_max = int'(loop);
        end
        if (rcp_seen < group_rcp.size() && rcp_data !== group_rcp[rcp_seen]) begin
          fail($sformatf("cycle %0d slice %0d group %0d: reciprocals %016h, expected %016h",
                         cycle, slice_index, rcp_seen, rcp_data, group_rcp[rcp_seen]));
        end else if (loop > max_loop) begin
          fail($sformatf("cycle %0d slice %0d group %0d: token-scale loop of %0d cycles (bound %0d)",
                         cycle, slice_index, rcp_seen, loop, max_loop));
        end else begin
          pass();
        end
      end
      rcp_seen++;
    end
  endtask

  // EVERY EDGE
  always @(posedge clk) begin
    cycle++;
    check_writes();
    if (beat_valid === 1'b1) begin
      if (beats_seen >= beat_value.size()) begin
        fail($sformatf("cycle %0d slice %0d: beat %0d was never sent", cycle, slice_index, beats_seen));
      end else begin
        pending.push_back(place_beat(beats_seen));
      end
      beats_seen++;
    end
    check_loop();
  end

  // END OF RUN
  always @(run_end) begin
    final_check();
  end

  function automatic void final_check();
    if (pending.size() != 0) begin
      fail($sformatf("cycle %0d slice %0d: %0d beats never written to staging", cycle, slice_index, pending.size()));
    end
    if (tmax_edge.size() != 0 || rcp_seen != group_rcp.size()) begin
      fail($sformatf("cycle %0d slice %0d: %0d of %0d groups got their reciprocals", cycle, slice_index, rcp_seen, group_rcp.size()));
    end
    if (beats_seen != beat_value.size()) begin
      fail($sformatf("cycle %0d slice %0d: %0d of %0d beats reached the port register", cycle, slice_index, beats_seen, beat_value.size()));
    end
  endfunction

endmodule
