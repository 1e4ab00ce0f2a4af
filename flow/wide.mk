# wide derivative
# Its layout and checks run in a make of their own with
# LEVEL=freeport_azr_wide, which points the stages at its folders, its
# floorplan scripts and the restricted kit.
WIDE := $(MAKE) --no-print-directory LEVEL=freeport_azr_wide
WIDE_DIR := build/freeport_azr_wide

.PHONY: wide-dplace wide-check wide-check-test wide-early wide-spares wide-read-paths wide-pictures ci-wide \
	placed-read-paths density-map layout-picture wide-gds capture-read-paths capture-read-paths-test \
	wide-checks wide-level-checks xcheck-wide

wide-dplace:
	$(WIDE) dplace

# Each target waits for the placement, so that no two makes run the stages
# at once. check-test runs the check first.
wide-check: wide-dplace
	$(WIDE) check

wide-check-test: wide-dplace
	$(WIDE) check-test

wide-early: wide-dplace
	signoff run signoff/freeport_azr_wide.toml --early $(WIDE_DIR)/3_2_dplace.odb \
		--out build/signoff-early/freeport_azr_wide -j $(THREADS)

# the spare field of the placed layout
wide-spares: wide-dplace
	$(WIDE) spare-report SPARE_DB=$(WIDE_DIR)/3_2_dplace.odb

wide-read-paths: wide-dplace
	$(WIDE) placed-read-paths

wide-pictures: wide-dplace
	$(WIDE) density-map layout-picture

# the derivative's placement, its floorplan check with the failure test, its
# early sign-off run and its spare field
ci-wide: wide-check-test wide-early wide-spares

# the bench at 1,024 bins, its coverage and mutants through sign-off
.PHONY: test-wide
test-wide:
	signoff run signoff/freeport_azr_wide.toml --only lock,design,bench,coverage,mutants --out build/signoff-test-wide -j 8

# history and weight read paths of the placed layout, with ideal clocks
placed-read-paths: dplace
	DB=$(PLACED) CLOCKS=ideal $(OPENROAD) scripts/read_path_report.tcl | tee $(STAGES)/read_paths_placed.rpt

density-map: dplace
	DB=$(PLACED) REPORT=$(STAGES)/density.txt $(OPENROAD) scripts/density_map.tcl

layout-picture: dplace
	DB=$(PLACED) PICTURE=$(STAGES)/layout.png $(OPENROAD) scripts/layout_picture.tcl

wide-gds:
	$(WIDE) gds

# history and weight read paths after the tree and on the final layout, with
# the capture rule (no bank's capture registers clocked before its macro at
# the slow corner) at both, and at least +0.25 ns on every bank's read after
# the tree
capture-read-paths: gds
	DB=$(STAGES)/4_1_cts.odb CAPTURE_RULE=1 READ_SLACK_MIN=0.25 $(OPENROAD) scripts/read_path_report.tcl \
		| tee $(STAGES)/read_paths_cts.rpt
	DB=$(STAGES)/6_final.odb CAPTURE_RULE=1 $(OPENROAD) scripts/read_path_report.tcl | tee $(STAGES)/read_paths_final.rpt

# both rules must fail on a copy with bank 0's macro clocked three buffers late
capture-read-paths-test: capture-read-paths
	DB=$(STAGES)/6_final.odb BAD_DB=$(STAGES)/late_macro.odb openroad -no_init -exit scripts/make_late_macro.tcl
	if DB=$(STAGES)/late_macro.odb CAPTURE_RULE=1 READ_SLACK_MIN=0.25 $(OPENROAD) scripts/read_path_report.tcl \
		> $(STAGES)/late_macro.log; then \
		cat $(STAGES)/late_macro.log; echo "read_path_report.tcl passed a macro clocked after its capture registers"; exit 1; \
	fi
	grep -E '^FAIL: the read of g_bank\[0\]\.u_bank\.u_sram\.u_macro has [0-9.]+ ns of slack, less than 0.25 ns' $(STAGES)/late_macro.log
	grep -E '^FAIL: the capture registers of g_bank\[0\]\.u_bank\.u_sram\.u_macro are clocked [0-9.]+ ns before its macro' $(STAGES)/late_macro.log
	@echo "read_path_report.tcl failed on the late macro as it should"

# own checks of the derivative's final layout, in its own make
wide-checks: wide-gds
	$(WIDE) wide-level-checks

wide-level-checks: backend-checks check check-test power-sources-check power-sources-check-test xcheck-wide xcheck-netlist \
	scan-flush scan-flush-test tm2-spacing banned-check capture-read-paths capture-read-paths-test

# four-state reset simulation of the RTL with the derivative's defines
xcheck-wide:
	scripts/xcheck.sh --out build/xcheck-wide

