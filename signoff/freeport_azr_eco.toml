include = ["signoff/freeport_azr_eco.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/history_512.toml"]
design = "design.json"

[vars]
frozen_dir = "build/freeport_azr"

[files]
synth = "build/freeport_azr_eco/1_synth.v"
odb = "build/freeport_azr_eco/6_final.odb"
gds = "build/freeport_azr_eco/6_final.gds"

# restricted kit, derived from the installed one by make kit
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

# the ECO keeps the frozen floorplan, pins and power grid; TopMetal1 and its
# vias carry only the grid
[frozen]
start = "$frozen_dir/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]

# workload power at most 85% of release 1.0's, and cell area at most
# release 1.0's (56.71 mW and 758,149 um2)
[[goal]]
figure = "power_mw"
max = 48.2

[[goal]]
figure = "cell_area_um2"
max = 758149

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
