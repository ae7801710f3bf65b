Runs
====

Each row is one run of the flow on the RTL as it stood. Timing is at SS
0.63 V 100 C for setup and FF for hold, with 5% derates, the specification's
uncertainty and, before the clock tree, ideal clocks. Cell area includes taps.
Runs that decided something have a record beside this table.

=========================  ===========  ========  ========  =========  ========  ======  ===============  ===========================
Run                        Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Cell area (um2)  Record
=========================  ===========  ========  ========  =========  ========  ======  ===============  ===========================
stand-in bring-up          3_2_place    n/a       n/a       n/a        not run   n/a     7,000 assumed    floorplan-bringup.rst
first RTL placement        3_2_place    -794.5    -104.1    -2.9       0         n/a     about 8,300      first-placement.rst
second RTL placement       3_2_place    -199.9    -18.2     -11.8      0         n/a     about 8,300      first-placement.rst
fill requests registered   3_1_global   -49.0     -2.1      -13.4      not run   n/a     not recorded     first-placement.rst
third RTL placement        3_2_place    -39.8     -8.3      -3.0       not run   n/a     8,487            first-placement.rst
fourth RTL placement       3_2_place    +13.9     0         -9.3       0         n/a     8,480            first-placement.rst
RF_ENTRIES 12 placement    3_2_place    -27.7     -0.19     -13.3      not run   n/a     7,901 synth      rf12-placement.rst
tree, leaf net at macro    4_1_cts      n/a       n/a       -148.3     not run   n/a     stopped          clock-tree.rst
tree, buffer at macro pin  4_1_cts      +7.3      0         +0.9       not run   n/a     9,712            clock-tree.rst
tree, fed chains (RF 12)   4_1_cts      +7.1      0         -2.7       not run   n/a     9,282            clock-tree.rst
tree, tlast reset          4_1_cts      +7.2      0         -4.8       not run   n/a     9,303            clock-tree.rst
first global route         5_1_grt      +9.9      0         -21.6      0         n/a     9,616            global-route.rst
second global route        5_1_grt      +2.9      0         +9.9       0         n/a     9,602            global-route.rst
first detailed route       5_2_route    n/a       n/a       n/a        0         3,552   stopped          constant-ties.rst
skew trial 10, tree        4_1_cts      +10.2     0         +6.9       not run   n/a     not recorded     clock-skew.rst
skew trial 10, global      5_1_grt      n/a       n/a       -62.6      not run   n/a     stopped          clock-skew.rst
tie per constant, placed   3_2_place    -43.9     -0.39     -13.4      not run   n/a     8,385            constant-ties.rst
tie per constant, tree     4_1_cts      +7.8      0         -4.0       not run   n/a     9,340            constant-ties.rst
tie per constant, global   5_1_grt      +5.3      0         +5.7       0         n/a     9,546            constant-ties.rst
balanced tree, global      5_1_grt      -7.3      -0.01     +10.0      0         n/a     9,821            clock-skew.rst
tie per constant, routed   6_final      -21.0     -0.058    -5.4       0         0       9,387            first-signoff.rst
ECO trials, three          5_4_eco      n/a       n/a       n/a        not run   n/a     stopped          first-signoff.rst
balanced tree, tree        4_1_cts      +20.3     0         +9.0       not run   n/a     9,486            second-signoff.rst
hold repair stuck, global  5_1_grt      n/a       n/a       -66.3      0         n/a     stopped          second-signoff.rst
balanced tree, global      5_1_grt      +20.3     0         +3.4       0         n/a     9,791            second-signoff.rst
balanced tree, routed      6_final      -21.0     -0.106    -5.0       0         0       9,632            second-signoff.rst
balanced tree, ECO         6_final      +11.4     0         -5.0       0         0       9,632            second-signoff.rst
leaves centred, tree       4_1_cts      +21.1     0         +7.2       not run   n/a     9,509            second-signoff.rst
leaves centred, global     5_1_grt      -45.0     -0.205    -5.2       0         n/a     9,875            second-signoff.rst
leaves centred, routed     6_final      -39.0     -0.200    -6.6       0         0       9,716            second-signoff.rst
leaves centred, ECO        6_final      +12.2     0         -6.6       0         0       9,716            second-signoff.rst
closure, tree              4_1_cts      +21.7     0         +10.0      not run   n/a     9,190            closure.rst
clock from M5, global      5_1_grt      n/a       n/a       n/a        199       n/a     stopped          closure.rst
feeds padded, global       5_1_grt      +20.6     0         -14.9      0         n/a     stopped          closure.rst
re-balanced, global        5_1_grt      +19.5     0         +10.0      0         n/a     9,685            closure.rst
re-balanced, routed        6_final      -33.5     -0.152    +2.5       0         0       9,685            closure.rst
re-balanced, ECO           6_final      +6.1      0         +2.5       0         0       9,685            closure.rst
spill queue, placed        3_2_place    -65.6     -0.856    -14.2      not run   n/a     8,607            spill-layout.rst
no register moves, tree    4_1_cts      +21.6     0         +5.0       not run   n/a     9,570            spill-layout.rst
no register moves, global  5_1_grt      n/a       n/a       n/a        GRT-0116  n/a     stopped          spill-layout.rst
release 1.0, tree          4_1_cts      +20.0     0         +0.1       not run   n/a     9,566            release-1.0.rst
release 1.0, global        5_1_grt      -3.8      -0.004    +9.6       0         n/a     9,945            release-1.0.rst
release 1.0, routed        5_3_fill     +4.1      0         n/a        0         0       9,786            release-1.0.rst
release 1.0, ECO           6_final      +8.2      0         -2.0       0         0       9,786            release-1.0.rst
resistance-aware, global   5_1_grt      +20.4     0         +10.0      0         n/a     9,773            spill-layout.rst
resistance-aware, routed   5_3_fill     +19.8     0         n/a        0         0       9,773            spill-layout.rst
resistance-aware, ECO      6_final      +19.8     0         +1.3       0         0       9,773            spill-layout.rst
skew trim, ECO             6_final      +30.8     0         +3.5       0         0       9,773            skew-trim.rst
release 1.1, tree          4_1_cts      +20.0     0         +0.1       not run   n/a     9,566            release-1.1.rst
release 1.1, global        5_1_grt      +20.4     0         +10.0      0         n/a     9,773            release-1.1.rst
release 1.1, routed        5_3_fill     +19.8     0         n/a        0         0       9,773            release-1.1.rst
release 1.1, ECO           6_final      +30.8     0         +3.5       0         0       9,773            release-1.1.rst
release 1.1, clean clone   6_final      +30.8     0         +3.5       0         0       9,773            release-1.1.rst
re-gridded 1.1, IR only    6_final      n/a       n/a       n/a        not run   n/a     9,773            ir-channel.rst
channel straps, tree       4_1_cts      +19.9     0         +5.5       not run   n/a     9,465            ir-channel.rst
channel straps, global     5_1_grt      n/a       n/a       n/a        0         n/a     stopped          ir-channel.rst
skew at all corners, ECO   6_final      +30.8     0         +3.5       0         0       9,773            skew-corners.rst
skew limit 30, ECO         6_final      n/a       n/a       +5.8       0         0       not recorded     skew-corners.rst
tree rewrite, tree         4_1_cts      +20.0     0         +0.1       not run   n/a     9,566            flow-cleanup.rst
tree rewrite, global       5_1_grt      +20.4     0         +10.0      0         n/a     9,773            flow-cleanup.rst
release 1.2, tree          4_1_cts      +19.9     0         +5.5       not run   n/a     9,465            release-1.2.rst
release 1.2, global        5_1_grt      +20.5     0         +10.0      0         n/a     9,720            release-1.2.rst
release 1.2, routed        5_3_fill     +34.7     0         n/a        0         0       9,720            release-1.2.rst
release 1.2, ECO           6_final      +32.5     0         +0.8       0         0       9,720            release-1.2.rst
release 1.2, second clone  5_2_route    n/a       n/a       n/a        0         n/a     stopped          release-1.2.rst
release 1.2, confirmation  6_final      +32.5     0         +0.8       0         0       9,720            release-1.2.rst
spares trial, tree         4_1_cts      +22.0     0         -1.6       not run   n/a     9,647            release-1.3.rst
hold stage trial on 1.2    5_5_hold     n/a       n/a       n/a        not run   1,654   stopped          release-1.3.rst
release 1.3, first global  5_1_grt      n/a       n/a       n/a        n/a       n/a     stopped          release-1.3.rst
release 1.3, placed        3_2_place    -62.6     -1.115    -14.1      not run   n/a     8,698            release-1.3.rst
release 1.3, tree          4_1_cts      +23.0     0         +6.9       not run   n/a     9,580            release-1.3.rst
release 1.3, global        5_1_grt      +20.4     0         +10.0      0         n/a     9,803            release-1.3.rst
release 1.3, routed        5_2_route    +34.4     0         0.0        0         0       not recorded     release-1.3.rst
release 1.3, hold and ECO  6_final      +38.0     0         +8.1       0         0       9,654            release-1.3.rst
release 1.4, placed        3_2_place    -47.8     -0.784    -13.7      not run   n/a     8,708            release-1.4.rst
release 1.4, tree          4_1_cts      +21.3     0         +5.6       not run   n/a     9,655            release-1.4.rst
release 1.4, global        5_1_grt      +20.4     0         +10.0      0         n/a     9,885            release-1.4.rst
release 1.4, routed        5_2_route    +15.7     0         +3.9       0         0       not recorded     release-1.4.rst
release 1.4, hold and ECO  6_final      +31.2     0         +8.2       0         0       9,903            release-1.4.rst
=========================  ===========  ========  ========  =========  ========  ======  ===============  ===========================

After the clock tree, timing uses propagated clocks. The routed row is from
the extracted database and equals the sign-off's slack, and its DRC column is
the detailed router's count. The sign-off trial on an
unrouted layout is in layout-trial.rst. The cycle model of the tree engine has
its own record, cycle-model.rst, and
the floorplan check run on a bad input has floorplan-check.rst, and the
project's own checks on good and bad inputs have own-checks.rst. The hold of
"release 1.0, ECO", "resistance-aware, ECO", "skew trim, ECO" and
"release 1.1, ECO", "release 1.2, ECO" and "release 1.2, confirmation" is
the sign-off's, and their
routed rows give none, because the flow's own hold figure after routing
disagrees with the sign-off's (release-1.0.rst).
