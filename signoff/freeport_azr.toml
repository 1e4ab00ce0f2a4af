include = ["signoff/freeport_azr.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/history_512.toml"]
design = "design.json"

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/freeport_azr/base/1_synth.v"
odb = "build/freeport_azr/$stage.odb"
gds = "build/freeport_azr/6_final.gds"

# core outline fixed at RTL freeze
[[goal]]
figure = "core_width_um"
min = 1961.755
max = 1961.765

[[goal]]
figure = "core_height_um"
min = 1307.875
max = 1307.885

# workload power at most 85% of release 1.0's, and cell area at most
# release 1.0's (55.57 mW and 742,423 um2)
[[goal]]
figure = "power_mw"
max = 47.2

[[goal]]
figure = "cell_area_um2"
max = 742423

# The chip times the block flat and loses a few ps at its ports, so every
# endpoint keeps 10 ps of hold in both modes at the fast corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
