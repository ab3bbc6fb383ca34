# CLOCK
create_clock -name clk -period 870 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, which selects the data input of every scan
# flop and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs other than the partial sums leave a top register beside the slice. slice_index
# is a static tie at the top and is timed as such an input, so it needs no exception.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs

# North partial sums come straight from the top pins through the north strip.
set_input_delay {*}$outside -max 400 [get_ports {north_psum_valid north_psum_data[*]}]

# Every output lands in a top register beside the slice.
set_output_delay {*}$outside -max 350 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
