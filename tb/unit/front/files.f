rtl/ftb_front.sv
rtl/ftb_input_stage.sv
rtl/ftb_weight_banks.sv
rtl/ftb_beam_array.sv
rtl/ftb_beam_lane.sv
rtl/ftb_cmac.sv
rtl/ftb_accumulator.sv
rtl/ftb_incoherent_sum.sv
rtl/ftb_detector.sv
rtl/ftb_requantize.sv
rtl/ftb_power_scale.sv
rtl/ftb_square.sv
rtl/ftb_clock_gate.sv
rtl/ftb_sram_weight.sv
tb/models/fakeram7_64x256.sv
tests/icg_model.sv
