KIT := build/kit
KIT_BAD := build/kit-bad
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: kit kit-check kit-check-test

# restricted kit of the kit-update ECO
# derived afresh each time, since it takes under a second and then never
# rests on file dates
kit:
	tclsh eco/derive_kit.tcl $(KIT)

kit-check: kit
	tclsh eco/check_kit.tcl $(KIT)

# The check must fail on copies of the kit with sg13g2_buf_1 put back into
# the slow Liberty, with the TopMetal2 edge capacitance of the technology LEF
# left unscaled and with the Metal3 layer RC left unscaled. Each copy must
# also fail for that reason, not for some other fault.
kit-check-test: kit kit-check
	rm -rf $(KIT_BAD)
	mkdir -p $(KIT_BAD)
	cp -r $(KIT) $(KIT_BAD)/liberty
	awk '/^  cell \(sg13g2_buf_1\)/,/^  }$$/' $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(KIT_BAD)/buf_1.lib
	test -s $(KIT_BAD)/buf_1.lib
	sed -i '/^library (/r $(KIT_BAD)/buf_1.lib' $(KIT_BAD)/liberty/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	if tclsh eco/check_kit.tcl $(KIT_BAD)/liberty > $(KIT_BAD)/liberty.log; then \
		cat $(KIT_BAD)/liberty.log; echo "check_kit.tcl passed a Liberty with sg13g2_buf_1 put back"; exit 1; \
	fi
	grep -F 'FAIL lib/sg13g2_stdcell_slow_1p08V_125C.lib: banned cell sg13g2_buf_1 is still named' $(KIT_BAD)/liberty.log
	echo "check_kit.tcl failed on the Liberty with sg13g2_buf_1 as it should"
	cp -r $(KIT) $(KIT_BAD)/tech
	awk 'NR == FNR { if (/^LAYER TopMetal2/) found = 1; if (found && !row && /EDGECAPACITANCE/) { row = FNR; text = $$0 }; next } \
		FNR == row { $$0 = text } { print }' $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_tech.lef > $(KIT_BAD)/tech/lef/sg13g2_tech.lef
	if tclsh eco/check_kit.tcl $(KIT_BAD)/tech > $(KIT_BAD)/tech.log; then \
		cat $(KIT_BAD)/tech.log; echo "check_kit.tcl passed an unscaled TopMetal2 edge capacitance"; exit 1; \
	fi
	grep -F 'FAIL lef/sg13g2_tech.lef: TopMetal2 EDGECAPACITANCE' $(KIT_BAD)/tech.log
	echo "check_kit.tcl failed on the unscaled TopMetal2 edge capacitance as it should"
	cp -r $(KIT) $(KIT_BAD)/rc
	awk 'NR == FNR { if (/^set_layer_rc -layer Metal3 /) text = $$0; next } \
		/^set_layer_rc -layer Metal3 / { $$0 = text } { print }' $(KIT_PLATFORM)/setRC.tcl $(KIT)/setRC.tcl > $(KIT_BAD)/rc/setRC.tcl
	if tclsh eco/check_kit.tcl $(KIT_BAD)/rc > $(KIT_BAD)/rc.log; then \
		cat $(KIT_BAD)/rc.log; echo "check_kit.tcl passed an unscaled Metal3 layer RC"; exit 1; \
	fi
	grep -F "FAIL setRC.tcl: 'set_layer_rc -layer Metal3' capacitance" $(KIT_BAD)/rc.log
	echo "check_kit.tcl failed on the unscaled Metal3 layer RC as it should"
