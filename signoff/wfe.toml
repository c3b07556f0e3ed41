include = ["signoff/wfe.limits.toml", "signoff/wfe_common.toml"]
design = "design.json"

# The top places four copies of the lane's layout, so the flat layout that
# sign-off reads is still the whole block.
patience = 4

# ORFS results of the base outline: its timing ECO (eco), which make signoff
# builds, or the routed design before it (-D variant=base)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/wfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wfe/$variant/6_final.odb"
gds = "build/flow/results/asap7/wfe/$variant/6_final.gds"
