include = ["signoff/freeport_azr_metal_eco.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/history_512.toml"]
design = "designs/freeport_azr_metal.json"

# the synthesis of the RTL with FREEPORT_AZR_CLIPPED and the kit ECO's swaps, which reads in the
# restricted kit, and the ECO level with CLIPPED made on its spare field
[files]
synth = "build/clip/eco/1_synth.v"
odb = "build/freeport_azr_metal_eco/6_final.odb"
gds = "build/freeport_azr_metal_eco/6_final.gds"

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

# A metal-only change of the ECO level's final layout: every cell in its place,
# fill included, the pins, their order and the outline as they were, and the
# TopMetal1 grid with its vias untouched.
[frozen]
start = "build/freeport_azr_eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]

[[crossing]]
scheme = "synchroniser"
from = ["spare_37_flop"]
reason = "CLIPPED, a sticky level, through the two spare flip-flops of the clk_fab group as sync_2ff u_sync_clipped in the RTL with FREEPORT_AZR_CLIPPED"

# the base level's goals; cell area stays the base level's, since no cell
# is added, removed or resized
[[goal]]
figure = "power_mw"
max = 48.2

[[goal]]
figure = "cell_area_um2"
max = 758149

[[goal]]
figure = "cell_area_um2"
min = 736891
max = 736892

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
