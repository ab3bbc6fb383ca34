// Four-state check that the control outputs of epi_top are known once reset has acted.
`timescale 1ns / 1ps

module xprop_tb;

  import epi_pkg::*;

  localparam int RESET_CYCLES = 8;          // minimum length of each reset
  localparam int CORE_RESET_EDGE = 5;       // last clk edge at which the core can enter reset
  localparam int REG_RESET_EDGE = 4;        // synchronizer and distribution of reg_rst_n
  localparam int IDLE_CYCLES = 200;
  localparam int CYCLE_LIMIT = 5000;

  // PORTS
  // Both resets are low from the start, and data inputs stay unknown while idle.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic north_psum_valid = 1'b0;
  logic [128*LANES-1:0] north_psum_data = 'x;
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
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;

  epi_top dut (.*);

  // CLOCKS
  always #0.435 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;
  int messages = 0;
  int clk_checks = 0;
  int reg_checks = 0;

  function automatic void fail(string message);
    failed++;
    messages++;
    if (messages <= 30) begin
      $display("FAIL %s", message);
    end
  endfunction

  // Each check starts a fixed number of edges after its reset falls, and +early starts it one
  // edge sooner. Only the clk check fails then, because reg_ack is already known one edge
  // before reset reaches it, from the acknowledge synchronizer.
  int clk_first_edge = CORE_RESET_EDGE + 1;
  int reg_first_edge = REG_RESET_EDGE + 1;
  bit run_done = 1'b0;

  // CORE CLOCK OUTPUTS
  // Values are taken at the edge, as a receiver samples them.
  int clk_edge = 0;

  always @(posedge clk) begin
    string unknown;
    clk_edge++;
    if (clk_edge > CYCLE_LIMIT) begin
      fail("the run did not finish");
      $error("xprop_tb: the run did not finish");
      $finish;
    end
    if (clk_edge >= clk_first_edge && !run_done) begin
      unknown = "";
      if ($isunknown(north_credit)) unknown = {unknown, " north_credit"};
      if ($isunknown(west_tbl_ready)) unknown = {unknown, " west_tbl_ready"};
      if ($isunknown(west_oact_ready)) unknown = {unknown, " west_oact_ready"};
      if ($isunknown(west_sexp_valid)) unknown = {unknown, " west_sexp_valid"};
      if ($isunknown(south_result_valid)) unknown = {unknown, " south_result_valid"};
      if ($isunknown(south_outlier_valid)) unknown = {unknown, " south_outlier_valid"};
      if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
      clk_checks++;
      if (unknown != "") begin
        fail($sformatf("clk edge %0d:%s unknown", clk_edge, unknown));
      end else begin
        passed++;
      end
    end
  end

  // REGISTER CLOCK OUTPUTS
  int reg_edge = 0;

  always @(posedge reg_clk) begin
    reg_edge++;
    if (reg_edge >= reg_first_edge && !run_done) begin
      reg_checks++;
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_clk edge %0d: reg_ack unknown", reg_edge));
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_clk edge %0d: reg_rdata %08h with reg_ack", reg_edge, reg_rdata));
      end else begin
        passed++;
      end
    end
  end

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
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_access(1'b0, addr, 'x, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    end else begin
      passed++;
    end
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  // SEQUENCE
  initial begin
    if ($test$plusargs("early")) begin
      clk_first_edge--;
      reg_first_edge--;
    end

    // Each reset is held for exactly its minimum length.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #0.5;
        reg_rst_n = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    expect_read(REG_ERROR, 32'h0, "ERROR");
    write_register(REG_COLUMNS, 32'd64);
    expect_read(REG_COLUMNS, 32'd64, "COLUMNS");
    write_register(REG_ERROR, 32'hF);
    expect_read(REG_BEATS, 32'h0, "BEATS");
    expect_read(REG_GROUPS, 32'h0, "GROUPS");
    write_register(REG_COMMAND, 32'h2);
    expect_read(REG_ERROR, 32'h1 << ERR_COMMAND, "ERROR after an end outside a layer");

    repeat (20) @(posedge clk);
    run_done = 1'b1;

    $display("clk outputs: %0d edges checked from edge %0d after rst_n fell", clk_checks, clk_first_edge);
    $display("reg_clk outputs: %0d edges checked from edge %0d after reg_rst_n fell", reg_checks, reg_first_edge);
    if (clk_checks < IDLE_CYCLES || reg_checks == 0) begin
      fail("too few cycles were checked");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("xprop_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
