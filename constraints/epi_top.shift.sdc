# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# MODE
# Shift mode holds the scan enable high, which selects the scan input of every flop and
# opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64}]

# Each arc of the slice's timing views already carries the slice's own 5% derates, so
# the slices are not derated again here.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */epi_slice]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */epi_slice]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Core side
set core_inputs [get_ports {north_psum_valid north_psum_data[*] west_tbl_valid west_tbl_addr[*] west_tbl_data[*] west_oact_valid west_oact_data[*] west_sexp_ready}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports {north_credit west_tbl_ready west_oact_ready west_sexp_valid west_sexp_data[*] south_*}]
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -max 4000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -max 4000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Test, with chain 8 on reg_clk
set core_test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max 4000 $core_test_inputs
set_input_delay {*}$outside -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 4000 $core_test_outputs
set_output_delay {*}$outside -min 0 $core_test_outputs
set_input_delay {*}$register_side -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS PATHS
# Both reset pins are asynchronous and enter a two-flop synchronizer in their own domain,
# so they have no input delay. Their paths get a bound of one core period and no hold check.
set_max_delay 870 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The two clocks stay asynchronous in shift mode, and no chain crosses between them, so
# the functional bound holds here too.
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 870 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
