# Base-layer digest: every instance of release 1.7's layout (name, master,
# origin, orientation; fillers, antenna and tie cells and macros included,
# placement status left out) at the levels that a metal-only fix starts
# from. The fix may change Metal1 to Metal5 wiring and vias alone, so its
# start must equal the committed digest, and base-digest-check stops on any
# difference. DIGEST_DB picks the layout, DIGEST_FILE the digest, by default
# the one named after the layout's folder:
#   make base-digest-check
#   make base-digest-check DIGEST_DB=build/freeport_azr_fast/6_final.odb
DIGEST_DB ?= $(ECO_FINAL)
DIGEST_FILE ?= eco/clip/base_$(notdir $(patsubst %/,%,$(dir $(DIGEST_DB)))).digest
DIGEST_WORK := build/digest-work
DIGEST_MOVED = $(DIGEST_WORK)/$(basename $(notdir $(DIGEST_FILE)))_moved

.PHONY: base-digest-check base-digest-test base-digest-write

base-digest-check:
	DB=$(DIGEST_DB) DIGEST=$(DIGEST_FILE) MODE=check $(OPENROAD) scripts/base_digest.tcl

# the check must fail on a copy with one standard cell moved by one site,
# and name that cell
base-digest-test: base-digest-check
	mkdir -p $(DIGEST_WORK)
	DB=$(DIGEST_DB) OUT=$(DIGEST_MOVED).odb $(OPENROAD) scripts/make_moved_cell.tcl | tee $(DIGEST_MOVED)_make.log
	if DB=$(DIGEST_MOVED).odb DIGEST=$(DIGEST_FILE) MODE=check $(OPENROAD) scripts/base_digest.tcl > $(DIGEST_MOVED).log; then \
		cat $(DIGEST_MOVED).log; echo "base_digest.tcl passed a cell moved by one site"; exit 1; \
	fi
	grep -E '^FAIL row y [0-9.]+ um: [0-9]+ instances in both, records differ$$' $(DIGEST_MOVED).log
	cell=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(DIGEST_MOVED)_make.log) && test -n "$$cell" && \
		grep -F "FAIL moved $$cell (" $(DIGEST_MOVED).log
	@echo "base_digest.tcl failed on the moved cell as it should"

# Writes DIGEST_FILE from DIGEST_DB, by hand only. It was run on release
# 1.7's layouts, build/freeport_azr_eco/6_final.odb and
# build/freeport_azr_fast/6_final.odb of a build of commit b713e97, to
# write the committed eco/clip/base_freeport_azr_eco.digest and
# base_freeport_azr_fast.digest; a digest written from any other layout is
# no longer release 1.7's.
base-digest-write:
	DB=$(DIGEST_DB) DIGEST=$(DIGEST_FILE) MODE=write $(OPENROAD) scripts/base_digest.tcl
