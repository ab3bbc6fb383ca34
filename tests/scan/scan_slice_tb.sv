// Scan shift of the slice netlist.
`timescale 1ns/10ps
module scan_slice_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // CLOCK
  always #5 clk = ~clk;

  // DESIGN
  // The functional inputs rest at zero and the reset is held.
  epi_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_index(2'd0),
    .north_psum_valid(1'b0),
    .north_psum_data('0),
    .lyr_start(1'b0),
    .cfg_blocks('0),
    .cfg_ocount('0),
    .cfg_olist_index('0),
    .cfg_olist_valid('0),
    .tbl_valid(1'b0),
    .tbl_weight(1'b0),
    .tbl_data('0),
    .tbl_index('0),
    .tbl_lane('0),
    .oact_valid(1'b0),
    .oact_beat('0),
    .oact_data('0),
    .rcp_valid(1'b0),
    .rcp_data('0),
    .wb_valid(1'b0),
    .wb_exp('0),
    .wb_index('0),
    .cmax_valid(),
    .cmax_data(),
    .cmax_index(),
    .err_overrun(),
    .olo_data(),
    .olo_pos(),
    .olo_valid(),
    .res_data(),
    .res_last(),
    .res_token(),
    .res_valid(),
    .tmax_data(),
    .tmax_valid()
  );

  // CHECK
  scan_shift_check #(.CHAINS(8)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
