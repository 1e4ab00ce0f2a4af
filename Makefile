SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
THREADS := 4

FLOW_WORK := build/flow
SYNTH_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/freeport_azr/base
STAGES := build/freeport_azr
STAGE := flow/stage.sh
OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
ORFS := $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(RTL))"

COMMON := flow/setup.tcl constraints/func.sdc constraints/flow.sdc
PLACED ?= $(STAGES)/3_2_dplace.odb

.PHONY: all synth floorplan pins scan pdn place dplace ci test early check check-test xcheck xcheck-test scan-flush scan-flush-test tm2-spacing tm2-spacing-test signoff signoff-frozen signoff-eco power-sources-check power-sources-check-test fresh clean

all: dplace

# synthesis
# ORFS runs its own steps one at a time: under make -j two of its Yosys
# runs wrote the same files at once.
synth:
	@$(STAGE) synth $(SYNTH_RESULTS)/1_synth.odb $(RTL) flow/config.mk -- \
		bash -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(SYNTH_RESULTS)/1_2_yosys.v $(SYNTH_RESULTS)/1_synth.v'

# own stages
floorplan: synth
	@$(STAGE) floorplan $(STAGES)/2_1_floorplan.odb $(STAGES)/synth.hash $(COMMON) flow/settings.tcl flow/floorplan.tcl -- \
		env SYNTH_ODB=$(SYNTH_RESULTS)/1_synth.odb $(OPENROAD) flow/floorplan.tcl

pins: floorplan
	@$(STAGE) pins $(STAGES)/2_2_pins.odb $(STAGES)/floorplan.hash $(COMMON) flow/settings.tcl flow/pins.tcl -- \
		$(OPENROAD) flow/pins.tcl

scan: pins
	@$(STAGE) scan $(STAGES)/2_3_scan.odb $(STAGES)/pins.hash $(COMMON) flow/scan.tcl -- \
		$(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn $(STAGES)/2_4_pdn.odb $(STAGES)/scan.hash $(COMMON) flow/settings.tcl flow/pdn.tcl -- \
		$(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(STAGES)/3_1_gplace.odb $(STAGES)/pdn.hash $(COMMON) flow/settings.tcl flow/report.tcl flow/place.tcl -- \
		$(OPENROAD) flow/place.tcl

dplace: place
	@$(STAGE) dplace $(STAGES)/3_2_dplace.odb $(STAGES)/place.hash $(COMMON) flow/report.tcl flow/dplace.tcl -- \
		$(OPENROAD) flow/dplace.tcl

include flow/backend.mk
include eco/kit.mk
include eco/eco.mk
include flow/views.mk

# checks
# keep-outs are judged on legal positions, so the checks take the detailed placement
ci: test dplace check check-test early early-eco eco-netlist-test xcheck kit-check kit-check-test

# the bench, its coverage and mutants through sign-off
test:
	signoff run signoff/freeport_azr.toml --only lock,design,bench,coverage,mutants --out build/signoff-test -j 8

early: dplace
	signoff run signoff/freeport_azr.toml --early $(PLACED) --out build/signoff-early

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
	scripts/scan_flush.sh

# the flush must fail on a copy with two scan inputs exchanged
scan-flush-test: gds scan-flush
	if scripts/scan_flush.sh --swap > $(STAGES)/scan_swap.log 2>&1; then \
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
power-sources-check: pdn
	mkdir -p build/power
	POWER_DB=$(STAGES)/2_4_pdn.odb POWER_OUT=build/power/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	diff signoff/power_sources.toml build/power/power_sources.toml

# the comparison must fail on a list that lacks one feed point
power-sources-check-test: power-sources-check
	sed '4d' signoff/power_sources.toml > build/power/short.toml
	if diff -q build/power/short.toml build/power/power_sources.toml; then \
		echo "the feed-point comparison passed a list without one point"; exit 1; \
	fi
	@echo "the feed-point comparison failed on the short list as it should"

# every result from the committed tree: layout, sign-off and the own checks
# Run it as make -j 3 -k signoff. The ECO layout is built while the frozen
# level is judged, and the ECO's run waits for the frozen one, so that the
# two never write runs/signoff.csv at once. After a change that moves the
# figures, RECORD=--record writes them there, and the file is committed.
# RELEASE=--release judges the release bars instead. signoff takes the two
# only in runs of their own, since a release compares the figures with the
# record.
RECORD ?=
RELEASE ?=
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD and RELEASE need runs of their own)
endif

# Each level's verdict is kept as its exit status, so that one failing level
# does not stop the other's run.
signoff: signoff-frozen signoff-eco
	for level in freeport_azr freeport_azr_eco; do \
		python3 scripts/path_excerpt.py build/signoff/$$level > build/signoff/$$level/paths.txt || exit 1; \
	done
	for level in freeport_azr freeport_azr_eco; do \
		tail -1 build/signoff/$$level.log; \
		test "$$(cat build/signoff/$$level.status)" = 0 || exit 1; \
	done

signoff-frozen: gds backend-checks check check-test power-sources-check power-sources-check-test xcheck xcheck-test scan-flush scan-flush-test tm2-spacing tm2-spacing-test
	mkdir -p build/signoff
	status=0; signoff run signoff/freeport_azr.toml --out build/signoff/freeport_azr -j 8 $(RECORD) $(RELEASE) \
		| tee build/signoff/freeport_azr.log || status=$$?; echo $$status > build/signoff/freeport_azr.status

signoff-eco: eco-checks eco-checks-test views-check views-check-test views-compare-test signoff-frozen
	status=0; signoff run signoff/freeport_azr_eco.toml --out build/signoff/freeport_azr_eco -j 8 $(RECORD) $(RELEASE) \
		| tee build/signoff/freeport_azr_eco.log || status=$$?; echo $$status > build/signoff/freeport_azr_eco.status

# rebuild from the committed tree alone
fresh:
	rm -rf build/fresh
	mkdir -p build/fresh
	git archive --format=tar HEAD | tar -x -C build/fresh
	$(MAKE) -C build/fresh dplace

clean:
	rm -rf $(FLOW_WORK) $(STAGES) build/signoff-early build/fresh
