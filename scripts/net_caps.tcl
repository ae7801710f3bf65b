# Wire and pin load at FF of every signal net that the database names plainly, one line a net,
# from the global-route estimate or from an extraction; compared by scripts/net_caps_compare.py.
# make run_script SCRIPT=scripts/net_caps.tcl STAGE=5_1_grt OUT=grt.txt, or STAGE=5_3_fill SPEF=5_3_fill OUT=fill.txt
source scripts/stage_parasitics.tcl
set out [open $::env(OUT) w]
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set db [[ord::get_db_block] findNet $name]
  if {$db eq "NULL" || [$db getSigType] ne "SIGNAL"} continue
  puts $out "$name [sta::Net_wire_capacitance $net [sta::find_scene fast] max] [sta::Net_pin_capacitance $net [sta::find_scene fast] max]"
}
close $out
