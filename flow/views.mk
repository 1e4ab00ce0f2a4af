VIEWS := build/views
VIEWS_BAD := build/views-bad
VIEWS_FROM ?= $(STAGES)
ECO_VIEWS_FROM ?= $(ECO_DIR)
# The final stage of a level is built only when its views come from the
# level's own folder. A copy elsewhere (VIEWS_FROM=..., ECO_VIEWS_FROM=...)
# is taken as it is.
VIEWS_FINAL := $(if $(filter $(STAGES),$(VIEWS_FROM)),gds)
ECO_VIEWS_FINAL := $(if $(filter $(ECO_DIR),$(ECO_VIEWS_FROM)),eco)
VIEWS_LIBS := freeport_azr_slow_1p08V_125C.lib freeport_azr_typ_1p20V_25C.lib freeport_azr_fast_1p32V_m40C.lib

# source and kit of each level
VIEWS_SOURCE_freeport_azr = $(VIEWS_FROM)
VIEWS_SOURCE_freeport_azr_eco = $(ECO_VIEWS_FROM)
VIEWS_SOURCE_freeport_azr_fast = build/freeport_azr_fast
VIEWS_KIT_freeport_azr =
VIEWS_KIT_freeport_azr_eco = $(KIT)
VIEWS_KIT_freeport_azr_fast = $(KIT)
VIEWS_PERIOD_freeport_azr_fast = 7.69
VIEWS_SOURCE_freeport_azr_metal_eco = $(METAL_ECO_DIR)
VIEWS_SOURCE_freeport_azr_metal_fast = $(METAL_FAST_DIR)
VIEWS_KIT_freeport_azr_metal_eco = $(KIT)
VIEWS_KIT_freeport_azr_metal_fast = $(KIT)
VIEWS_PERIOD_freeport_azr_metal_fast = 7.69
VIEWS_SOURCE_freeport_azr_revb = $(REVB_ECO_DIR)
VIEWS_SOURCE_freeport_azr_revb_fast = $(REVB_FAST_DIR)
VIEWS_KIT_freeport_azr_revb = $(KIT)
VIEWS_KIT_freeport_azr_revb_fast = $(KIT)
VIEWS_PERIOD_freeport_azr_revb_fast = 7.69
VIEWS_SOURCE_freeport_azr_wide = $(WIDE_DIR)
VIEWS_KIT_freeport_azr_wide = $(KIT)
VIEWS_LEVEL_freeport_azr_wide = freeport_azr_wide

# The wide derivative's cell takes the level's name in its views.
view_cell = $(if $(VIEWS_LEVEL_$(1)),$(1),freeport_azr)
view_env = VIEWS_DIR=$(VIEWS)/$(1) KIT_DIR=$(VIEWS_KIT_$(1)) DSP_PERIOD=$(VIEWS_PERIOD_$(1)) \
	LEVEL=$(or $(VIEWS_LEVEL_$(1)),freeport_azr) CELL=$(call view_cell,$(1))
views_tcl = env DB=$(VIEWS_SOURCE_$(1))/6_final.odb $(view_env) $(OPENROAD) flow/views.tcl
check_tcl = env $(view_env) $(OPENROAD) flow/views.tcl

define check_views
VIEW=check $(call check_tcl,$(1))
for mode in func shift; do \
	VIEW=check_sdc MODE=$$mode $(call check_tcl,$(1)) || exit 1; \
done
endef

.PHONY: views views-freeport_azr views-freeport_azr_eco views-freeport_azr_fast views-check views-check-fast views-check-test
.PHONY: views-freeport_azr_metal_eco views-freeport_azr_metal_fast views-metal-eco views-metal-fast views-freeport_azr_wide
.PHONY: views-freeport_azr_revb views-freeport_azr_revb_fast views-revb views-revb-fast

# hand-off views of each level's final layout
# Each set is written again from one database each time, so that it never
# mixes views of two layouts. A set takes about five minutes, and the sets
# are written one after the other to keep the load at four threads.
.NOTPARALLEL: views
views: views-freeport_azr views-freeport_azr_eco views-freeport_azr_fast views-freeport_azr_metal_eco views-freeport_azr_metal_fast \
	views-freeport_azr_wide views-freeport_azr_revb views-freeport_azr_revb_fast

views-freeport_azr: $(VIEWS_FINAL)
views-freeport_azr_eco: kit $(ECO_VIEWS_FINAL)
views-freeport_azr_fast: kit fast-gds

views-freeport_azr_metal_eco: kit metal-eco
views-freeport_azr_metal_fast: kit metal-fast

views-freeport_azr_wide: kit wide-gds

views-freeport_azr_revb: kit revb-eco
views-freeport_azr_revb_fast: kit revb-fast

views-freeport_azr views-freeport_azr_eco views-freeport_azr_fast views-freeport_azr_metal_eco views-freeport_azr_metal_fast \
		views-freeport_azr_wide views-freeport_azr_revb views-freeport_azr_revb_fast: views-%:
	rm -rf $(VIEWS)/$*
	mkdir -p $(VIEWS)/$*/logs
	sed '1s/^module freeport_azr /module $(call view_cell,$*) /' $(VIEWS_SOURCE_$*)/6_final.v > $(VIEWS)/$*/$(call view_cell,$*).v
	$(PYTHON_EXE) scripts/name_gds_cell.py $(VIEWS_SOURCE_$*)/6_final.gds $(VIEWS)/$*/$(call view_cell,$*).gds $(call view_cell,$*)
	VIEW=lef $(call views_tcl,$*) | tee $(VIEWS)/$*/logs/lef.log
	VIEW=pins $(call views_tcl,$*) | tee $(VIEWS)/$*/logs/pins.log
	for corner in slow typical fast; do \
		VIEW=timing CORNER=$$corner $(call views_tcl,$*) | tee $(VIEWS)/$*/logs/timing_$$corner.log || exit 1; \
	done
	for mode in func shift; do \
		VIEW=sdc MODE=$$mode $(call views_tcl,$*) | tee $(VIEWS)/$*/logs/sdc_$$mode.log || exit 1; \
	done

# manifest, LEF and Liberty read back against the netlist, and each SDC
# read alone, for each level
views-check: views-freeport_azr views-freeport_azr_eco
	$(call check_views,freeport_azr)
	$(call check_views,freeport_azr_eco)

views-check-fast: views-freeport_azr_fast
	$(call check_views,freeport_azr_fast)

# The wide derivative's views must all name the cell freeport_azr_wide, and
# the name check must fail on a set whose GDS keeps the layout's name.
.PHONY: views-wide views-wide-test
views-wide: views-freeport_azr_wide
	$(call check_views,freeport_azr_wide)
	$(PYTHON_EXE) scripts/view_names.py $(VIEWS)/freeport_azr_wide freeport_azr_wide

views-wide-test: views-wide
	rm -rf $(VIEWS_BAD)/wide
	mkdir -p $(VIEWS_BAD)/wide
	cp $(VIEWS)/freeport_azr_wide/freeport_azr_wide* $(VIEWS_BAD)/wide
	$(PYTHON_EXE) scripts/name_gds_cell.py $(WIDE_DIR)/6_final.gds $(VIEWS_BAD)/wide/freeport_azr_wide.gds freeport_azr
	if $(PYTHON_EXE) scripts/view_names.py $(VIEWS_BAD)/wide freeport_azr_wide > $(VIEWS_BAD)/wide.log; then \
		cat $(VIEWS_BAD)/wide.log; echo "view_names.py passed a GDS whose cell is freeport_azr"; exit 1; \
	fi
	grep -F 'FAIL: freeport_azr_wide.gds: top cell freeport_azr, expected freeport_azr_wide' $(VIEWS_BAD)/wide.log
	@echo "view_names.py failed on the GDS with the layout's name as it should"

# A metal-only fix leaves the abstract as it was, so each metal level's LEF
# must equal its base level's.
views-metal-eco: views-freeport_azr_metal_eco views-freeport_azr_eco
	$(call check_views,freeport_azr_metal_eco)
	python3 scripts/compare_lef.py $(VIEWS)/freeport_azr_eco/freeport_azr.lef $(VIEWS)/freeport_azr_metal_eco/freeport_azr.lef

views-metal-fast: views-freeport_azr_metal_fast views-freeport_azr_fast
	$(call check_views,freeport_azr_metal_fast)
	python3 scripts/compare_lef.py $(VIEWS)/freeport_azr_fast/freeport_azr.lef $(VIEWS)/freeport_azr_metal_fast/freeport_azr.lef

# Revision B drops into the metal level's place on the chip, so its
# abstract's pins and outline must equal the metal level's.
views-revb: views-freeport_azr_revb views-freeport_azr_metal_eco
	$(call check_views,freeport_azr_revb)
	python3 scripts/compare_lef.py $(VIEWS)/freeport_azr_metal_eco/freeport_azr.lef $(VIEWS)/freeport_azr_revb/freeport_azr.lef

views-revb-fast: views-freeport_azr_revb_fast views-freeport_azr_metal_fast
	$(call check_views,freeport_azr_revb_fast)
	python3 scripts/compare_lef.py $(VIEWS)/freeport_azr_metal_fast/freeport_azr.lef $(VIEWS)/freeport_azr_revb_fast/freeport_azr.lef

# The check must fail on a set whose fast Liberty holds the slow one's arcs,
# on a LEF without az_valid and on an ECO set whose manifest names the
# installed extraction rules, each for that reason.
views-check-test: views-freeport_azr views-freeport_azr_eco views-check
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/clock $(VIEWS_BAD)/pin $(VIEWS_BAD)/rules
	for bad in clock pin; do \
		cp $(addprefix $(VIEWS)/freeport_azr/,freeport_azr.v freeport_azr.lef freeport_azr_manifest.tsv) $(VIEWS_BAD)/$$bad || exit 1; \
	done
	cp $(addprefix $(VIEWS)/freeport_azr/,$(VIEWS_LIBS)) $(VIEWS_BAD)/pin
	cp $(VIEWS)/freeport_azr/freeport_azr_typ_1p20V_25C.lib $(VIEWS)/freeport_azr/freeport_azr_slow_1p08V_125C.lib $(VIEWS_BAD)/clock
	sed 's/^library (freeport_azr_slow_1p08V_125C)/library (freeport_azr_fast_1p32V_m40C)/' \
		$(VIEWS)/freeport_azr/freeport_azr_slow_1p08V_125C.lib > $(VIEWS_BAD)/clock/freeport_azr_fast_1p32V_m40C.lib
	grep -q '^library (freeport_azr_fast_1p32V_m40C)' $(VIEWS_BAD)/clock/freeport_azr_fast_1p32V_m40C.lib
	if VIEW=check VIEWS_DIR=$(VIEWS_BAD)/clock $(OPENROAD) flow/views.tcl > $(VIEWS_BAD)/clock.log; then \
		cat $(VIEWS_BAD)/clock.log; echo "views.tcl passed a fast Liberty with the slow clock-to-output"; exit 1; \
	fi
	grep -F 'outputs are not faster from slow to typical to fast' $(VIEWS_BAD)/clock.log
	sed -i '/^  PIN az_valid$$/,/^  END az_valid$$/d' $(VIEWS_BAD)/pin/freeport_azr.lef
	! grep -q 'PIN az_valid$$' $(VIEWS_BAD)/pin/freeport_azr.lef
	if VIEW=check VIEWS_DIR=$(VIEWS_BAD)/pin $(OPENROAD) flow/views.tcl > $(VIEWS_BAD)/pin.log; then \
		cat $(VIEWS_BAD)/pin.log; echo "views.tcl passed a LEF without az_valid"; exit 1; \
	fi
	grep -F 'FAIL: az_valid missing from freeport_azr.lef' $(VIEWS_BAD)/pin.log
	cp $(addprefix $(VIEWS)/freeport_azr_eco/,freeport_azr.v freeport_azr.lef $(VIEWS_LIBS)) $(VIEWS_BAD)/rules
	awk -F '\t' -v OFS='\t' -v installed=$(KIT_PLATFORM)/IHP_rcx_patterns.rules \
		'$$1 == "timing_slow" && $$2 == "rules" { $$3 = installed } { print }' \
		$(VIEWS)/freeport_azr_eco/freeport_azr_manifest.tsv > $(VIEWS_BAD)/rules/freeport_azr_manifest.tsv
	grep -qF $(KIT_PLATFORM)/IHP_rcx_patterns.rules $(VIEWS_BAD)/rules/freeport_azr_manifest.tsv
	if VIEW=check VIEWS_DIR=$(VIEWS_BAD)/rules KIT_DIR=$(KIT) $(OPENROAD) flow/views.tcl > $(VIEWS_BAD)/rules.log; then \
		cat $(VIEWS_BAD)/rules.log; echo "views.tcl passed an ECO set timed with the installed extraction rules"; exit 1; \
	fi
	grep -F 'FAIL: timing_slow read $(KIT_PLATFORM)/IHP_rcx_patterns.rules, not from' $(VIEWS_BAD)/rules.log
	@echo "views.tcl failed on the slow arcs in the fast Liberty, on the missing pin and on the installed rules as it should"

# Outline, pins and obstructions of each level's abstract against the views
# of another build, such as a release's (BASE_VIEWS=.../build/views). The
# speed grade is compared with the 117.5 MHz slice, whose place it takes.
.PHONY: views-compare views-compare-test views-footprint
VIEWS_COMPARE := build/views-compare

views-compare: views
	test -n "$(BASE_VIEWS)" || { echo "views-compare needs BASE_VIEWS"; exit 1; }
	for level in freeport_azr freeport_azr_eco; do \
		python3 scripts/compare_lef.py $(BASE_VIEWS)/$$level/freeport_azr.lef $(VIEWS)/$$level/freeport_azr.lef || exit 1; \
	done
	python3 scripts/compare_lef.py $(BASE_VIEWS)/freeport_azr/freeport_azr.lef $(VIEWS)/freeport_azr_fast/freeport_azr.lef

# the speed grade's abstract against this build's frozen level
views-footprint: views-freeport_azr views-freeport_azr_fast
	python3 scripts/compare_lef.py $(VIEWS)/freeport_azr/freeport_azr.lef $(VIEWS)/freeport_azr_fast/freeport_azr.lef

# the comparison must fail on a copy with az_valid one track further east
views-compare-test: views-freeport_azr
	rm -rf $(VIEWS_COMPARE)
	mkdir -p $(VIEWS_COMPARE)
	python3 tests/cases/shifted_pin_lef.py $(VIEWS)/freeport_azr/freeport_azr.lef $(VIEWS_COMPARE)/shifted_pin.lef
	if python3 scripts/compare_lef.py $(VIEWS)/freeport_azr/freeport_azr.lef $(VIEWS_COMPARE)/shifted_pin.lef > $(VIEWS_COMPARE)/shifted_pin.log; then \
		cat $(VIEWS_COMPARE)/shifted_pin.log; echo "compare_lef.py passed a LEF with az_valid moved"; exit 1; \
	fi
	grep -F 'pin az_valid differs in shape, layer or use' $(VIEWS_COMPARE)/shifted_pin.log
	@echo "compare_lef.py failed on the moved pin as it should"
