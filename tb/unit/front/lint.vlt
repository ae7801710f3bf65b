`verilator_config
// the clock gate stand-in is a level-sensitive latch, which Verilator reports
// against every register whose output also drives a gate enable
lint_off -rule SYNCASYNCNET
