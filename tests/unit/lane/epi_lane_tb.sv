// Lane datapath against reference vectors, with gaps in valid and a reset in mid run.

module epi_lane_tb;

  localparam int MAX_VECTORS = 16384;
  localparam int VECTOR_W = 368;
  localparam int LATENCY = 6;

  // VECTOR FILE
  // Word 0 holds the vector count. Fields from the top: psum, factor, exponent, exclude (one nibble),
  // weights, scale, activations, outlier count, expected value, expected smoothed value.
  logic [VECTOR_W-1:0] vectors [MAX_VECTORS + 1];
  int vector_count;

  // DUT
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         in_valid;
  logic [31:0]  in_psum;
  logic [15:0]  in_factor;
  logic [7:0]   in_exponent;
  logic         in_exclude;
  logic [127:0] in_weights;
  logic [15:0]  in_scale;
  logic [127:0] in_acts;
  logic [3:0]   in_ocount;
  logic         out_valid;
  logic [15:0]  out_value;
  logic [15:0]  out_smoothed;

  epi_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_psum(in_psum),
    .in_factor(in_factor),
    .in_exponent(in_exponent),
    .in_exclude(in_exclude),
    .in_weights(in_weights),
    .in_scale(in_scale),
    .in_acts(in_acts),
    .in_ocount(in_ocount),
    .out_valid(out_valid),
    .out_value(out_value),
    .out_smoothed(out_smoothed)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // EXPECTED PIPELINE
  logic [LATENCY:1] model_valid;
  int               model_index [LATENCY + 1];
  int               drive_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_valid <= '0;
    end else begin
      model_valid <= {model_valid[LATENCY-1:1], in_valid};
    end
    model_index[1] <= drive_index;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      model_index[stage] <= model_index[stage - 1];
    end
  end

  // CHECK
  int checked;
  int errors;
  logic [15:0] expected_value;
  logic [15:0] expected_smoothed;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (out_valid !== model_valid[LATENCY]) begin
        errors++;
        $error("out_valid is %b, expected %b", out_valid, model_valid[LATENCY]);
      end else if (model_valid[LATENCY]) begin
        expected_value = vectors[model_index[LATENCY]][31:16];
        expected_smoothed = vectors[model_index[LATENCY]][15:0];
        checked++;
        if (out_value !== expected_value || out_smoothed !== expected_smoothed) begin
          errors++;
          $error("vector %0d: value %h smoothed %h, expected %h %h", model_index[LATENCY], out_value,
                 out_smoothed, expected_value, expected_smoothed);
        end
      end
    end
  end

  // STIMULUS
  task automatic drive_garbage(input logic valid);
    in_valid = valid;
    in_psum = $urandom;
    in_factor = 16'($urandom);
    in_exponent = 8'($urandom);
    in_exclude = 1'($urandom);
    in_weights = {$urandom, $urandom, $urandom, $urandom};
    in_scale = 16'($urandom);
    in_acts = {$urandom, $urandom, $urandom, $urandom};
    in_ocount = 4'($urandom);
    drive_index = 0;
  endtask

  task automatic drive_vector(input int index);
    logic [VECTOR_W-1:0] vector;
    vector = vectors[index];
    in_valid = 1'b1;
    in_psum = vector[367:336];
    in_factor = vector[335:320];
    in_exponent = vector[319:312];
    in_exclude = vector[308];
    in_weights = vector[307:180];
    in_scale = vector[179:164];
    in_acts = vector[163:36];
    in_ocount = vector[35:32];
    drive_index = index;
  endtask

  string vector_path;
  int next;
  int gap_percent;
  int reset_at;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/lane_vectors.hex";
    end
    $readmemh(vector_path, vectors);
    vector_count = int'(vectors[0][31:0]);
    if (vector_count < 1 || vector_count > MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", vector_count, vector_path);
    end
    checked = 0;
    errors = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    drive_garbage(1'b0);

    // Beats offered during reset must never come out.
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(negedge clk);
      drive_garbage(1'($urandom));
    end
    @(negedge clk);
    rst_n = 1'b1;
    drive_garbage(1'b0);

    next = 1;
    reset_at = vector_count / 2;
    while (next <= vector_count) begin
      @(negedge clk);

      // Back-to-back beats first, then random gaps, then long idle spells.
      if (next < vector_count / 4) begin
        gap_percent = 0;
      end else if (next < (3 * vector_count) / 4) begin
        gap_percent = 40;
      end else begin
        gap_percent = 10;
      end

      if (next == reset_at) begin
        drive_garbage(1'b0);
        repeat (LATENCY + 2) @(negedge clk);
        rst_n = 1'b0;
        for (int cycle = 0; cycle < 8; cycle++) begin
          drive_garbage(1'($urandom));
          @(negedge clk);
        end
        rst_n = 1'b1;
        drive_garbage(1'b0);
        reset_at = 0;
      end else if (int'($urandom_range(99)) < gap_percent) begin
        drive_garbage(1'b0);
        if (gap_percent == 10 && $urandom_range(7) == 0) begin
          repeat ($urandom_range(20, 5)) @(negedge clk);
        end
      end else begin
        drive_vector(next);
        next++;
      end
    end

    @(negedge clk);
    drive_garbage(1'b0);
    repeat (LATENCY + 4) @(negedge clk);

    if (checked != vector_count) begin
      errors++;
      $error("checked %0d of %0d vectors", checked, vector_count);
    end
    $display("epi_lane_tb: %0d vectors, %0d checked, %0d errors", vector_count, checked, errors);
    if (errors != 0) begin
      $fatal(1, "epi_lane_tb FAILED");
    end
    $display("epi_lane_tb PASSED");
    $finish;
  end

endmodule
