# Revision B: round half to even and STATUS REVISION behind
# FREEPORT_AZR_REVB, which the revision B levels' design file sets with
# FREEPORT_AZR_CLIPPED, made by an all-layer ECO of the final layouts of both
# metal levels.
REVB_DIR := build/revb
REVB_DESIGN := designs/freeport_azr_revb.json

.PHONY: revb-test

# the bench with both defines, its coverage and mutants
revb-test:
	signoff run signoff/freeport_azr_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff-revb-test -j 8

# synthesis of the RTL with both defines, the equivalence reference of both
# levels and the model of the patch, with the kit ECO's one-for-one swaps so
# that it reads in the restricted kit
REVB_FLOW := build/flow_revb
REVB_SYNTH = $(call synth_results,$(REVB_FLOW))
REVB_NETLIST := $(REVB_DIR)/eco/1_synth.v
.PHONY: revb-synth revb-netlist

revb-synth:
	$(call defines_synth,$(REVB_DIR),revb-synth,$(REVB_FLOW),$(REVB_DESIGN))

revb-netlist: revb-synth kit
	$(call swapped_netlist,$(REVB_SYNTH)/1_synth.v,$(REVB_NETLIST))

# the two levels, each an all-layer ECO of its metal level's final layout,
# which must be release 1.7's
REVB_ECO_DIR := build/freeport_azr_revb
REVB_FAST_DIR := build/freeport_azr_revb_fast
REVB_COMMON := eco/revb_fill.tcl eco/metal_start.tcl flow/backend.tcl constraints/flow.sdc constraints/func.sdc
REVB_EDIT_SCRIPTS := eco/revb_edit.tcl eco/names.tcl $(REVB_COMMON)
REVB_ROUTE_SCRIPTS := eco/revb_route.tcl eco/metal_route.tcl $(REVB_COMMON)
revb_env = KIT_DIR=$(KIT) METAL_FIX_DIR=$(1) METAL_FIX_METHOD=special DSP_PERIOD=$(2) THREADS=$(THREADS)

# The edit and the routing are stages of their own, each with its database:
# folder, start, digest, clk_dsp period.
define revb_eco
$(MAKE) --no-print-directory revb-start-check START_LAYOUT=$(2) START_DIGEST=$(3)
@STAGES=$(1) $(STAGE) revb-edit $(1)/1_edit.odb $(2) $(3) $(CLIP_KIT_FILES) $(REVB_EDIT_SCRIPTS) -- \
	env START_DB=$(2) $(call revb_env,$(1),$(4)) $(OPENROAD) eco/revb_edit.tcl
@STAGES=$(1) $(STAGE) revb-route $(1)/6_final.gds $(1)/revb-edit.hash $(CLIP_KIT_FILES) $(REVB_ROUTE_SCRIPTS) -- \
	env START_DB=$(1)/1_edit.odb $(call revb_env,$(1),$(4)) $(OPENROAD) eco/revb_route.tcl
endef

.PHONY: revb-eco revb-fast revb-checks revb-checks-fast

revb-eco: metal-eco kit
	$(call revb_eco,$(REVB_ECO_DIR),$(METAL_ECO_DIR)/6_final.odb,eco/revb/final_freeport_azr_metal_eco.digest,8.51)

revb-fast: metal-fast kit
	$(call revb_eco,$(REVB_FAST_DIR),$(METAL_FAST_DIR)/6_final.odb,eco/revb/final_freeport_azr_metal_fast.digest,7.69)

# a revision B level's checks, after the start check's failure test; the
# scan flush takes the chain list that the edit wrote
define revb_checks
$(MAKE) --no-print-directory revb-start-test START_LAYOUT=$(2) START_DIGEST=$(3)
$(call changed_layout_checks,$(1),$(2),$(4),revb)
endef

# four-state reset simulation with both defines, of the RTL and of its
# synthesis
.PHONY: xcheck-revb
xcheck-revb: revb-netlist
	LEVEL=freeport_azr_revb scripts/xcheck.sh --out build/xcheck-revb/rtl
	LEVEL=freeport_azr_revb scripts/xcheck.sh --out build/xcheck-revb/netlist --netlist $(REVB_NETLIST)

revb-checks: revb-eco xcheck-revb
	$(call revb_checks,$(REVB_ECO_DIR),$(METAL_ECO_DIR)/6_final.odb,eco/revb/final_freeport_azr_metal_eco.digest,8.51)

revb-checks-fast: revb-fast
	$(call revb_checks,$(REVB_FAST_DIR),$(METAL_FAST_DIR)/6_final.odb,eco/revb/final_freeport_azr_metal_fast.digest,7.69)

# the layout picture of each level with its added cells marked
.PHONY: revb-pictures
revb-pictures:
	for dir in $(REVB_ECO_DIR) $(REVB_FAST_DIR); do \
		DB=$$dir/6_final.odb CELLS="$$dir/1_cells.txt $$dir/2_cells.txt" PICTURE=$$dir/change.png ZOOM=$$dir/change_zoom.png $(OPENROAD) scripts/change_picture.tcl || exit 1; \
	done

# Both levels read the synthesis of the RTL with both defines for
# equivalence, and their spare reports judge the used cells from the metal
# fix's list.
.PHONY: signoff-revb signoff-revb-fast
signoff-revb: netlist-digest-test revb-checks views-revb revb-netlist
	$(call signoff_level,freeport_azr_revb)
	$(call after_signoff,freeport_azr_revb,$(REVB_ECO_DIR)/6_final.odb,KIT_DIR=$(KIT) USED=eco/clip/spares_used.txt)

signoff-revb-fast: netlist-digest-test revb-checks-fast views-revb-fast revb-netlist
	$(call signoff_level,freeport_azr_revb_fast)
	$(call after_signoff,freeport_azr_revb_fast,$(REVB_FAST_DIR)/6_final.odb,KIT_DIR=$(KIT) DSP_PERIOD=7.69 USED=eco/clip/spares_used.txt)

# CI: the early run of both levels on the synthesized netlist of the RTL
# with both defines
.PHONY: ci-revb
ci-revb: revb-netlist
	for level in freeport_azr_revb freeport_azr_revb_fast; do \
		signoff run signoff/$$level.toml --early $(REVB_NETLIST) --out build/signoff-early/$$level -j $(THREADS) || exit 1; \
	done
