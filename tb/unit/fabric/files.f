rtl/ftb_fabric.sv
rtl/ftb_reset_control.sv
rtl/ftb_ahb_slave.sv
rtl/ftb_register_bank.sv
rtl/ftb_compute_handshake.sv
rtl/ftb_toggle_detect.sv
rtl/ftb_sync2.sv
rtl/ftb_clock_gate.sv
tests/icg_model.sv
tb/unit/fabric/ftb_fabric_tb.sv
