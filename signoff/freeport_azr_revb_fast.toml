include = ["signoff/freeport_azr_revb_fast.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/history_512.toml"]
design = "designs/freeport_azr_revb.json"

# the synthesis of the RTL with FREEPORT_AZR_CLIPPED and FREEPORT_AZR_REVB and
# the kit ECO's swaps, which reads in the restricted kit, and the metal speed grade
# with revision B made by an all-layer ECO of its final layout
[files]
synth = "build/revb/eco/1_synth.v"
odb = "build/freeport_azr_revb_fast/6_final.odb"
gds = "build/freeport_azr_revb_fast/6_final.gds"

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

# An all-layer change of the metal speed grade's final layout: no start cell moves
# or goes, the clock tree keeps its cells, places and sinks, and the pins,
# their order, the outline and the TopMetal1 grid with its vias are as they
# were.
[frozen]
start = "build/freeport_azr_metal_fast/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_mac.low_bits_zero_i$_DFF_P_", "u_mac.low_bits_zero_q$_DFF_P_", "u_mac.tie_i$_DFF_P_", "u_mac.tie_q$_DFF_P_"]
reason = "revision B's four new registers are new sinks of the tree, each on a leaf of its own stage's gate (S5 or S6) that had fewer than eight loads, with no clock cell added, moved or resized; the fill under the new cells is taken out and put back round them, which the placement check does not count as a start cell"

[[crossing]]
scheme = "synchroniser"
from = ["spare_37_flop"]
reason = "CLIPPED, a sticky level, through the two spare flip-flops of the clk_fab group as sync_2ff u_sync_clipped in the RTL with FREEPORT_AZR_CLIPPED"

# the metal level's goals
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

# the change's size: about 100 to 130 cells added, none removed, resized or
# moved, rerouted nets in the low hundreds
[[goal]]
figure = "cells_added"
min = 100
max = 130

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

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
