# walvis_rch: sign-off configuration of the flat block
include = "signoff/walvis_rch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/walvis_rch/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/walvis_rch/base/6_final.odb"
gds = "build/flow/results/sky130hd/walvis_rch/base/6_final.gds"

# modes: the clock muxes' enables, test_mode and scan_en are set by case analysis in each file
[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "legacy"
sdc = ["constraints/legacy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the project's behavioural models stand in for the kit's, which print every access
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# power from the sustained full-rate workload
[power]
workload = "test=workload"
