set shift_period 10000.0

# both clocks at the tester rate
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift with every clock gate open
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set half_period [expr {0.5 * $shift_period}]

# scan chains, the last one on hclk and the others on clk
set scan_last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set hclk_scan_in [get_ports "scan_in\[$scan_last\]"]
set hclk_scan_out [get_ports "scan_out\[$scan_last\]"]
set clk_scan_in [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] $hclk_scan_in]
set clk_scan_out [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] $hclk_scan_out]

# compute side ports and their chains
set clk_inputs [concat [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] $clk_scan_in]
set clk_outputs [concat [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] $clk_scan_out]
set_input_delay {*}$clk_reference -max $half_period $clk_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_inputs
set_output_delay {*}$clk_reference -max $half_period $clk_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_outputs

# fabric side ports and their chain
set hclk_inputs [concat [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] $hclk_scan_in]
set hclk_outputs [concat [get_ports {hrdata[*] hreadyout hresp}] $hclk_scan_out]
set_input_delay {*}$hclk_reference -max $half_period $hclk_inputs
set_input_delay {*}$hclk_reference -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_reference -max $half_period $hclk_outputs
set_output_delay {*}$hclk_reference -min 0.0 $hclk_outputs

# test controls reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_reference -max $half_period $test_controls
set_input_delay {*}$clk_reference -min 0.0 $test_controls
set_input_delay {*}$hclk_reference -max $half_period -add_delay $test_controls
set_input_delay {*}$hclk_reference -min 0.0 -add_delay $test_controls

# rst_n is asynchronous and feeds only its synchronizer's first stage, so it is bounded to one period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check, because the synchronizer resolves the arrival
set_false_path -hold -from [get_ports rst_n]

# the tester drives the two clocks from separate sources, so the crossings stay asynchronous and are
# bounded to one period as in functional mode
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hclk to clk alike
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
