VIEWS := build/views
VIEWS_BAD := build/views-bad
VIEWS_FROM ?= $(STAGES)
# The final stage is built only when the views come from the flow's own
# folder. A copy elsewhere (VIEWS_FROM=...) is taken as it is.
VIEWS_FINAL := $(if $(filter $(STAGES),$(VIEWS_FROM)),gds)
VIEWS_TCL := env DB=$(VIEWS_FROM)/6_final.odb VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl
VIEWS_LIBS := freeport_azr_slow_1p08V_125C.lib freeport_azr_typ_1p20V_25C.lib freeport_azr_fast_1p32V_m40C.lib

.PHONY: views views-check views-check-test

# hand-off views of the final layout
# The whole set is written again from one database each time, in about four
# minutes, so that it never mixes views of two layouts.
views: $(VIEWS_FINAL)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(VIEWS_FROM)/6_final.v $(VIEWS)/freeport_azr.v
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS)/freeport_azr.gds
	VIEW=lef $(VIEWS_TCL) | tee $(VIEWS)/logs/lef.log
	VIEW=pins $(VIEWS_TCL) | tee $(VIEWS)/logs/pins.log
	for corner in slow typical fast; do \
		VIEW=timing CORNER=$$corner $(VIEWS_TCL) | tee $(VIEWS)/logs/timing_$$corner.log || exit 1; \
	done
	for mode in func shift; do \
		VIEW=sdc MODE=$$mode $(VIEWS_TCL) | tee $(VIEWS)/logs/sdc_$$mode.log || exit 1; \
	done

# LEF and Liberty read back against the netlist, and each SDC read alone
views-check: views
	VIEW=check VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl
	for mode in func shift; do \
		VIEW=check_sdc MODE=$$mode VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl || exit 1; \
	done

# The check must fail on a set whose fast Liberty holds the slow one's arcs,
# and on a LEF without az_valid, each for that reason.
views-check-test: views
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/clock $(VIEWS_BAD)/pin
	cp $(VIEWS)/freeport_azr.v $(VIEWS)/freeport_azr.lef $(addprefix $(VIEWS)/,$(VIEWS_LIBS)) $(VIEWS_BAD)/pin
	cp $(VIEWS)/freeport_azr.v $(VIEWS)/freeport_azr.lef $(VIEWS)/freeport_azr_typ_1p20V_25C.lib $(VIEWS_BAD)/clock
	sed 's/^library (freeport_azr_slow_1p08V_125C)/library (freeport_azr_fast_1p32V_m40C)/' \
		$(VIEWS)/freeport_azr_slow_1p08V_125C.lib > $(VIEWS_BAD)/clock/freeport_azr_fast_1p32V_m40C.lib
	cp $(VIEWS)/freeport_azr_slow_1p08V_125C.lib $(VIEWS_BAD)/clock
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
	@echo "views.tcl failed on the slow arcs in the fast Liberty and on the missing pin as it should"
