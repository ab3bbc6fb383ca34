// Layer data, bounds and results shared by the latency testbench and its probes.
package latency_pkg;

  localparam int SLICES = 4;
  localparam int LANES = 4;

  // BOUNDS
  int max_latency = 15;
  int max_loop = 7;
  int write_timeout = 64;                   // cycles a beat may wait before it counts as lost

  // LAYERS
  int layer_count = 0;
  int layer_blocks [$];                     // column blocks per group
  int layer_first_beat [$];                 // beats since reset before the layer
  int layer_first_group [$];                // groups since reset before the layer

  // EXPECTED VALUES
  logic [16*SLICES*LANES-1:0] beat_value [$];       // v_s of every lane, in beat order since reset
  logic [15*4-1:0] group_tmax [$][SLICES];          // partial token maxima of each slice
  logic [16*4-1:0] group_rcp [$];                   // reciprocals of the four tokens

  // RESULTS
  event run_end;                            // the probes make their final checks
  int passed = 0;
  int failed = 0;
  int latency_max = 0;
  int latency_count [64];                   // beat checks by cycles from port register to write
  int loop_max = 0;
  int beat_checks = 0;
  int loop_checks = 0;
  int messages = 0;

  function automatic void fail(string message);
    failed++;
    messages++;
    if (messages <= 40) begin
      $display("FAIL %s", message);
    end
  endfunction

  function automatic void pass();
    passed++;
  endfunction

  // Layer of a beat, by its index since reset.
  function automatic int layer_of_beat(int beat);
    int layer = 0;
    while (layer + 1 < layer_count && beat >= layer_first_beat[layer + 1]) begin
      layer++;
    end
    return layer;
  endfunction

endpackage
