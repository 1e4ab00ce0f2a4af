ECO_DIR := build/freeport_azr_eco
ECO_CHECKS := build/eco-checks
FROZEN_DIR ?= $(STAGES)
# The frozen level is built only when the ECO reads it from the flow's own
# folder. A copy elsewhere (FROZEN_DIR=...) is taken as it is.
ECO_FROZEN := $(if $(filter $(STAGES),$(FROZEN_DIR)),gds)
ECO_KIT := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/IHP_rcx_patterns.rules $(KIT)/setRC.tcl \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(corner).lib)
ECO_SCRIPTS := eco/eco.tcl flow/backend.tcl constraints/func.sdc constraints/flow.sdc
ECO_ENV := env FROZEN_DIR=$(FROZEN_DIR) KIT_DIR=$(KIT)
ECO_FINAL := $(ECO_DIR)/6_final.odb

SYNTH_NETLIST ?= $(SYNTH_RESULTS)/1_synth.v
ECO_SWAPS := s/\bsg13g2_buf_1\b/sg13g2_buf_2/g; s/\bsg13g2_inv_1\b/sg13g2_inv_2/g; s/\bsg13g2_mux2_1\b/sg13g2_mux2_2/g; \
	s/\bsg13g2_dlygate4sd[123]_1\b/sg13g2_buf_2/g

.PHONY: eco eco-synth eco-swap eco-repair eco-route eco-loads eco-checks eco-checks-test

# The synthesized netlist with the same one-for-one swaps, so that sign-off
# can read it with the restricted Liberty for equivalence and size.
eco-synth: kit $(ECO_FROZEN)
	@$(STAGE) eco-synth $(ECO_DIR)/1_synth.v $(SYNTH_NETLIST) -- \
		bash -c "mkdir -p $(ECO_DIR) && sed -E '$(ECO_SWAPS)' $(SYNTH_NETLIST) > $(ECO_DIR)/1_synth.v && \
		! grep -qE '\bsg13g2_(buf_1|inv_1|mux2_1|dlygate4sd[123]_1)\b' $(ECO_DIR)/1_synth.v"

# kit-update ECO on the frozen routed layout
eco-swap: kit $(ECO_FROZEN)
	@$(STAGE) eco-swap $(ECO_DIR)/1_swap.odb $(FROZEN_DIR)/6_final.odb $(ECO_KIT) $(ECO_SCRIPTS) -- \
		bash -c 'for step in extract export swap; do $(ECO_ENV) ECO_STEP=$$step $(OPENROAD) eco/eco.tcl || exit 1; done'

eco-repair: eco-swap
	@$(STAGE) eco-repair $(ECO_DIR)/2_repair.odb $(STAGES)/eco-swap.hash $(ECO_SCRIPTS) -- \
		$(ECO_ENV) ECO_STEP=repair $(OPENROAD) eco/eco.tcl

eco-route: eco-repair
	@$(STAGE) eco-route $(ECO_DIR)/3_route.odb $(STAGES)/eco-repair.hash $(ECO_SCRIPTS) -- \
		$(ECO_ENV) ECO_STEP=route $(OPENROAD_ROUTE) eco/eco.tcl

eco-loads: eco-route
	@$(STAGE) eco-loads $(ECO_DIR)/4_loads.odb $(STAGES)/eco-route.hash $(ECO_SCRIPTS) -- \
		bash -c '$(ECO_ENV) ECO_STEP=extract_route $(OPENROAD) eco/eco.tcl && $(ECO_ENV) ECO_STEP=loads $(OPENROAD_ROUTE) eco/eco.tcl'

eco: eco-loads eco-synth
	@$(STAGE) eco-final $(ECO_DIR)/6_final.gds $(STAGES)/eco-loads.hash $(FROZEN_DIR)/scan_chains.txt $(ECO_SCRIPTS) -- \
		$(ECO_ENV) ECO_STEP=final $(OPENROAD) eco/eco.tcl

# own checks at the new capacitance
# clock_report.tcl times the layout with the kit named by KIT_DIR, through
# report_setup.tcl. A copy that does not read it would time the ECO with the
# installed kit, so the check stops instead.
eco-checks: eco
	DB=$(ECO_FINAL) FROZEN_DB=$(FROZEN_DIR)/6_final.odb $(OPENROAD) eco/check_eco.tcl
	DB=$(ECO_FINAL) FROZEN_DB=$(FROZEN_DIR)/6_final.odb $(OPENROAD) eco/check_floorplan.tcl
	if ! grep -q 'KIT_DIR' scripts/report_setup.tcl; then \
		echo "scripts/report_setup.tcl does not read KIT_DIR, so clock_report.tcl cannot time the ECO with the derived kit"; exit 1; \
	fi
	for corner in slow typical fast; do \
		CORNER=$$corner KIT_DIR=$(KIT) DB=$(ECO_FINAL) $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done
	DB=$(ECO_FINAL) $(OPENROAD) scripts/hold_share.tcl

# Each check must fail on a bad input: the frozen layout with its banned
# cells, a change limit below the ECO's share, a bank moved by one site, a
# missing Metal5 strap, and limits that the layout cannot meet.
eco-checks-test: eco eco-checks
	mkdir -p $(ECO_CHECKS)
	if DB=$(FROZEN_DIR)/6_final.odb FROZEN_DB=$(FROZEN_DIR)/6_final.odb $(OPENROAD) eco/check_eco.tcl > $(ECO_CHECKS)/banned.log; then \
		cat $(ECO_CHECKS)/banned.log; echo "check_eco.tcl passed the frozen layout with its banned cells"; exit 1; \
	fi
	grep -F 'FAIL: banned instances remain' $(ECO_CHECKS)/banned.log
	echo "check_eco.tcl failed on the banned cells as it should"
	if LIMIT=0.01 DB=$(ECO_FINAL) FROZEN_DB=$(FROZEN_DIR)/6_final.odb $(OPENROAD) eco/check_eco.tcl > $(ECO_CHECKS)/changes.log; then \
		cat $(ECO_CHECKS)/changes.log; echo "check_eco.tcl passed a change limit of 0.01 %"; exit 1; \
	fi
	grep -F 'FAIL: changed cells exceed the limit' $(ECO_CHECKS)/changes.log
	echo "check_eco.tcl failed on the change limit of 0.01 % as it should"
	DB=$(ECO_FINAL) OUT_DIR=$(ECO_CHECKS) $(OPENROAD) eco/make_bad_eco.tcl
	if DB=$(ECO_CHECKS)/moved_bank.odb FROZEN_DB=$(FROZEN_DIR)/6_final.odb $(OPENROAD) eco/check_floorplan.tcl > $(ECO_CHECKS)/moved_bank.log; then \
		cat $(ECO_CHECKS)/moved_bank.log; echo "check_floorplan.tcl passed a history bank moved by one site"; exit 1; \
	fi
	grep -F 'FAIL: macros differ from the frozen layout' $(ECO_CHECKS)/moved_bank.log
	echo "check_floorplan.tcl failed on the moved bank as it should"
	if DB=$(ECO_CHECKS)/missing_strap.odb FROZEN_DB=$(FROZEN_DIR)/6_final.odb $(OPENROAD) eco/check_floorplan.tcl > $(ECO_CHECKS)/missing_strap.log; then \
		cat $(ECO_CHECKS)/missing_strap.log; echo "check_floorplan.tcl passed a layout without one Metal5 strap"; exit 1; \
	fi
	grep -F 'FAIL: special wires differ from the frozen layout' $(ECO_CHECKS)/missing_strap.log
	echo "check_floorplan.tcl failed on the missing strap as it should"
	if ! grep -q 'KIT_DIR' scripts/report_setup.tcl; then \
		echo "scripts/report_setup.tcl does not read KIT_DIR, so clock_report.tcl cannot time the ECO with the derived kit"; exit 1; \
	fi
	if CORNER=slow SKEW_LIMIT=0.01 KIT_DIR=$(KIT) DB=$(ECO_FINAL) $(OPENROAD) scripts/clock_report.tcl > $(ECO_CHECKS)/skew.log; then \
		cat $(ECO_CHECKS)/skew.log; echo "clock_report.tcl passed a skew limit of 10 ps"; exit 1; \
	fi
	grep -F 'FAIL: skew over the limit at slow' $(ECO_CHECKS)/skew.log
	if CORNER=fast INSERTION_LIMIT=0.1 KIT_DIR=$(KIT) DB=$(ECO_FINAL) $(OPENROAD) scripts/clock_report.tcl > $(ECO_CHECKS)/insertion.log; then \
		cat $(ECO_CHECKS)/insertion.log; echo "clock_report.tcl passed an insertion limit of 100 ps"; exit 1; \
	fi
	grep -F 'FAIL: insertion delay over the limit at fast' $(ECO_CHECKS)/insertion.log
	if LIMIT=0.01 DB=$(ECO_FINAL) $(OPENROAD) scripts/hold_share.tcl > $(ECO_CHECKS)/hold_share.log; then \
		cat $(ECO_CHECKS)/hold_share.log; echo "hold_share.tcl passed a limit of 0.01 %"; exit 1; \
	fi
	grep -F 'FAIL: hold buffers exceed the limit' $(ECO_CHECKS)/hold_share.log
	@echo "check_eco.tcl, check_floorplan.tcl, clock_report.tcl and hold_share.tcl failed on the bad inputs as they should"

# The swapped netlist for the early sign-off run in CI, which has no layout,
# so it is made from the synthesized netlist and the restricted kit alone.
# Every standard cell of it must be in each Liberty file of the kit.
ECO_NETLIST := build/eco-netlist/1_synth.v
ECO_NETLIST_BAD := build/eco-netlist-bad
# synthesis is run only for the flow's own netlist; SYNTH_NETLIST=... is taken as it is
ECO_NETLIST_SYNTH := $(if $(filter $(SYNTH_RESULTS)/1_synth.v,$(SYNTH_NETLIST)),synth)
kit_cells_check = test $$(grep -cE '^\s*sg13g2_\w+ ' $(1)) -gt 0; \
	for lib in $(KIT)/lib/sg13g2_stdcell_*.lib; do \
		missing=$$(comm -23 <(sed -nE 's/^\s*(sg13g2_\w+) .*/\1/p' $(1) | sort -u) \
			<(sed -nE 's/^\s*cell\s*\(\s*"?(\w+)"?\s*\).*/\1/p' $$lib | sort -u)); \
		if [ -n "$$missing" ]; then echo "FAIL: $(1) holds cells that $$lib lacks:" $$missing; exit 1; fi; \
	done

.PHONY: eco-netlist eco-netlist-test

eco-netlist: kit $(ECO_NETLIST_SYNTH)
	mkdir -p $(dir $(ECO_NETLIST))
	sed -E '$(ECO_SWAPS)' $(SYNTH_NETLIST) > $(ECO_NETLIST)
	$(call kit_cells_check,$(ECO_NETLIST))
	@echo "$(ECO_NETLIST): $$(grep -cE '^\s*sg13g2_\w+ ' $(ECO_NETLIST)) standard cells, all in the restricted kit"

# the check must fail on a copy with one cell turned back into sg13g2_buf_1
eco-netlist-test: eco-netlist
	rm -rf $(ECO_NETLIST_BAD)
	mkdir -p $(ECO_NETLIST_BAD)
	sed -E '0,/^(\s*)sg13g2_\w+ /s//\1sg13g2_buf_1 /' $(ECO_NETLIST) > $(ECO_NETLIST_BAD)/1_synth.v
	test $$(grep -cE '^\s*sg13g2_buf_1 ' $(ECO_NETLIST_BAD)/1_synth.v) -eq 1
	if ( $(call kit_cells_check,$(ECO_NETLIST_BAD)/1_synth.v) ) > $(ECO_NETLIST_BAD)/check.log; then \
		echo "the kit check passed a netlist with sg13g2_buf_1"; exit 1; \
	fi
	grep -E '^FAIL: .* lacks: sg13g2_buf_1$$' $(ECO_NETLIST_BAD)/check.log
	@echo "the kit check failed on the netlist with sg13g2_buf_1 as it should"
