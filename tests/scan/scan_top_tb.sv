// Scan shift of the top netlist with its four slice netlists.
`timescale 1ns/10ps
module scan_top_tb;

  logic clk = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // CLOCKS
  // Chain 8 is the only one on reg_clk, so both clocks may share one waveform.
  always #5 clk = ~clk;

  // DESIGN
  // The functional inputs rest at zero and both resets are held.
  epi_top dut (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(1'b0),
    .reg_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .north_psum_valid(1'b0),
    .north_psum_data('0),
    .north_credit(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .west_tbl_valid(1'b0),
    .west_tbl_addr('0),
    .west_tbl_data('0),
    .west_tbl_ready(),
    .west_oact_valid(1'b0),
    .west_oact_data('0),
    .west_oact_ready(),
    .west_sexp_ready(1'b0),
    .west_sexp_valid(),
    .west_sexp_data(),
    .south_outlier_valid(),
    .south_outlier_data(),
    .south_result_valid(),
    .south_result_data(),
    .south_scale()
  );

  // CHECK
  scan_shift_check #(.CHAINS(9)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
