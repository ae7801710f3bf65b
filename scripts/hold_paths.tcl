# Hold diagnosis: the four thinnest hold paths of release 1.2 at FF, on one stage's database.
# make run_script SCRIPT=scripts/hold_paths.tcl STAGE=5_1_grt (global-route estimate), or
# STAGE=5_3_fill SPEF=5_3_fill and STAGE=6_final SPEF=6_final (extracted)
source scripts/stage_parasitics.tcl
foreach {from to} {u_back/u_fill/_09463_/CLK u_back/u_fill/_09606_/SI
                   u_front/u_beams/u_incoherent/_812_/CLK u_front/u_beams/u_incoherent/u_accumulate/_454_/SI
                   u_back/u_sequencer/_6244_/CLK u_back/u_write_buffer/_2748_/SI
                   u_back/u_output/_1663_/CLK u_fabric/u_compute/_1456_/D} {
  report_checks -path_delay min -corner fast -from $from -to $to -format full_clock_expanded -fields {slew cap} -digits 4
}
