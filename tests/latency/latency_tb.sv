// Latency testbench of epi_top for the staging writes and the token-scale loop.
`timescale 1ns / 1ps

module latency_tb;

  import epi_pkg::*;
  import latency_pkg::max_latency;
  import latency_pkg::max_loop;
  import latency_pkg::fail;
  import latency_pkg::pass;

  localparam int BEAT_W = PSUM_W * TOTAL_LANES;
  localparam longint CYCLE_LIMIT = 200000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic north_psum_valid = 1'b0;
  logic [BEAT_W-1:0] north_psum_data = 'x;
  logic north_credit;
  logic west_tbl_valid = 1'b0;
  logic west_tbl_ready;
  logic [15:0] west_tbl_addr = 'x;
  logic [127:0] west_tbl_data = 'x;
  logic west_oact_valid = 1'b0;
  logic west_oact_ready;
  logic [127:0] west_oact_data = 'x;
  logic west_sexp_valid;
  logic west_sexp_ready = 1'b1;
  logic [127:0] west_sexp_data;
  logic south_result_valid;
  logic [32*LANES-1:0] south_result_data;
  logic [15:0] south_scale;
  logic south_outlier_valid;
  logic [127:0] south_outlier_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  epi_top dut (.*);

  // PROBES
  // Bound to the slice module, so they follow the slices whatever their instance names.
  bind epi_slice latency_probe u_latency_probe (
    .clk(clk),
    .slice_index(slice_index),
    .beat_valid(north_psum_valid),
    .stage_write({g_lane[3].u_stage.u_staging.write, g_lane[2].u_stage.u_staging.write,
                  g_lane[1].u_stage.u_staging.write, g_lane[0].u_stage.u_staging.write}),
    .stage_addr({g_lane[3].u_stage.u_staging.addr, g_lane[2].u_stage.u_staging.addr,
                 g_lane[1].u_stage.u_staging.addr, g_lane[0].u_stage.u_staging.addr}),
    .stage_wdata({g_lane[3].u_stage.u_staging.wdata, g_lane[2].u_stage.u_staging.wdata,
                  g_lane[1].u_stage.u_staging.wdata, g_lane[0].u_stage.u_staging.wdata}),
    .tmax_valid(tmax_valid),
    .tmax_data(tmax_data),
    .rcp_valid(rcp_valid),
    .rcp_data(rcp_data)
  );

  // CLOCKS
  always #0.435 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail("the run did not finish");
      summary();
    end
  end

  // RANDOM GAPS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 100);
  endfunction

  // LAYER DATA
  typedef struct {
    int columns;
    int tokens;
    int outliers;
    int list;
    int bank;
    int alpha;
    int psum_gap;
    int oact_gap;
    bit patterned;
    int pattern [8];                        // send cycle of each beat of a word
    int first_table;
    int tables;
    int first_oact;
    int first_beat;
    int beats;
  } layer_t;

  layer_t layers [$];
  logic [15:0] table_addr [$];
  logic [127:0] table_data [$];
  logic [127:0] oact_data [$];
  logic [BEAT_W-1:0] psum_data [$];

  task automatic read_layers(string path);
    int fd;
    int count;
    string kind;
    layer_t layer;
    int groups = 0;
    logic [15:0] addr;
    logic [127:0] word;
    logic [BEAT_W-1:0] beat;
    logic [16*TOTAL_LANES-1:0] values;
    logic [59:0] tmax [SLICES];
    logic [63:0] rcp;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      summary();
    end
    forever begin
      count = $fscanf(fd, "%s", kind);
      if (count != 1 || kind == "done") begin
        break;
      end
      case (kind)
        "layer": begin
          count = $fscanf(fd, "%d %d %d %d %d %d %d %d", layer.columns, layer.tokens, layer.outliers,
                          layer.list, layer.bank, layer.alpha, layer.psum_gap, layer.oact_gap);
          layer.patterned = 1'b0;
          layer.first_table = table_addr.size();
          layer.first_oact = oact_data.size();
          layer.first_beat = psum_data.size();
          latency_pkg::layer_blocks.push_back(layer.columns / TOTAL_LANES);
          latency_pkg::layer_first_beat.push_back(psum_data.size());
          latency_pkg::layer_first_group.push_back(groups);
          latency_pkg::layer_count++;
        end
        "pattern": begin
          count = $fscanf(fd, "%d %d %d %d %d %d %d %d", layer.pattern[0], layer.pattern[1], layer.pattern[2],
                          layer.pattern[3], layer.pattern[4], layer.pattern[5], layer.pattern[6], layer.pattern[7]);
          layer.patterned = 1'b1;
        end
        "tbl": begin
          count = $fscanf(fd, "%h %h", addr, word);
          table_addr.push_back(addr);
          table_data.push_back(word);
        end
        "oact": begin
          count = $fscanf(fd, "%h", word);
          oact_data.push_back(word);
        end
        "psum": begin
          count = $fscanf(fd, "%h %h", beat, values);
          psum_data.push_back(beat);
          latency_pkg::beat_value.push_back(values);
        end
        "group": begin
          count = $fscanf(fd, "%h %h %h %h %h", tmax[0], tmax[1], tmax[2], tmax[3], rcp);
          latency_pkg::group_tmax.push_back(tmax);
          latency_pkg::group_rcp.push_back(rcp);
          groups++;
        end
        "end": begin
          layer.tables = table_addr.size() - layer.first_table;
          layer.beats = psum_data.size() - layer.first_beat;
          layers.push_back(layer);
        end
        default: begin
          fail($sformatf("unknown line '%s' in %s", kind, path));
          break;
        end
      endcase
    end
    $fclose(fd);
  endtask

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #0.5;
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic reg_set(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_get(logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  // TABLES OPEN AND STREAM IDLE
  task automatic wait_tables_open();
    logic [31:0] status;
    do begin
      reg_get(REG_STATUS, status);
    end while (status[5:0] !== 6'b000001);
  endtask

  // TABLE LOADER
  task automatic load_tables(layer_t layer);
    for (int index = layer.first_table; index < layer.first_table + layer.tables; index++) begin
      west_tbl_valid = 1'b1;
      west_tbl_addr = table_addr[index];
      west_tbl_data = table_data[index];
      do begin
        @(posedge clk);
      end while (west_tbl_ready !== 1'b1);
      #0.2;
    end
    west_tbl_valid = 1'b0;
    west_tbl_addr = 'x;
    west_tbl_data = 'x;
  endtask

  // ACTIVATION BUFFER
  // A beat once offered stays until it is taken, so gaps fall only between beats.
  task automatic send_activations(layer_t layer);
    int count;
    int sent = 0;
    count = 5 * layer.tokens / 4;
    while (sent < count) begin
      if (!west_oact_valid && percent() < layer.oact_gap) begin
        west_oact_data = 'x;
      end else begin
        west_oact_valid = 1'b1;
        west_oact_data = oact_data[layer.first_oact + sent];
      end
      @(posedge clk);
      if (west_oact_valid && west_oact_ready === 1'b1) begin
        sent++;
        #0.2;
        west_oact_valid = 1'b0;
      end else begin
        #0.2;
      end
    end
    west_oact_data = 'x;
  endtask

  // ARRAY
  // The array spends a credit in any cycle after the one in which it arrived. With a pattern,
  // each word starts 20 cycles after the previous one ends, so its partial writes stand alone.
  int credits_granted = 0;
  int beats_sent = 0;
  int results_seen = 0;

  always @(posedge clk) begin
    if (north_credit === 1'b1) begin
      credits_granted <= credits_granted + 1;
    end
    if (south_result_valid === 1'b1) begin
      results_seen <= results_seen + 1;
    end
  end

  task automatic send_psums(layer_t layer);
    int sent = 0;
    longint word_start = -1;
    bit due;
    while (sent < layer.beats) begin
      @(posedge clk);
      #0.2;
      if (credits_granted - beats_sent > CREDITS) begin
        fail($sformatf("the array holds %0d credits", credits_granted - beats_sent));
      end
      if (layer.patterned && word_start < 0) begin
        word_start = cycle + 20;
      end
      due = 1'b0;
      if (credits_granted > beats_sent) begin
        due = layer.patterned ? cycle >= word_start + layer.pattern[sent % 8] : percent() >= layer.psum_gap;
      end
      if (due) begin
        north_psum_valid = 1'b1;
        north_psum_data = psum_data[layer.first_beat + sent];
        beats_sent++;
        sent++;
        if (sent % 8 == 0) begin
          word_start = -1;
        end
      end else begin
        north_psum_valid = 1'b0;
        north_psum_data = 'x;
      end
    end
    @(posedge clk);
    #0.2;
    north_psum_valid = 1'b0;
    north_psum_data = 'x;
  endtask

  // LAYER
  task automatic run_layer(int index);
    layer_t layer;
    logic [31:0] value;
    int results_before;
    layer = layers[index];

    reg_set(REG_COLUMNS, 32'(layer.columns));
    reg_set(REG_TOKENS, 32'(layer.tokens));
    reg_set(REG_OUTLIERS, 32'(layer.outliers));
    reg_set(REG_LAYER, 32'(layer.list));
    reg_set(REG_BANK, 32'(layer.bank));
    reg_set(REG_ALPHA, 32'(layer.alpha));
    wait_tables_open();
    load_tables(layer);

    results_before = results_seen;
    reg_set(REG_COMMAND, 32'h1);
    fork
      send_activations(layer);
      send_psums(layer);
    join
    reg_set(REG_COMMAND, 32'h2);
    wait_tables_open();

    reg_get(REG_ERROR, value);
    if (value !== 32'h0) begin
      fail($sformatf("layer %0d: ERROR reads %08h", index, value));
    end else begin
      pass();
    end
    if (results_seen - results_before != layer.beats || credits_granted != beats_sent) begin
      fail($sformatf("layer %0d: %0d of %0d result beats, %0d credits left with the array", index,
                     results_seen - results_before, layer.beats, credits_granted - beats_sent));
    end else begin
      pass();
    end
    if (layer.patterned) begin
      $display("layer %0d: N = %0d, TOKENS = %0d, beats of a word at cycles %0d %0d %0d %0d %0d %0d %0d %0d, done at cycle %0d",
               index, layer.columns, layer.tokens, layer.pattern[0], layer.pattern[1], layer.pattern[2],
               layer.pattern[3], layer.pattern[4], layer.pattern[5], layer.pattern[6], layer.pattern[7], cycle);
    end else begin
      $display("layer %0d: N = %0d, TOKENS = %0d, gaps %0d%% and %0d%%, done at cycle %0d", index,
               layer.columns, layer.tokens, layer.psum_gap, layer.oact_gap, cycle);
    end
  endtask

  // SUMMARY
  function automatic void summary();
    if (latency_pkg::beat_checks == 0 || latency_pkg::loop_checks == 0) begin
      fail("nothing was measured");
    end
    $display("port register to staging write: %0d beat checks, at most %0d cycles (bound %0d)",
             latency_pkg::beat_checks, latency_pkg::latency_max, max_latency);
    for (int latency = 0; latency < 64; latency++) begin
      if (latency_pkg::latency_count[latency] != 0) begin
        $display("  %2d cycles: %0d", latency, latency_pkg::latency_count[latency]);
      end
    end
    $display("token-scale loop: %0d group checks, at most %0d cycles (bound %0d)",
             latency_pkg::loop_checks, latency_pkg::loop_max, max_loop);
    $display("FIGURE port_to_staging_max_cycles %0d", latency_pkg::latency_max);
    $display("FIGURE token_loop_max_cycles %0d", latency_pkg::loop_max);
    $display("%0d passed, %0d failed", latency_pkg::passed, latency_pkg::failed);
    if (latency_pkg::failed != 0) begin
      $error("latency_tb: %0d checks failed", latency_pkg::failed);
    end
    $finish;
  endfunction

  // SEQUENCE
  initial begin
    string path;
    int seed;
    if (!$value$plusargs("layers=%s", path)) begin
      path = "layers.txt";
    end
    void'($value$plusargs("max_latency=%d", max_latency));
    void'($value$plusargs("max_loop=%d", max_loop));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed);
    end
    read_layers(path);

    // Both resets held for ten cycles of their own clock.
    repeat (10) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    for (int index = 0; index < layers.size(); index++) begin
      run_layer(index);
    end

    repeat (20) @(posedge clk);
    -> latency_pkg::run_end;
    #1;
    summary();
  end

endmodule
