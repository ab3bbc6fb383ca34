// Single-port 256x256 SRAM with chip enable and masked idle output.
module epi_sram_256x256 (
  input  logic clk,
  input  logic rst_n,
  input  logic read,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic read_done;

  // A write has priority; the macro output is unknown after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read & ~write;
    end
  end

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
  );

  assign rdata = read_done ? macro_rdata : '0;

endmodule
