# Scratch sign-off of the metal-only fix on the spare field (eco/metal_fix.tcl,
# make metal-fix): the ECO level with two spare inverters put in series in
# front of one load pin, routed again in Metal2 to Metal5 alone. It is no
# release level. Run it with --only frozen,routing,antenna,equiv
# (make metal-fix-signoff).
include = ["signoff/freeport_azr_eco.limits.toml", "signoff/power_sources.toml", "signoff/common.toml", "signoff/history_512.toml"]
design = "design.json"

# the fix's folder (METAL_FIX_DIR of make metal-fix)
[vars]
fix_dir = "build/metal_fix"

# The fix leaves the function as it was, so the ECO level's synthesized
# netlist is the reference for equivalence.
[files]
synth = "build/freeport_azr_eco/1_synth.v"
odb = "$fix_dir/6_final.odb"
gds = "$fix_dir/6_final.gds"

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

# A metal-only change: every cell in its place, fill included, the pins,
# their order and the outline as they were, and the TopMetal1 grid with its
# vias untouched.
[frozen]
start = "build/freeport_azr_eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]

# workload power as at the ECO level
[[goal]]
figure = "power_mw"
max = 48.2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
