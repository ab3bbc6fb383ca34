rtl/epi_pkg.sv
models/ICGx1_ASAP7_75t_R.v
models/fakeram_256x128.v
models/fakeram7_256x32.v
rtl/epi_clock_gate.sv
rtl/epi_sram_256x128.sv
rtl/epi_sram_256x32.sv
rtl/epi_lane_lead_one.sv
rtl/epi_lane_psum_normalize.sv
rtl/epi_lane_side_term.sv
rtl/epi_lane_max_key.sv
rtl/epi_lane_align.sv
rtl/epi_lane_round.sv
rtl/epi_lane.sv
rtl/epi_slice_control.sv
rtl/epi_slice_feed.sv
rtl/epi_slice_acts.sv
rtl/epi_slice_match.sv
rtl/epi_slice_maxima.sv
rtl/epi_slice_drain.sv
rtl/epi_slice_stage.sv
rtl/epi_slice_quantizer.sv
rtl/epi_slice.sv
tests/unit/slice/slice_tb.sv
