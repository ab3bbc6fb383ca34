# INSTANCE
# The chip sets epi_top_instance to the hierarchical name of the block before it reads
# this file. Every object here is a pin of that instance.

# RESET PINS
# Each reset pin enters a two-flop synchronizer in both clock domains, and the timing
# views check it against clk and reg_clk alike, with no hold check. These lines put the
# block's bound of one core period in place of the relation between the chip's clocks.
set_max_delay 870 -ignore_clock_latency -to [get_pins $epi_top_instance/rst_n]
set_max_delay 870 -ignore_clock_latency -to [get_pins $epi_top_instance/reg_rst_n]
