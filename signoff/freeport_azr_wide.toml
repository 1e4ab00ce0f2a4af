include = ["signoff/freeport_azr_wide.limits.toml", "signoff/power_sources_wide.toml", "signoff/common.toml"]
design = "designs/freeport_azr_wide.json"

[files]
synth = "build/flow_wide/results/ihp-sg13g2/freeport_azr/base/1_synth.v"
odb = "build/freeport_azr_wide/6_final.odb"
gds = "build/freeport_azr_wide/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# core outline fixed at the derivative's RTL freeze
[[goal]]
figure = "core_width_um"
min = 2290.555
max = 2290.565

[[goal]]
figure = "core_height_um"
min = 1527.115
max = 1527.125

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

[[crossing]]
scheme = "synchroniser"
from = ["u_mac.clipped"]
reason = "CLIPPED, a sticky level, through sync_2ff u_sync_clipped in crossings"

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
