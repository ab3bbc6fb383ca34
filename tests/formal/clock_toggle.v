module clock_toggle (
  input clk
);

  reg clk_last;

  always @($global_clock) begin
    clk_last <= clk;
  end

  always @* begin
    assume (clk != clk_last);
  end

endmodule
