name,figure,value
corydalis_ftb,bench_out_words_per_8192,1280
corydalis_ftb,bench_tree_busy_cycles,12718
corydalis_ftb,bench_tree_conflict_stalls,0
corydalis_ftb,bench_window_end_ns,61802.7
corydalis_ftb,bench_window_start_ns,15403.2
corydalis_ftb,cell_area_um2,9743.87
corydalis_ftb,core_area_um2,41943.6
corydalis_ftb,die_area_um2,42851.6
corydalis_ftb,excepted_endpoints,2012
corydalis_ftb,exceptions,14
corydalis_ftb,hold_slack_ns,0.008209
corydalis_ftb,max_delays_ns,10.9434
corydalis_ftb,period_ns,0.9434
corydalis_ftb,power_mw,88.9987
corydalis_ftb,setup_slack_ns,0.031167
corydalis_ftb,synth_cells,55603
corydalis_ftb,timed_endpoints,39732
corydalis_ftb,wire_length_um,681831
