source [file dirname [info script]]/../../constraints/epi_top.func.sdc

# The core clock at 700 ps in place of 870 ps, which no layout of this design meets.
create_clock -name clk -period 700 [get_ports clk]
