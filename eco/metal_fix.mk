# Metal-only fix on the spare field, proved once on a scratch copy of the
# ECO level: two spare inverters in series in front of one load pin, routed
# in Metal2 to Metal5 without a cell added, removed, moved or resized.
#
# The stage takes the ECO level's layout as it stands and builds nothing
# before it, so make eco comes first. METAL_FIX_START and METAL_FIX_KIT
# point it at another routed layout and its kit, such as the frozen level's
# with the installed platform:
#   METAL_FIX_START=build/freeport_azr/6_final.odb
#   METAL_FIX_KIT=$FLOW_HOME/platforms/ihp-sg13g2 METAL_FIX_DIR=build/metal_fix/frozen
# METAL_FIX_DISTANCE (um, x plus y) sets how far the load pin lies from the
# inverter pair, for a longer detour than the proof's 200 um.
# METAL_FIX_METHOD=special skips the whole-layout routing, and with it
# METAL_FIX_DIODE=1 puts a cluster diode on the load's new net.
METAL_FIX_DIR ?= build/metal_fix
METAL_FIX_DISTANCE ?= 200
METAL_FIX_METHOD ?= auto
METAL_FIX_DIODE ?= 0
METAL_FIX_START ?= $(ECO_FINAL)
METAL_FIX_KIT ?= $(KIT)
METAL_FIX_KIT_FILES := $(METAL_FIX_KIT)/lef/sg13g2_tech.lef $(METAL_FIX_KIT)/lef/sg13g2_stdcell.lef \
	$(METAL_FIX_KIT)/IHP_rcx_patterns.rules $(METAL_FIX_KIT)/setRC.tcl \
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(METAL_FIX_KIT)/lib/sg13g2_stdcell_$(corner).lib)
METAL_FIX_SCRIPTS := eco/metal_fix.tcl eco/metal_start.tcl eco/metal_route.tcl flow/backend.tcl constraints/flow.sdc constraints/func.sdc
METAL_FIX_SIGNOFF ?= build/signoff-metal-fix

.PHONY: metal-fix metal-fix-signoff

# The stamp and log of the stage stay in the fix's own folder. The scratch
# routing session that the stage starts takes THREADS as well.
metal-fix:
	@STAGES=$(METAL_FIX_DIR) $(STAGE) metal-fix $(METAL_FIX_DIR)/6_final.gds $(METAL_FIX_START) \
		$(METAL_FIX_KIT_FILES) $(METAL_FIX_SCRIPTS) -- \
		env START_DB=$(METAL_FIX_START) KIT_DIR=$(METAL_FIX_KIT) METAL_FIX_DIR=$(METAL_FIX_DIR) METAL_FIX_DISTANCE=$(METAL_FIX_DISTANCE) \
		METAL_FIX_METHOD=$(METAL_FIX_METHOD) METAL_FIX_DIODE=$(METAL_FIX_DIODE) THREADS=$(THREADS) \
		$(OPENROAD) eco/metal_fix.tcl

# frozen table, routing, antennas and equivalence with the ECO level's
# synthesized netlist
metal-fix-signoff: metal-fix
	signoff run signoff/metal_fix.toml -D fix_dir=$(METAL_FIX_DIR) --only frozen,routing,antenna,equiv --out $(METAL_FIX_SIGNOFF) -j 4
