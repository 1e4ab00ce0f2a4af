# Synthesized netlists of every level against release 1.7's. Each of them
# must equal that release's netlist in every line but Yosys's src
# attributes, which carry the checkout's path and source positions, and make
# signoff stops on a difference. clip is the synthesis of the RTL with
# FREEPORT_AZR_CLIPPED alone.
NETLIST_DIGEST := flow/release_1_7.netlists
NETLIST_WORK := build/netlist-digest
FAST_NETLIST := build/flow_fast/results/ihp-sg13g2/freeport_azr/base/1_synth.v
WIDE_NETLIST := build/flow_wide/results/ihp-sg13g2/freeport_azr/base/1_synth.v
released_netlists = freeport_azr=$(1)/flow/results/ihp-sg13g2/freeport_azr/base/1_synth.v \
	freeport_azr_eco=$(1)/eco-netlist/1_synth.v \
	freeport_azr_fast=$(1)/flow_fast/results/ihp-sg13g2/freeport_azr/base/1_synth.v \
	clip=$(1)/flow_clip/results/ihp-sg13g2/freeport_azr/base/1_synth.v \
	freeport_azr_wide=$(1)/flow_wide/results/ihp-sg13g2/freeport_azr/base/1_synth.v

.PHONY: netlist-digest-check netlist-digest-test netlist-digest-write

# the ECO level's netlist is the frozen synthesis with the kit ECO's swaps,
# made here as for its early run
netlist-digest-check: synth eco-netlist clip-synth
	$(FAST) synth
	$(WIDE) synth
	python3 scripts/netlist_digest.py check $(NETLIST_DIGEST) \
		freeport_azr=$(SYNTH_RESULTS)/1_synth.v freeport_azr_eco=$(ECO_NETLIST) freeport_azr_fast=$(FAST_NETLIST) \
		clip=$(CLIP_SYNTH)/1_synth.v freeport_azr_wide=$(WIDE_NETLIST)

# The check synthesizes the derivative, so its layout waits for the check,
# as the speed grade's does, to keep two makes from building it at once.
wide-gds: netlist-digest-check

# the check must fail on a copy of the frozen, the clipped and the wide
# netlist with one cell's master changed
netlist-digest-test: netlist-digest-check
	mkdir -p $(NETLIST_WORK)
	sed -E '0,/^(\s*)sg13g2_nand2_1 /s//\1sg13g2_nand2_2 /' $(SYNTH_RESULTS)/1_synth.v > $(NETLIST_WORK)/one_line.v
	test $$(diff $(SYNTH_RESULTS)/1_synth.v $(NETLIST_WORK)/one_line.v | grep -c '^>') -eq 1
	if python3 scripts/netlist_digest.py check $(NETLIST_DIGEST) freeport_azr=$(NETLIST_WORK)/one_line.v \
		> $(NETLIST_WORK)/one_line.log; then \
		cat $(NETLIST_WORK)/one_line.log; echo "netlist_digest.py passed a netlist with one line changed"; exit 1; \
	fi
	grep -E '^FAIL freeport_azr: .* differs' $(NETLIST_WORK)/one_line.log
	for netlist in clip=$(CLIP_SYNTH)/1_synth.v freeport_azr_wide=$(WIDE_NETLIST); do \
		name=$${netlist%%=*}; \
		sed -E '0,/^(\s*)sg13g2_nand2_1 /s//\1sg13g2_nand2_2 /' $${netlist#*=} > $(NETLIST_WORK)/one_line_$$name.v; \
		test $$(diff $${netlist#*=} $(NETLIST_WORK)/one_line_$$name.v | grep -c '^>') -eq 1; \
		if python3 scripts/netlist_digest.py check $(NETLIST_DIGEST) $$name=$(NETLIST_WORK)/one_line_$$name.v \
			> $(NETLIST_WORK)/one_line_$$name.log; then \
			cat $(NETLIST_WORK)/one_line_$$name.log; echo "netlist_digest.py passed the $$name netlist with one line changed"; exit 1; \
		fi; \
		grep -E "^FAIL $$name: .* differs" $(NETLIST_WORK)/one_line_$$name.log; \
	done
	@echo "netlist_digest.py failed on the changed netlists as it should"

# Writes the digest from the build folder RELEASE_BUILD, by hand only. It
# was run on a build of the RTL of release 1.7 to write the committed
# flow/release_1_7.netlists; a digest written from any other build is no
# longer release 1.7's.
netlist-digest-write:
	test -n "$(RELEASE_BUILD)"
	python3 scripts/netlist_digest.py write $(NETLIST_DIGEST) $(call released_netlists,$(RELEASE_BUILD))
