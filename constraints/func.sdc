set clk_period 943.4
set hclk_period 4000.0

# compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test ports held at 0, except in the flow, whose hold repair must also cover the scan paths
if {![info exists ::env(FLOW_RUN)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$clk_reference -max 425.0 $stream_inputs
set_input_delay {*}$clk_reference -min 0.0 $stream_inputs

# output stream
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_reference -max 380.0 $stream_outputs
set_output_delay {*}$clk_reference -min 0.0 $stream_outputs

# ahb-lite slave, hresetn included
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_reference -max 1800.0 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$hclk_reference -max 2000.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# scan chains, the last one on hclk and the others on clk
set scan_last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set hclk_scan_in [get_ports "scan_in\[$scan_last\]"]
set hclk_scan_out [get_ports "scan_out\[$scan_last\]"]
set clk_scan_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $hclk_scan_in]
set clk_scan_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $hclk_scan_out]

set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_in
set_output_delay {*}$clk_reference -max [expr {0.5 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_reference -min 0.0 $clk_scan_out

set_input_delay {*}$hclk_reference -max [expr {0.5 * $hclk_period}] $hclk_scan_in
set_input_delay {*}$hclk_reference -min 0.0 $hclk_scan_in
set_output_delay {*}$hclk_reference -max [expr {0.5 * $hclk_period}] $hclk_scan_out
set_output_delay {*}$hclk_reference -min 0.0 $hclk_scan_out

# test controls reach both domains
set test_controls [get_ports {scan_en test_mode}]
set test_clk_delay [expr {0.5 * $clk_period}]
set test_hclk_delay [expr {0.5 * $hclk_period}]

# zero delay on the test controls in the flow, because functional mode holds them by case analysis
# and scan shift gives them half of a 10 ns period
if {[info exists ::env(FLOW_RUN)]} {
  set test_clk_delay 0.0
  set test_hclk_delay 0.0
}
set_input_delay {*}$clk_reference -max $test_clk_delay $test_controls
set_input_delay {*}$clk_reference -min 0.0 $test_controls
set_input_delay {*}$hclk_reference -max $test_hclk_delay -add_delay $test_controls
set_input_delay {*}$hclk_reference -min 0.0 -add_delay $test_controls

# in the flow each test control delay is timed only into its own domain, because the crossing bounds
# below would otherwise apply to the other one
if {[info exists ::env(FLOW_RUN)]} {
  set_false_path -from [get_clocks hclk] -through $test_controls -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks hclk]
}

# rst_n is asynchronous and feeds only its synchronizer's first stage, so it is bounded to one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check, because the synchronizer resolves the arrival
set_false_path -hold -from [get_ports rst_n]

# zero delay on clk in the flow only, whose check calls an endpoint behind an unclocked port
# unconstrained. The bound above still decides the timing
if {[info exists ::env(FLOW_RUN)]} {
  set_input_delay -clock clk 0.0 [get_ports rst_n]
}

# crossings are toggle handshakes with held data, so their paths are bounded to one clk period, which
# the two-flop synchronizer always outlasts before the data is used
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hclk to clk alike
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
