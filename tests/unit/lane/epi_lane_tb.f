../../../models/ICGx1_ASAP7_75t_R.v
../../../rtl/epi_clock_gate.sv
../../../rtl/epi_lane_lead_one.sv
../../../rtl/epi_lane_psum_normalize.sv
../../../rtl/epi_lane_side_term.sv
../../../rtl/epi_lane_max_key.sv
../../../rtl/epi_lane_align.sv
../../../rtl/epi_lane_round.sv
../../../rtl/epi_lane.sv
epi_lane_tb.sv
