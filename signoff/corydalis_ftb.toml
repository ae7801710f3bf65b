include = "signoff/corydalis_ftb.limits.toml"
design = "design.json"
patience = 12

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# the chip's bumps: each rail is fed on every other M9 strap of its net in three rows, a bump
# pitch of 43.2 by 56.5 um, with the two rails staggered by one strap
[power]
sources.VDD = [
  ["M9", 9.68, 28.26], ["M9", 52.88, 28.26], ["M9", 96.08, 28.26], ["M9", 139.28, 28.26], ["M9", 182.48, 28.26], ["M9", 225.68, 28.26],
  ["M9", 9.68, 84.78], ["M9", 52.88, 84.78], ["M9", 96.08, 84.78], ["M9", 139.28, 84.78], ["M9", 182.48, 84.78], ["M9", 225.68, 84.78],
  ["M9", 9.68, 141.30], ["M9", 52.88, 141.30], ["M9", 96.08, 141.30], ["M9", 139.28, 141.30], ["M9", 182.48, 141.30], ["M9", 225.68, 141.30],
]
sources.VSS = [
  ["M9", 28.08, 28.26], ["M9", 71.28, 28.26], ["M9", 114.48, 28.26], ["M9", 157.68, 28.26], ["M9", 200.88, 28.26], ["M9", 244.08, 28.26],
  ["M9", 28.08, 84.78], ["M9", 71.28, 84.78], ["M9", 114.48, 84.78], ["M9", 157.68, 84.78], ["M9", 200.88, 84.78], ["M9", 244.08, 84.78],
  ["M9", 28.08, 141.30], ["M9", 71.28, 141.30], ["M9", 114.48, 141.30], ["M9", 157.68, 141.30], ["M9", 200.88, 141.30], ["M9", 244.08, 141.30],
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
