# Final-layout digest of both metal levels, the starts of the revision B
# levels: every instance by placement row, fillers included, and the regular
# and special wiring of every net by group (scripts/final_digest.tcl). An
# ECO of revision B may start only from a layout that equals release 1.7's,
# and revb-start-check stops on any difference.
# START_LAYOUT picks the layout and START_DIGEST the digest, by default the
# one named after the layout's folder:
#   make revb-start-check START_LAYOUT=build/freeport_azr_metal_fast/6_final.odb
# final-digest-check and final-digest-test take both levels from the build
# folder FINAL_BUILD.
START_LAYOUT ?= $(METAL_ECO_DIR)/6_final.odb
START_DIGEST ?= eco/revb/final_$(notdir $(patsubst %/,%,$(dir $(START_LAYOUT)))).digest
FINAL_DIGEST_LEVELS ?= freeport_azr_metal_eco freeport_azr_metal_fast
FINAL_BUILD ?= build
FINAL_DIGEST_WORK ?= build/final-digest
START_MOVED = $(FINAL_DIGEST_WORK)/$(basename $(notdir $(START_DIGEST)))_moved
FINAL_DIGEST := env QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit scripts/final_digest.tcl

.PHONY: revb-start-check revb-start-test final-digest-check final-digest-test final-digest-write final-digest-placed-test

revb-start-check:
	DB=$(START_LAYOUT) DIGEST=$(START_DIGEST) MODE=check $(FINAL_DIGEST)

# the check must fail on a copy with one standard cell moved by one site,
# name that cell and find no net's wiring changed
revb-start-test: revb-start-check
	mkdir -p $(FINAL_DIGEST_WORK)
	DB=$(START_LAYOUT) OUT=$(START_MOVED).odb $(OPENROAD) scripts/make_moved_cell.tcl | tee $(START_MOVED)_make.log
	if DB=$(START_MOVED).odb DIGEST=$(START_DIGEST) MODE=check $(FINAL_DIGEST) > $(START_MOVED).log; then \
		cat $(START_MOVED).log; echo "final_digest.tcl passed a cell moved by one site"; exit 1; \
	fi
	grep -E '^FAIL row y [0-9.]+ um: [0-9]+ instances in both, records differ$$' $(START_MOVED).log
	cell=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(START_MOVED)_make.log) && test -n "$$cell" && \
		grep -F "FAIL moved $$cell (" $(START_MOVED).log
	grep -E '^FAIL: .* 0 of 256 net groups, cells 1 moved, nets none ' $(START_MOVED).log
	rm -f $(START_MOVED).odb
	@echo "final_digest.tcl failed on the moved cell as it should"

# every level is judged, also after one has failed
final-digest-check:
	status=0; \
	for level in $(FINAL_DIGEST_LEVELS); do \
		$(MAKE) --no-print-directory revb-start-check START_LAYOUT=$(FINAL_BUILD)/$$level/6_final.odb || status=1; \
	done; \
	exit $$status

final-digest-test:
	for level in $(FINAL_DIGEST_LEVELS); do \
		$(MAKE) --no-print-directory revb-start-test START_LAYOUT=$(FINAL_BUILD)/$$level/6_final.odb || exit 1; \
	done

# The same failure test on the placed layout that CI builds, for want of a
# routed layout there, against a digest of that layout written into the
# work folder, which the layout must first equal.
PLACED_DIGEST := $(FINAL_DIGEST_WORK)/placed_$(LEVEL).digest
final-digest-placed-test: dplace
	mkdir -p $(FINAL_DIGEST_WORK)
	DB=$(PLACED) DIGEST=$(PLACED_DIGEST) MODE=write $(FINAL_DIGEST)
	$(MAKE) --no-print-directory revb-start-test START_LAYOUT=$(PLACED) START_DIGEST=$(PLACED_DIGEST)

# Writes the committed digests from the final layouts of both metal levels
# in RELEASE_BUILD, by hand only. It was run on a build of commit b713e97,
# whose RTL and layout scripts are release 1.7's; a digest written from any
# other build is no longer release 1.7's.
final-digest-write:
	test -n "$(RELEASE_BUILD)"
	mkdir -p eco/revb
	for level in $(FINAL_DIGEST_LEVELS); do \
		DB=$(RELEASE_BUILD)/$$level/6_final.odb DIGEST=eco/revb/final_$$level.digest MODE=write $(FINAL_DIGEST) || exit 1; \
	done
