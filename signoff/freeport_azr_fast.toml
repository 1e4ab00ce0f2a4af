include = ["signoff/freeport_azr_fast.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/history_512.toml"]
design = "design.json"

[vars]
frozen_dir = "build/freeport_azr"

[files]
synth = "build/flow_fast/results/ihp-sg13g2/freeport_azr/base/1_synth.v"
odb = "build/freeport_azr_fast/6_final.odb"
gds = "build/freeport_azr_fast/6_final.gds"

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

# The speed grade drops into the place of the 117.5 MHz slice, so its ports,
# pins, pin order, outline and TopMetal1 grid are those of the frozen level.
# Macros and cells inside the outline are its own.
[frozen]
start = "$frozen_dir/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]

# workload power at 130 MHz at most release 1.1's ECO level (47.73 mW, same
# kit) scaled by 130/117.5 and 5% over it; cell area at most release 1.0's
# ECO level (758,149 um2)
[[goal]]
figure = "power_mw"
max = 55.4

[[goal]]
figure = "cell_area_um2"
max = 758149

# The chip times the block flat and loses a few ps at its ports, so every
# endpoint keeps 10 ps of hold in both modes at the fast corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[power]
workload = "test=workload +period_ns=7.69"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DSP_PERIOD = "7.69" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DSP_PERIOD = "7.69" }
