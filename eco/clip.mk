# STATUS bit 7 CLIPPED, made at freeport_azr_metal_eco and
# freeport_azr_metal_fast by a metal-only fix. Its RTL, model and bench stand
# behind FREEPORT_AZR_CLIPPED, which the metal levels' design file sets.
CLIP_DIR := build/clip
CLIP_DESIGN := designs/freeport_azr_metal.json

# -D options of the defines of a design file
design_defines = $(shell python3 -c "import json; print(' '.join('-D' + name for name in json.load(open('$(1)'))['defines']))")

.PHONY: clip-test

# the bench with the define, its coverage and mutants on the RTL with it
clip-test:
	signoff run signoff/freeport_azr_metal_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-clip-test -j 8

# synthesis of the RTL with the define, the equivalence reference of both
# levels, with the kit ECO's one-for-one swaps so that it reads in the
# restricted kit
CLIP_FLOW := build/flow_clip
CLIP_SYNTH = $(call synth_results,$(CLIP_FLOW))
CLIP_NETLIST := $(CLIP_DIR)/eco/1_synth.v

# ORFS synthesis in a work folder of its own with the defines of a design
# file, as a stage: stamp folder, stage, work folder, design file
defines_orfs = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(RTL))" VERILOG_DEFINES="$(call design_defines,$(2))"
synth_results = $(1)/results/ihp-sg13g2/freeport_azr/base
define defines_synth
@STAGES=$(1) $(STAGE) $(2) $(call synth_results,$(3))/1_synth.v $(RTL) $(4) flow/config.mk -- \
	bash -c '$(call defines_orfs,$(3),$(4)) clean_synth && $(call defines_orfs,$(3),$(4)) synth && cp $(call synth_results,$(3))/1_2_yosys.v $(call synth_results,$(3))/1_synth.v'
endef

# a synthesized netlist with the kit ECO's swaps: netlist, copy
define swapped_netlist
mkdir -p $(dir $(2))
sed -E '$(ECO_SWAPS)' $(1) > $(2)
$(call kit_cells_check,$(2))
endef

.PHONY: clip-synth clip-netlist

clip-synth:
	$(call defines_synth,$(CLIP_DIR),clip-synth,$(CLIP_FLOW),$(CLIP_DESIGN))

clip-netlist: clip-synth kit
	$(call swapped_netlist,$(CLIP_SYNTH)/1_synth.v,$(CLIP_NETLIST))

# the two levels, each a metal-only fix of its base's final layout, which
# must be release 1.7's base layers
METAL_ECO_DIR := build/freeport_azr_metal_eco
METAL_FAST_DIR := build/freeport_azr_metal_fast
CLIP_FIX_SCRIPTS := eco/clip_fix.tcl eco/names.tcl eco/metal_start.tcl eco/metal_route.tcl eco/clip/spares_used.txt \
	flow/backend.tcl constraints/flow.sdc constraints/func.sdc
CLIP_KIT_FILES := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/IHP_rcx_patterns.rules $(KIT)/setRC.tcl \
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(corner).lib)
# fix folder, start, digest, clk_dsp period
define clip_fix
$(MAKE) --no-print-directory base-digest-check DIGEST_DB=$(2) DIGEST_FILE=$(3)
@STAGES=$(1) $(STAGE) clip-fix $(1)/6_final.gds $(2) $(3) $(CLIP_KIT_FILES) $(CLIP_FIX_SCRIPTS) -- \
	env START_DB=$(2) KIT_DIR=$(KIT) METAL_FIX_DIR=$(1) METAL_FIX_METHOD=special DSP_PERIOD=$(4) THREADS=$(THREADS) \
	$(OPENROAD) eco/clip_fix.tcl
endef

.PHONY: metal-eco metal-fast metal-checks metal-checks-fast

metal-eco: eco kit
	$(call clip_fix,$(METAL_ECO_DIR),$(ECO_FINAL),eco/clip/base_freeport_azr_eco.digest,8.51)

metal-fast: fast-gds kit
	$(call clip_fix,$(METAL_FAST_DIR),$(FAST_DIR)/6_final.odb,eco/clip/base_freeport_azr_fast.digest,7.69)

# own checks of a layout changed from a start: macros, rows and supply
# wires against the start, no banned cell, clock insertion and skew at every
# corner, the hold-buffer share, the TopMetal2 spacing, the spare report with
# the metal fix's used cells, and the scan flush through every chain with its
# failure test; folder, start, clk_dsp period, label of the layout
define changed_layout_checks
DB=$(1)/6_final.odb FROZEN_DB=$(2) LABEL=$(4) $(OPENROAD) eco/check_floorplan.tcl
DB=$(1)/6_final.odb COMPARE=0 $(OPENROAD) eco/check_eco.tcl
for corner in slow typical fast; do \
	CORNER=$$corner KIT_DIR=$(KIT) DSP_PERIOD=$(3) DB=$(1)/6_final.odb $(OPENROAD) scripts/clock_report.tcl || exit 1; \
done
DB=$(1)/6_final.odb $(OPENROAD) scripts/hold_share.tcl
$(PYTHON_EXE) scripts/tm2_spacing.py $(1)/6_final.gds
$(MAKE) --no-print-directory spare-report spare-report-test SPARE_DB=$(1)/6_final.odb USED=eco/clip/spares_used.txt KIT_DIR=$(KIT)
scripts/scan_flush.sh $(1)/6_final.v
if scripts/scan_flush.sh --swap $(1)/6_final.v > $(1)/scan_swap.log 2>&1; then \
	cat $(1)/scan_swap.log; echo "scan_flush.sh passed exchanged scan inputs"; exit 1; \
fi
grep -E '^SCAN FAIL chain [0-9]+: scan_out ' $(1)/scan_swap.log
endef

# a metal level's checks, after the digest check's failure test on its start
define metal_checks
$(MAKE) --no-print-directory base-digest-test DIGEST_DB=$(2) DIGEST_FILE=$(3)
$(call changed_layout_checks,$(1),$(2),$(4),metal)
endef

metal-checks: metal-eco
	$(call metal_checks,$(METAL_ECO_DIR),$(ECO_FINAL),eco/clip/base_freeport_azr_eco.digest,8.51)

metal-checks-fast: metal-fast
	$(call metal_checks,$(METAL_FAST_DIR),$(FAST_DIR)/6_final.odb,eco/clip/base_freeport_azr_fast.digest,7.69)

# the layout picture of a metal level, with the used spares and their nets
.PHONY: metal-pictures
metal-pictures:
	for dir in $(METAL_ECO_DIR) $(METAL_FAST_DIR); do \
		DB=$$dir/6_final.odb USED=eco/clip/spares_used.txt PICTURE=$$dir/fix.png $(OPENROAD) scripts/fix_picture.tcl || exit 1; \
	done
