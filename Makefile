SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
THREADS := 4

# level
# LEVEL=freeport_azr_fast builds the speed grade in folders of its own:
# clk_dsp at 7.69 ns, in the restricted kit of the kit update from synthesis
# on. The platform names sg13g2_buf_1 as the buffer that synthesis inserts,
# so the speed grade names the smallest one left in its kit.
LEVEL ?= freeport_azr
export LEVEL
FLOW_WORK := build/flow
STAGES := build/$(LEVEL)
LEVEL_KIT :=
ORFS_LEVEL :=
FLOORPLAN_SETTINGS := flow/settings.tcl
FLOORPLAN_TCL := flow/floorplan.tcl
PINS_TCL := flow/pins.tcl
PLACE_LEVEL :=
CTS_LEVEL :=
ifeq ($(LEVEL),freeport_azr_fast)
FLOW_WORK := build/flow_fast
LEVEL_KIT := kit
ORFS_LEVEL := MIN_BUF_CELL_AND_PORTS="sg13g2_buf_2 A X"
export KIT_DIR := build/kit
export DSP_PERIOD := 7.69
else ifeq ($(LEVEL),freeport_azr_wide)
# The wide derivative (1,024 bins) takes its sources and defines from its own
# design file and is built in the restricted kit from synthesis on, as the
# speed grade is, with clk_dsp at 8.51 ns.
WIDE_DESIGN := designs/freeport_azr_wide.json
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(WIDE_DESIGN)'))['files']))")
WIDE_DEFINES := $(shell python3 -c "import json; print(' '.join('-D' + name for name in json.load(open('$(WIDE_DESIGN)'))['defines']))")
FLOW_WORK := build/flow_wide
LEVEL_KIT := kit
ORFS_LEVEL := MIN_BUF_CELL_AND_PORTS="sg13g2_buf_2 A X" VERILOG_DEFINES="$(WIDE_DEFINES)"
export KIT_DIR := build/kit
export DSP_PERIOD := 8.51
FLOORPLAN_SETTINGS := flow/settings_wide.tcl
FLOORPLAN_TCL := flow/floorplan_wide.tcl
PINS_TCL := flow/pins_wide.tcl
PLACE_LEVEL := flow/spares_wide.tcl
CTS_LEVEL := flow/settings_wide.tcl flow/cts_wide.tcl
else ifneq ($(LEVEL),freeport_azr)
$(error LEVEL must be freeport_azr, freeport_azr_fast or freeport_azr_wide)
endif
export STAGES

SYNTH_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/freeport_azr/base
STAGE := flow/stage.sh
OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
ORFS := $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(RTL))" $(ORFS_LEVEL)

COMMON := flow/setup.tcl constraints/func.sdc constraints/flow.sdc
PLACED ?= $(STAGES)/3_2_dplace.odb

.PHONY: all synth floorplan pins scan pdn place dplace ci test early check check-test xcheck xcheck-test scan-flush scan-flush-test tm2-spacing tm2-spacing-test signoff signoff-frozen signoff-eco signoff-fast power-sources-check power-sources-check-test fresh clean

all: dplace

# synthesis
# ORFS runs its own steps one at a time: under make -j two of its Yosys
# runs wrote the same files at once.
synth: $(LEVEL_KIT)
	@$(STAGE) synth $(SYNTH_RESULTS)/1_synth.odb $(RTL) flow/config.mk $(if $(LEVEL_KIT),$(ECO_KIT)) -- \
		bash -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(SYNTH_RESULTS)/1_2_yosys.v $(SYNTH_RESULTS)/1_synth.v'

# own stages
floorplan: synth
	@$(STAGE) floorplan $(STAGES)/2_1_floorplan.odb $(STAGES)/synth.hash $(COMMON) $(FLOORPLAN_SETTINGS) flow/floorplan_start.tcl $(FLOORPLAN_TCL) -- \
		env SYNTH_ODB=$(SYNTH_RESULTS)/1_synth.odb $(OPENROAD) $(FLOORPLAN_TCL)

pins: floorplan
	@$(STAGE) pins $(STAGES)/2_2_pins.odb $(STAGES)/floorplan.hash $(COMMON) $(FLOORPLAN_SETTINGS) flow/pins_common.tcl $(PINS_TCL) -- \
		$(OPENROAD) $(PINS_TCL)

scan: pins
	@$(STAGE) scan $(STAGES)/2_3_scan.odb $(STAGES)/pins.hash $(COMMON) flow/scan.tcl -- \
		$(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn $(STAGES)/2_4_pdn.odb $(STAGES)/scan.hash $(COMMON) flow/settings.tcl flow/pdn.tcl -- \
		$(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(STAGES)/3_1_gplace.odb $(STAGES)/pdn.hash $(COMMON) flow/settings.tcl flow/report.tcl flow/spares.tcl $(PLACE_LEVEL) flow/place.tcl -- \
		$(OPENROAD) flow/place.tcl

dplace: place
	@$(STAGE) dplace $(STAGES)/3_2_dplace.odb $(STAGES)/place.hash $(COMMON) flow/report.tcl flow/dplace.tcl -- \
		$(OPENROAD) flow/dplace.tcl

include flow/backend.mk
include flow/fast.mk
include flow/wide.mk
include eco/kit.mk
include eco/eco.mk
include eco/metal_fix.mk
include eco/clip.mk
include eco/digest.mk
include eco/revb.mk
include eco/revb_digest.mk
include flow/views.mk
include flow/netlists.mk
include tb/bench.mk

# checks
# keep-outs are judged on legal positions, so the checks take the detailed placement
ci: test dplace check check-test early early-eco eco-netlist-test xcheck kit-check kit-check-test ci-spares ci-fast ci-clip ci-wide test-wide \
	ci-revb revb-test netlist-digest-test final-digest-placed-test

# the spare field of the placed layout, and the report's failure test
.PHONY: ci-spares
ci-spares: dplace
	$(MAKE) --no-print-directory spare-report spare-report-test SPARE_DB=$(PLACED)

# the speed grade through detailed placement, its floorplan check and its
# early sign-off run
.PHONY: ci-fast
ci-fast:
	$(FAST) dplace check early
	$(FAST) spare-report SPARE_DB=$(FAST_DIR)/3_2_dplace.odb

# CLIPPED: the design and bench checks with FREEPORT_AZR_CLIPPED, and the
# early run of both metal levels on the synthesized netlist of the RTL with it
.PHONY: ci-clip
ci-clip: clip-netlist
	signoff run signoff/freeport_azr_metal_eco.toml --only lock,design,bench --out build/signoff-clip-bench -j 8
	for level in freeport_azr_metal_eco freeport_azr_metal_fast; do \
		signoff run signoff/$$level.toml --early $(CLIP_NETLIST) --out build/signoff-early/$$level -j $(THREADS) || exit 1; \
	done

# the bench, its coverage and mutants through sign-off
test:
	signoff run signoff/freeport_azr.toml --only lock,design,bench,coverage,mutants --out build/signoff-test -j 8

early: dplace
	signoff run signoff/$(LEVEL).toml --early $(PLACED) --out build/signoff-early/$(LEVEL)

# The ECO level is not placed in CI, so its early run takes the synthesized
# netlist with the swaps.
.PHONY: early-eco
early-eco: eco-netlist
	signoff run signoff/freeport_azr_eco.toml --early $(ECO_NETLIST) --out build/signoff-early-eco -j $(THREADS)

check: dplace
	CHECK_DB=$(PLACED) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# the check must fail on a copy with one bank turned the wrong way up
check-test: dplace check
	openroad -no_init -exit scripts/make_bad_floorplan.tcl
	if CHECK_DB=$(STAGES)/bad_orientation.odb openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(STAGES)/bad_orientation.log; then \
		cat $(STAGES)/bad_orientation.log; echo "check_floorplan.tcl passed a bank in the wrong orientation"; exit 1; \
	fi
	grep -E '^FAIL bank orientation ' $(STAGES)/bad_orientation.log
	@echo "check_floorplan.tcl failed on the bad floorplan as it should"

# spare field: cells, places and pins as planned, and every register's
# reach to a cluster; SPARE_DB picks the database
SPARE_DB ?= $(STAGES)/6_final.odb
.PHONY: spare-report spare-report-test
SPARE_DIR = $(dir $(SPARE_DB))spares
spare-report:
	mkdir -p $(SPARE_DIR)
	DB=$(SPARE_DB) REPORT=$(SPARE_DIR)/$(notdir $(basename $(SPARE_DB))).txt $(OPENROAD) scripts/spare_report.tcl

# the layout picture with the clusters marked
.PHONY: spare-picture
spare-picture:
	DB=$(SPARE_DB) PICTURE=$(dir $(SPARE_DB))spares.png $(OPENROAD) scripts/spare_picture.tcl

# the report must fail on a copy with one spare moved and one spare output
# connected
spare-report-test: spare-report
	DB=$(SPARE_DB) BAD_DB=$(SPARE_DIR)/bad_spares.odb openroad -no_init -exit scripts/make_bad_spares.tcl
	if DB=$(SPARE_DIR)/bad_spares.odb REPORT=$(SPARE_DIR)/bad_spares.txt $(OPENROAD) scripts/spare_report.tcl \
		> $(SPARE_DIR)/bad_spares.log; then \
		cat $(SPARE_DIR)/bad_spares.log; echo "spare_report.tcl passed a moved spare and a connected spare output"; exit 1; \
	fi
	grep -E '^FAIL moved spare_0_nand2_0 ' $(SPARE_DIR)/bad_spares.log
	grep -E '^FAIL new load on spare output spare_1_inv_0/Y' $(SPARE_DIR)/bad_spares.log
	@echo "spare_report.tcl failed on the bad spare field as it should"

# four-state reset simulation of the RTL and of the synthesized netlist
xcheck: synth
	scripts/xcheck.sh
	scripts/xcheck.sh --netlist $(SYNTH_RESULTS)/1_synth.v

# the reset simulation must fail when one domain is never reset, in the run with both resets
# together, and when both resets last 1 ns
xcheck-test: synth xcheck
	mkdir -p build/xcheck-gates
	scripts/xcheck.sh --out build/xcheck-gates/test-short +reset_ns=1 > build/xcheck-gates/test-short.log || true
	if grep -q '^XCHECK FAIL STATUS bit 2 never reached 0' build/xcheck-gates/test-short.log; then \
		echo "xcheck.sh failed on the 1 ns reset as it should"; \
	else \
		echo "xcheck.sh did not fail on the 1 ns reset"; exit 1; \
	fi
	scripts/xcheck.sh --out build/xcheck-gates/test-rtl +skip_reset=dsp > build/xcheck-gates/test-rtl.log || true
	scripts/xcheck.sh --out build/xcheck-gates/test-netlist --netlist $(SYNTH_RESULTS)/1_synth.v +skip_reset=dsp \
		> build/xcheck-gates/test-netlist.log || true
	for design in rtl netlist; do \
		if grep -q '^XCHECK FAIL in .*together_0' build/xcheck-gates/test-$$design.log; then \
			echo "xcheck.sh failed on the unreset datapath ($$design) as it should"; \
		else \
			echo "xcheck.sh did not fail on the unreset datapath ($$design)"; exit 1; \
		fi; \
	done

# scan shift through every chain of the final netlist
scan-flush: gds
	scripts/scan_flush.sh $(STAGES)/6_final.v

# the flush must fail on a copy with two scan inputs exchanged
scan-flush-test: gds scan-flush
	if scripts/scan_flush.sh --swap $(STAGES)/6_final.v > $(STAGES)/scan_swap.log 2>&1; then \
		cat $(STAGES)/scan_swap.log; echo "scan_flush.sh passed exchanged scan inputs"; exit 1; \
	fi
	grep -E '^SCAN FAIL chain [0-9]+: scan_out ' $(STAGES)/scan_swap.log
	@echo "scan_flush.sh failed on exchanged scan inputs as it should"

# TopMetal2 wide-line spacing of the final layout
PYTHON_EXE ?= python3
tm2-spacing: gds
	$(PYTHON_EXE) scripts/tm2_spacing.py $(STAGES)/6_final.gds

# the spacing check must fail on two wide lines 3 um apart
tm2-spacing-test:
	mkdir -p build/cases
	$(PYTHON_EXE) tests/cases/tm2_close_lines.py build/cases/tm2_close_lines.gds
	if $(PYTHON_EXE) scripts/tm2_spacing.py build/cases/tm2_close_lines.gds > build/cases/tm2_close_lines.log; then \
		cat build/cases/tm2_close_lines.log; echo "tm2_spacing.py passed two wide lines 3 um apart"; exit 1; \
	fi
	grep -F 'FAIL: 1 places closer than 5.0 um beside a wide TopMetal2 line' build/cases/tm2_close_lines.log
	@echo "tm2_spacing.py failed on the close lines as it should"

# The committed feed points must be those of the grid that the flow builds.
# The wide derivative's grid has a list of its own.
POWER_SOURCES := signoff/power_sources.toml
POWER_DIR := build/power/$(LEVEL)
ifeq ($(LEVEL),freeport_azr_wide)
POWER_SOURCES := signoff/power_sources_wide.toml
POWER_DIR := $(STAGES)/power
endif
power-sources-check: pdn
	mkdir -p $(POWER_DIR)
	POWER_DB=$(STAGES)/2_4_pdn.odb POWER_OUT=$(POWER_DIR)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	diff $(POWER_SOURCES) $(POWER_DIR)/power_sources.toml

# the comparison must fail on a list that lacks one feed point
power-sources-check-test: power-sources-check
	sed '4d' $(POWER_SOURCES) > $(POWER_DIR)/short.toml
	if diff -q $(POWER_DIR)/short.toml $(POWER_DIR)/power_sources.toml; then \
		echo "the feed-point comparison passed a list without one point"; exit 1; \
	fi
	@echo "the feed-point comparison failed on the short list as it should"

# every result from the committed tree: layout, sign-off and the own checks
# Run it as make -j 8 -k signoff. The ECO and the speed grade are built while
# the frozen level is judged. The sign-off runs take a lock, so that they run
# one at a time and never write runs/signoff.csv at once, and a failing own
# check of one level holds back no other level's run. A run that waits for the
# lock holds its job slot, and with three slots the waiting runs stopped the
# ECO chain in R42. With eight, the six released levels' runs leave two slots
# for the revision B chain, which R44 and R45 ran. After a change that
# moves the figures, RECORD=--record writes them there, and the file is
# committed. RELEASE=--release judges the release bars instead. signoff takes
# the two only in runs of their own, since a release compares the figures
# with the record.
RECORD ?=
RELEASE ?=
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD and RELEASE need runs of their own)
endif
LEVELS := freeport_azr freeport_azr_eco freeport_azr_fast freeport_azr_metal_eco freeport_azr_metal_fast freeport_azr_wide \
	freeport_azr_revb freeport_azr_revb_fast
SIGNOFF_LOCK := build/signoff/.lock
define signoff_level
mkdir -p build/signoff
status=0; flock $(SIGNOFF_LOCK) signoff run signoff/$(1).toml --out build/signoff/$(1) -j 8 $(RECORD) $(RELEASE) \
	| tee build/signoff/$(1).log || status=$$?; echo $$status > build/signoff/$(1).status
endef

# After each level's run, the load margin on sign-off's slow-corner
# extraction and the spare field with the workload's activity. The load
# margin's failure test asks for 50% on the frozen level.
SIGNOFF_SPEF = build/signoff/$(1)/parasitics/slow_1p08V_125C.spef
define after_signoff
DB=$(2) SPEF=$(SIGNOFF_SPEF) $(3) $(OPENROAD) scripts/load_margin.tcl | tee build/signoff/$(1)-load-margin.log
DB=$(2) ACTIVITY=build/signoff/$(1)/activity/activity.tcl REPORT=build/signoff/$(1)-spares.txt $(3) $(OPENROAD) scripts/spare_report.tcl \
	> build/signoff/$(1)-spares.log || { cat build/signoff/$(1)-spares.log; exit 1; }
endef

.PHONY: load-margin-test
load-margin-test:
	if DB=$(STAGES)/6_final.odb SPEF=$(call SIGNOFF_SPEF,freeport_azr) SHARE=0.5 $(OPENROAD) scripts/load_margin.tcl \
		> build/signoff/load_margin_half.log; then \
		cat build/signoff/load_margin_half.log; echo "load_margin.tcl passed a margin of 50%"; exit 1; \
	fi
	grep -E '^FAIL: [0-9]+ outputs over 50% of their limit' build/signoff/load_margin_half.log
	@echo "load_margin.tcl failed on a margin of 50% as it should"

# Each level's verdict is kept as its exit status, so that one failing level
# does not stop another's run.
signoff: signoff-frozen signoff-eco signoff-fast signoff-metal-eco signoff-metal-fast signoff-wide signoff-revb signoff-revb-fast
	for level in $(LEVELS); do \
		python3 scripts/path_excerpt.py build/signoff/$$level > build/signoff/$$level/paths.txt || exit 1; \
	done
	for level in $(LEVELS); do \
		tail -1 build/signoff/$$level.log; \
		test "$$(cat build/signoff/$$level.status)" = 0 || exit 1; \
	done

# The spare report reads the final layout, so it runs after gds and not
# beside it under -j.
signoff-frozen: netlist-digest-test gds backend-checks check check-test power-sources-check power-sources-check-test xcheck xcheck-test scan-flush scan-flush-test tm2-spacing tm2-spacing-test
	$(MAKE) --no-print-directory spare-report spare-report-test
	$(call signoff_level,freeport_azr)
	$(call after_signoff,freeport_azr,$(STAGES)/6_final.odb,)
	$(MAKE) --no-print-directory load-margin-test

signoff-eco: netlist-digest-test eco-checks eco-checks-test views-check views-check-test views-compare-test
	cmp $(ECO_DIR)/1_synth.v $(ECO_NETLIST)
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(ECO_FINAL)
	$(call signoff_level,freeport_azr_eco)
	$(call after_signoff,freeport_azr_eco,$(ECO_FINAL),KIT_DIR=$(KIT))

# The speed grade's [frozen] table reads the frozen level's layout, and its
# banned-cell check must fail on that layout, which keeps its banned cells.
# Its macros, rows and grid are compared with the frozen layout's as the
# ECO's are.
signoff-fast: netlist-digest-test fast-checks gds views-check-fast views-footprint
	if DB=$(STAGES)/6_final.odb COMPARE=0 $(OPENROAD) eco/check_eco.tcl > $(FAST_DIR)/banned_frozen.log; then \
		cat $(FAST_DIR)/banned_frozen.log; echo "check_eco.tcl passed the frozen layout with its banned cells"; exit 1; \
	fi
	grep -F 'FAIL: banned instances remain' $(FAST_DIR)/banned_frozen.log
	DB=$(FAST_DIR)/6_final.odb FROZEN_DB=$(STAGES)/6_final.odb LABEL=fast $(OPENROAD) eco/check_floorplan.tcl
	$(FAST) spare-report
	$(call signoff_level,freeport_azr_fast)
	$(call after_signoff,freeport_azr_fast,$(FAST_DIR)/6_final.odb,KIT_DIR=$(KIT) DSP_PERIOD=7.69)

# The metal levels read the synthesis of the RTL with FREEPORT_AZR_CLIPPED
# for equivalence, and their spare reports judge the used cells from the
# fix's list.
.PHONY: signoff-metal-eco signoff-metal-fast
signoff-metal-eco: netlist-digest-test metal-checks views-metal-eco clip-netlist
	$(call signoff_level,freeport_azr_metal_eco)
	$(call after_signoff,freeport_azr_metal_eco,$(METAL_ECO_DIR)/6_final.odb,KIT_DIR=$(KIT) USED=eco/clip/spares_used.txt)

signoff-metal-fast: netlist-digest-test metal-checks-fast views-metal-fast clip-netlist
	$(call signoff_level,freeport_azr_metal_fast)
	$(call after_signoff,freeport_azr_metal_fast,$(METAL_FAST_DIR)/6_final.odb,KIT_DIR=$(KIT) DSP_PERIOD=7.69 USED=eco/clip/spares_used.txt)

# The wide derivative's layout, checks and views are made in its own make,
# and its sign-off run reads them.
.PHONY: signoff-wide
signoff-wide: netlist-digest-test wide-checks views-wide views-wide-test
	$(WIDE) spare-report
	$(call signoff_level,freeport_azr_wide)
	$(call after_signoff,freeport_azr_wide,$(WIDE_DIR)/6_final.odb,LEVEL=freeport_azr_wide KIT_DIR=$(KIT))

# rebuild from the committed tree alone
fresh:
	rm -rf build/fresh
	mkdir -p build/fresh
	git archive --format=tar HEAD | tar -x -C build/fresh
	$(MAKE) -C build/fresh dplace

clean:
	rm -rf $(FLOW_WORK) $(STAGES) build/signoff-early/$(LEVEL) build/fresh
