include = ["signoff/wfe_lane.limits.toml", "signoff/wfe_lane_supply.toml"]
design = "designs/wfe_lane.json"

# ORFS results of the lane partition: the routed lane after its threshold
# ECO (vt), the routed lane before it (-D variant=base), or the trial timing
# ECO (-D variant=eco)
[vars]
variant = "vt"

[files]
synth = "build/flow/results/asap7/wfe_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wfe_lane/$variant/6_final.odb"
gds = "build/flow/results/asap7/wfe_lane/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/lane_func.sdc"]
vars = { WFE_SCAN_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/lane_shift.sdc"]

# Every lane port is driven and loaded in the SDC as the block's ports are.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Partition budgets (specification, "Partition budgets"): the block's port
# budgets plus the top's wire, the offset between the top's registers and the
# lane's, and OCV on the top tree's part of the clock.
[[timing.port]]
name = ["in_valid", "in_key*", "in_value*", "in_index*", "in_flags*", "in_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_in_*", "cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 0.581]
output_ns = [0.0, 0.581]

[[timing.port]]
name = ["rst", "busy", "loaded", "ev_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Scan ports carry nothing in func, but the stitched chains reach them. The
# block's nominal 100 ps outside, plus the top's wire between lane 0 and the
# east edge (specification, "Partition budgets").
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# structure
[[allow]]
what = "constant_output"
names = ["out_flags[7]"]
reason = "result flag bit 7 is reserved and reads 0 (specification, Results)"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added after synthesis"

# The drop run's feed points are the top's vias over the lane. The committed
# list must equal the one written from the top's floorplan (make lane-supply).
[[rebuilt]]
built = "build/flow/results/asap7/wfe/base/wfe_lane_supply.toml"
committed = "signoff/wfe_lane_supply.toml"
