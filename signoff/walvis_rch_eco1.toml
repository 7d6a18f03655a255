# walvis_rch ECO 1: IRQ_STATUS[2] on every dropped sample beat, on release 1.2's layout
# The patched copy, its synthesis and the ECO's layout are made by make eco1
# (eco/irq_drop/README.rst).
include = ["signoff/walvis_rch.limits.toml", "signoff/walvis_rch.common.toml"]
name = "walvis_rch-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/src/build/flow/results/sky130hd/walvis_rch/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/walvis_rch/eco1/6_final.odb"
gds = "build/flow/results/sky130hd/walvis_rch/eco1/6_final.gds"

# power from the sustained full-rate workload; every run of the patched bench
# reads its case data from the copy (+case_root), which names the run
[power]
workload = "test=workload,case_root=cases"

# Release 1.2's final layout is the start. The 32 flops of the old rising-edge
# detector and the 52 gates that only they fed are removed, which the
# placement item counts, and the flops leave the clock tree.
[frozen]
start = "build/flow/results/sky130hd/walvis_rch/fix2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 removes the sample_overflow_seen flops of both engines, which the patched RTL no longer has, and the gates of the old sample_overflow_event cones, which drive nothing once the event register takes the drop condition."
except = [
    "u_engine*/u_engine_regs/sample_overflow_seen*",
    "u_engine0/u_engine_regs/_4704_", "u_engine0/u_engine_regs/_4705_", "u_engine0/u_engine_regs/_4706_",
    "u_engine0/u_engine_regs/_4707_", "u_engine0/u_engine_regs/_4708_", "u_engine0/u_engine_regs/_4709_",
    "u_engine0/u_engine_regs/_4710_", "u_engine0/u_engine_regs/_4711_", "u_engine0/u_engine_regs/_4712_",
    "u_engine0/u_engine_regs/_4713_", "u_engine0/u_engine_regs/_4714_", "u_engine0/u_engine_regs/_4715_",
    "u_engine0/u_engine_regs/_4716_", "u_engine0/u_engine_regs/_4717_", "u_engine0/u_engine_regs/_4718_",
    "u_engine0/u_engine_regs/_4719_", "u_engine0/u_engine_regs/_4720_", "u_engine0/u_engine_regs/_4721_",
    "u_engine0/u_engine_regs/_4722_", "u_engine0/u_engine_regs/_4723_", "u_engine0/u_engine_regs/_4724_",
    "u_engine0/u_engine_regs/_4725_", "u_engine0/u_engine_regs/_4726_", "u_engine0/u_engine_regs/_4727_",
    "u_engine0/u_engine_regs/_4728_", "u_engine0/u_engine_regs/_4729_", "u_engine1/u_engine_regs/_4895_",
    "u_engine1/u_engine_regs/_4896_", "u_engine1/u_engine_regs/_4897_", "u_engine1/u_engine_regs/_4898_",
    "u_engine1/u_engine_regs/_4899_", "u_engine1/u_engine_regs/_4900_", "u_engine1/u_engine_regs/_4901_",
    "u_engine1/u_engine_regs/_4902_", "u_engine1/u_engine_regs/_4903_", "u_engine1/u_engine_regs/_4904_",
    "u_engine1/u_engine_regs/_4905_", "u_engine1/u_engine_regs/_4906_", "u_engine1/u_engine_regs/_4907_",
    "u_engine1/u_engine_regs/_4908_", "u_engine1/u_engine_regs/_4909_", "u_engine1/u_engine_regs/_4910_",
    "u_engine1/u_engine_regs/_4911_", "u_engine1/u_engine_regs/_4912_", "u_engine1/u_engine_regs/_4913_",
    "u_engine1/u_engine_regs/_4914_", "u_engine1/u_engine_regs/_4915_", "u_engine1/u_engine_regs/_4916_",
    "u_engine1/u_engine_regs/_4917_", "u_engine1/u_engine_regs/_4918_", "u_engine1/u_engine_regs/_4919_",
    "u_engine1/u_engine_regs/_4920_"
]

# ECO 1's own targets, bounded from the plan's count of the cone
# (eco/irq_drop/README.rst, Frozen table and targets)
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 84

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: 22 nets new or with new pins, 36 that only lost pins and 84
# that go with the removed cells (142, the plan's count), and 10 for held nets
# that the route or its rule check frees and for repair buffers' nets
[[goal]]
figure = "nets_rerouted"
max = 152
