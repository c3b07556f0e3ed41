include = ["signoff/wfe.limits.toml", "signoff/wfe_common.toml"]
design = "design.json"

# The cut outline of the late change: the base outline's north edge lowered
# by 4.59 um, from the same synthesised netlists. Its other target, cells and
# macros of both levels at most 56% of the core, is held by make
# check-utilization on its databases (scripts/signoff_levels.sh).
patience = 4

# ORFS results of the cut outline: its timing ECO (cut_eco), or the routed
# design before it (-D variant=cut)
[vars]
variant = "cut_eco"

[files]
synth = "build/flow/results/asap7/wfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wfe/$variant/6_final.odb"
gds = "build/flow/results/asap7/wfe/$variant/6_final.gds"

# The cut is the base outline's netlist placed again: its chains are
# stitched in the base's order, so against the base's final database only
# sizes, buffers, inverter pairs and cloned gates may differ.
[frozen]
start = "build/flow/results/asap7/wfe/eco/6_final.odb"
keep = ["ports", "logic"]
reason = "the late change moves the north edge only; the netlists stay those of the base outline"
