# walvis_rch: sign-off configuration of the flat block
include = ["signoff/walvis_rch.limits.toml", "signoff/walvis_rch.common.toml"]
design = "design.json"

# The signed-off layout is the repair pass's second run (variant fix2). The
# flow extracts the base layout with -D variant=base before the ECO round,
# the round's layout with -D variant=eco before the pass's first run, and
# that run's layout with -D variant=fix before its second.
[vars]
variant = "fix2"

[files]
synth = "build/flow/results/sky130hd/walvis_rch/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/walvis_rch/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/walvis_rch/$variant/6_final.gds"

# power from the sustained full-rate workload
[power]
workload = "test=workload"
