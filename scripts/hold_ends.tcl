# every hold endpoint below 40 ps at FF on one stage's database, as "pin slack" lines in OUT
# make run_script SCRIPT=scripts/hold_ends.tcl STAGE=5_1_grt OUT=grt.txt, or STAGE=6_final SPEF=6_final OUT=final.txt
source scripts/stage_parasitics.tcl
set out [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 40] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out
