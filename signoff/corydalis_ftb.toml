include = "signoff/corydalis_ftb.limits.toml"
design = "design.json"
patience = 12

# the flow's build folder, which a trial run can point elsewhere with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
odb = "$flow/results/6_final.odb"
gds = "$flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hold margin for a parent's flat timing, which reads hold inside the block 4 to 6 ps worse than alone,
# and the setup floor that the hold repair may not cross
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# the parent's supply lands on the M9 straps through 16 um pads on a 21.6 by 42.3 um array, the
# rails alternating along each row and from row to row; each pad feeds its strap at four points
[power]
sources.VDD = [
  ["M9", 9.68, 15.13], ["M9", 9.68, 19.13], ["M9", 9.68, 23.13], ["M9", 9.68, 27.13],
  ["M9", 52.88, 15.13], ["M9", 52.88, 19.13], ["M9", 52.88, 23.13], ["M9", 52.88, 27.13],
  ["M9", 96.08, 15.13], ["M9", 96.08, 19.13], ["M9", 96.08, 23.13], ["M9", 96.08, 27.13],
  ["M9", 139.28, 15.13], ["M9", 139.28, 19.13], ["M9", 139.28, 23.13], ["M9", 139.28, 27.13],
  ["M9", 182.48, 15.13], ["M9", 182.48, 19.13], ["M9", 182.48, 23.13], ["M9", 182.48, 27.13],
  ["M9", 225.68, 15.13], ["M9", 225.68, 19.13], ["M9", 225.68, 23.13], ["M9", 225.68, 27.13],
  ["M9", 31.28, 57.38], ["M9", 31.28, 61.38], ["M9", 31.28, 65.38], ["M9", 31.28, 69.38],
  ["M9", 74.48, 57.38], ["M9", 74.48, 61.38], ["M9", 74.48, 65.38], ["M9", 74.48, 69.38],
  ["M9", 117.68, 57.38], ["M9", 117.68, 61.38], ["M9", 117.68, 65.38], ["M9", 117.68, 69.38],
  ["M9", 160.88, 57.38], ["M9", 160.88, 61.38], ["M9", 160.88, 65.38], ["M9", 160.88, 69.38],
  ["M9", 204.08, 57.38], ["M9", 204.08, 61.38], ["M9", 204.08, 65.38], ["M9", 204.08, 69.38],
  ["M9", 247.28, 57.38], ["M9", 247.28, 61.38], ["M9", 247.28, 65.38], ["M9", 247.28, 69.38],
  ["M9", 9.68, 99.64], ["M9", 9.68, 103.64], ["M9", 9.68, 107.64], ["M9", 9.68, 111.64],
  ["M9", 52.88, 99.64], ["M9", 52.88, 103.64], ["M9", 52.88, 107.64], ["M9", 52.88, 111.64],
  ["M9", 96.08, 99.64], ["M9", 96.08, 103.64], ["M9", 96.08, 107.64], ["M9", 96.08, 111.64],
  ["M9", 139.28, 99.64], ["M9", 139.28, 103.64], ["M9", 139.28, 107.64], ["M9", 139.28, 111.64],
  ["M9", 182.48, 99.64], ["M9", 182.48, 103.64], ["M9", 182.48, 107.64], ["M9", 182.48, 111.64],
  ["M9", 225.68, 99.64], ["M9", 225.68, 103.64], ["M9", 225.68, 107.64], ["M9", 225.68, 111.64],
  ["M9", 31.28, 141.89], ["M9", 31.28, 145.89], ["M9", 31.28, 149.89], ["M9", 31.28, 153.89],
  ["M9", 74.48, 141.89], ["M9", 74.48, 145.89], ["M9", 74.48, 149.89], ["M9", 74.48, 153.89],
  ["M9", 117.68, 141.89], ["M9", 117.68, 145.89], ["M9", 117.68, 149.89], ["M9", 117.68, 153.89],
  ["M9", 160.88, 141.89], ["M9", 160.88, 145.89], ["M9", 160.88, 149.89], ["M9", 160.88, 153.89],
  ["M9", 204.08, 141.89], ["M9", 204.08, 145.89], ["M9", 204.08, 149.89], ["M9", 204.08, 153.89],
  ["M9", 247.28, 141.89], ["M9", 247.28, 145.89], ["M9", 247.28, 149.89], ["M9", 247.28, 153.89],
]
sources.VSS = [
  ["M9", 28.08, 15.13], ["M9", 28.08, 19.13], ["M9", 28.08, 23.13], ["M9", 28.08, 27.13],
  ["M9", 71.28, 15.13], ["M9", 71.28, 19.13], ["M9", 71.28, 23.13], ["M9", 71.28, 27.13],
  ["M9", 114.48, 15.13], ["M9", 114.48, 19.13], ["M9", 114.48, 23.13], ["M9", 114.48, 27.13],
  ["M9", 157.68, 15.13], ["M9", 157.68, 19.13], ["M9", 157.68, 23.13], ["M9", 157.68, 27.13],
  ["M9", 200.88, 15.13], ["M9", 200.88, 19.13], ["M9", 200.88, 23.13], ["M9", 200.88, 27.13],
  ["M9", 244.08, 15.13], ["M9", 244.08, 19.13], ["M9", 244.08, 23.13], ["M9", 244.08, 27.13],
  ["M9", 6.48, 57.38], ["M9", 6.48, 61.38], ["M9", 6.48, 65.38], ["M9", 6.48, 69.38],
  ["M9", 49.68, 57.38], ["M9", 49.68, 61.38], ["M9", 49.68, 65.38], ["M9", 49.68, 69.38],
  ["M9", 92.88, 57.38], ["M9", 92.88, 61.38], ["M9", 92.88, 65.38], ["M9", 92.88, 69.38],
  ["M9", 136.08, 57.38], ["M9", 136.08, 61.38], ["M9", 136.08, 65.38], ["M9", 136.08, 69.38],
  ["M9", 179.28, 57.38], ["M9", 179.28, 61.38], ["M9", 179.28, 65.38], ["M9", 179.28, 69.38],
  ["M9", 222.48, 57.38], ["M9", 222.48, 61.38], ["M9", 222.48, 65.38], ["M9", 222.48, 69.38],
  ["M9", 28.08, 99.64], ["M9", 28.08, 103.64], ["M9", 28.08, 107.64], ["M9", 28.08, 111.64],
  ["M9", 71.28, 99.64], ["M9", 71.28, 103.64], ["M9", 71.28, 107.64], ["M9", 71.28, 111.64],
  ["M9", 114.48, 99.64], ["M9", 114.48, 103.64], ["M9", 114.48, 107.64], ["M9", 114.48, 111.64],
  ["M9", 157.68, 99.64], ["M9", 157.68, 103.64], ["M9", 157.68, 107.64], ["M9", 157.68, 111.64],
  ["M9", 200.88, 99.64], ["M9", 200.88, 103.64], ["M9", 200.88, 107.64], ["M9", 200.88, 111.64],
  ["M9", 244.08, 99.64], ["M9", 244.08, 103.64], ["M9", 244.08, 107.64], ["M9", 244.08, 111.64],
  ["M9", 6.48, 141.89], ["M9", 6.48, 145.89], ["M9", 6.48, 149.89], ["M9", 6.48, 153.89],
  ["M9", 49.68, 141.89], ["M9", 49.68, 145.89], ["M9", 49.68, 149.89], ["M9", 49.68, 153.89],
  ["M9", 92.88, 141.89], ["M9", 92.88, 145.89], ["M9", 92.88, 149.89], ["M9", 92.88, 153.89],
  ["M9", 136.08, 141.89], ["M9", 136.08, 145.89], ["M9", 136.08, 149.89], ["M9", 136.08, 153.89],
  ["M9", 179.28, 141.89], ["M9", 179.28, 145.89], ["M9", 179.28, 149.89], ["M9", 179.28, 153.89],
  ["M9", 222.48, 141.89], ["M9", 222.48, 145.89], ["M9", 222.48, 149.89], ["M9", 222.48, 153.89],
]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves SEQ and NONSEQ transfers alike, so only htrans[1] is read"

# reset synchronizer, in functional mode only; scan shift is not searched for crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_fabric.u_reset.u_rst_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and enters the compute domain only through u_rst_sync"

# toggles, acknowledges and reset states, each through a two-flop ftb_sync2 without reset
[[crossing]]
scheme = "synchroniser"
from = ["compute_reset", "u_fabric.hreset_extended", "u_fabric.commit_toggle", "u_fabric.swap_toggle", "u_fabric.snapshot_toggle", "u_fabric.commit_ack", "u_fabric.swap_ack", "u_fabric.snapshot_ack"]
reason = "each is a level from one flop, held until the other side answers, so a two-flop synchronizer suffices"

# held data, captured through a clock gate enabled by the arrival of the matching toggle
[[crossing]]
scheme = "qualified"
from = ["u_fabric.staged_data", "u_fabric.staged_address", "u_fabric.staged_shifts", "u_fabric.snapshot_held"]
reason = "the sender holds the words from before its toggle until the acknowledge returns, and the capture gate opens only on the synchronized arrival"
