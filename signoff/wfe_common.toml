# Settings that both outlines of the top share (signoff/wfe.toml and
# signoff/wfe_cut.toml)

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { WFE_SCAN_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan ports carry nothing in func, but the stitched chains reach them, so
# they keep a nominal 100 ps outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# the lane, hardened once and placed four times, in the views that make
# lane-views writes; its own run under build/signoff/wfe_lane must pass
[[macro]]
name = "wfe_lane"
lef = "build/views/wfe_lane/wfe_lane.lef"
gds = "build/views/wfe_lane/wfe_lane.gds"
lib = { slow = "build/views/wfe_lane/wfe_lane_slow.lib", fast = "build/views/wfe_lane/wfe_lane_fast.lib", typical = "build/views/wfe_lane/wfe_lane_typical.lib" }

# memories, inside the lane
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_lane0"]
reason = "lockup latch where chain 0 passes from the top's registers into lane 0, so that the bit holds across the clock offset between them (review row T1)"

# crossings
# Shift only moves the chains, which are built from scan flops, so it is not
# searched and the test_mode path around the reset synchronisers needs no entry.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset passes its own two-flop synchroniser, which takes assertion and release on its clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc/send_toggle", "u_cfg_cdc/toggle_seen", "u_cfg_cdc/request"]
reason = "configuration send toggle, its acknowledge and the core's request for a set, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc/held"]
reason = "configuration set held stable while its send is in flight, captured when the synchronised toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_status*/send_toggle", "u_status*/toggle_seen", "u_status*/busy_reg", "u_status*/loaded_reg"]
reason = "status send toggle, its acknowledge, and the busy and loaded levels, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_status*/held"]
reason = "event bits held stable while their send is in flight, taken when the synchronised toggle changes"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added after synthesis; chain 0 reaches lane 0 through the top's registers and a lockup latch"
