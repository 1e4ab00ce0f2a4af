PLACED_STAGE ?= 3_2_dplace.odb
ROUTE_THREADS := 8
OPENROAD_ROUTE := env QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(ROUTE_THREADS) -exit
BACKEND := $(COMMON) flow/backend.tcl

.PHONY: stitch cts repair grt route loads gds clocks hold-share backend-checks check-backend-scripts

stitch: dplace
	@$(STAGE) stitch $(STAGES)/3_1_stitch.odb $(STAGES)/dplace.hash $(BACKEND) flow/stitch.tcl -- \
		env PLACED_ODB=$(PLACED_STAGE) $(OPENROAD) flow/stitch.tcl

cts: stitch
	@$(STAGE) cts $(STAGES)/4_1_cts.odb $(STAGES)/stitch.hash $(BACKEND) flow/settings.tcl flow/cts.tcl $(CTS_LEVEL) -- \
		$(OPENROAD) flow/cts.tcl

repair: cts
	@$(STAGE) repair $(STAGES)/4_2_repair.odb $(STAGES)/cts.hash $(BACKEND) flow/repair.tcl -- \
		$(OPENROAD) flow/repair.tcl

grt: repair
	@$(STAGE) grt $(STAGES)/5_1_grt.odb $(STAGES)/repair.hash $(BACKEND) flow/route.tcl -- \
		env ROUTE_STEP=global $(OPENROAD) flow/route.tcl

route: grt
	@$(STAGE) route $(STAGES)/5_2_route.odb $(STAGES)/grt.hash $(BACKEND) flow/route.tcl -- \
		env ROUTE_STEP=detail $(OPENROAD_ROUTE) flow/route.tcl

# The wide derivative repairs its routed loads with a script of its own,
# which closes setup on the extracted wires as well.
LOADS_TCL := flow/route.tcl
ifeq ($(LEVEL),freeport_azr_wide)
LOADS_TCL := flow/loads_wide.tcl
endif

loads: route
	@$(STAGE) loads $(STAGES)/5_3_loads.odb $(STAGES)/route.hash $(BACKEND) $(sort flow/route.tcl $(LOADS_TCL)) -- \
		bash -c 'env ROUTE_STEP=extract $(OPENROAD) flow/route.tcl && env ROUTE_STEP=loads $(OPENROAD_ROUTE) $(LOADS_TCL)'

gds: loads
	@$(STAGE) gds $(STAGES)/6_final.gds $(STAGES)/loads.hash $(BACKEND) flow/finish.tcl -- \
		$(OPENROAD) flow/finish.tcl

# own measurements on the final layout
clocks: gds
	for corner in slow typical fast; do \
		CORNER=$$corner DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

hold-share: gds
	DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/hold_share.tcl

backend-checks: clocks hold-share check-backend-scripts

# Each script must fail on a limit that the layout cannot meet, and for
# that reason.
BACKEND_TESTS := $(STAGES)/backend-tests
check-backend-scripts: gds
	mkdir -p $(BACKEND_TESTS)
	if CORNER=slow SKEW_LIMIT=0.01 DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/clock_report.tcl > $(BACKEND_TESTS)/skew.log; then \
		cat $(BACKEND_TESTS)/skew.log; echo "clock_report.tcl passed a skew limit of 10 ps"; exit 1; \
	fi
	grep -F 'FAIL: skew over the limit at slow' $(BACKEND_TESTS)/skew.log
	if CORNER=fast INSERTION_LIMIT=0.1 DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/clock_report.tcl > $(BACKEND_TESTS)/insertion.log; then \
		cat $(BACKEND_TESTS)/insertion.log; echo "clock_report.tcl passed an insertion limit of 100 ps"; exit 1; \
	fi
	grep -F 'FAIL: insertion delay over the limit at fast' $(BACKEND_TESTS)/insertion.log
	if LIMIT=0.01 DB=$(STAGES)/6_final.odb $(OPENROAD) scripts/hold_share.tcl > $(BACKEND_TESTS)/hold_share.log; then \
		cat $(BACKEND_TESTS)/hold_share.log; echo "hold_share.tcl passed a limit of 0.01 %"; exit 1; \
	fi
	grep -F 'FAIL: hold buffers exceed the limit' $(BACKEND_TESTS)/hold_share.log
	@echo "clock_report.tcl and hold_share.tcl failed on the tightened limits as they should"

# Workload power of the clock tree stage by group, tree level, master and
# clock gate. The activity is that of an earlier sign-off run
# (ACTIVITY=.../activity/activity.tcl), matched by pin name.
.PHONY: cts-power
cts-power: cts
	REPORT=build/backend/4_1_cts_power.rpt $(OPENROAD) scripts/clock_power.tcl
