# wide derivative
# Its layout and checks run in a make of their own with
# LEVEL=freeport_azr_wide, which points the stages at its folders, its
# floorplan scripts and the restricted kit.
WIDE := $(MAKE) --no-print-directory LEVEL=freeport_azr_wide
WIDE_DIR := build/freeport_azr_wide

.PHONY: wide-dplace wide-check wide-check-test wide-early wide-spares wide-read-paths wide-pictures ci-wide \
	placed-read-paths density-map layout-picture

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
