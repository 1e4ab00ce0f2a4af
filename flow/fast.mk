# speed grade
# Its layout and checks run in a make of their own with
# LEVEL=freeport_azr_fast, which points the stages at its folders and kit.
FAST := $(MAKE) --no-print-directory LEVEL=freeport_azr_fast
FAST_DIR := build/freeport_azr_fast

.PHONY: fast-gds fast-dplace fast-checks level-checks banned-check read-paths xcheck-netlist

# the netlist check synthesizes the speed grade first, so that no two makes
# build it at once under make -j
fast-gds: netlist-digest-check
	$(FAST) gds

fast-dplace:
	$(FAST) dplace

fast-checks: fast-gds
	$(FAST) level-checks

# own checks of one level's layout
level-checks: backend-checks check check-test power-sources-check xcheck-netlist scan-flush scan-flush-test tm2-spacing banned-check read-paths

banned-check: gds
	DB=$(STAGES)/6_final.odb COMPARE=0 $(OPENROAD) eco/check_eco.tcl

# four-state reset simulation of the level's own synthesized netlist
xcheck-netlist: synth
	scripts/xcheck.sh --netlist $(SYNTH_RESULTS)/1_synth.v --out build/xcheck-gates/$(LEVEL)

# history and weight read paths at the slow corner, part by part
read-paths: gds
	DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/read_path_report.tcl | tee $(STAGES)/read_paths.rpt
