rtl/ftb_back.sv
rtl/ftb_tf_buffer.sv
rtl/ftb_fill.sv
rtl/ftb_ring_valid.sv
rtl/ftb_tree_sequencer.sv
rtl/ftb_regfile.sv
rtl/ftb_butterfly.sv
rtl/ftb_write_buffer.sv
rtl/ftb_output_stage.sv
rtl/ftb_fifo.sv
rtl/ftb_sram_buffer.sv
rtl/ftb_clock_gate.sv
tb/models/fakeram_256x128.sv
tests/icg_model.sv
tb/unit/back/ftb_back_tb.sv
