# release 1.5's testbench and model against the working tree's, run by run on the same RTL, at
# every define set of a released level. It holds for the bench of release 1.6 and is run at commit
# aa3a98c; the bench of release 1.7 has cases that release 1.5's lacks.
BENCH_COMPARE_DIR ?= build/bench-compare

.PHONY: bench-compare bench-compare-test

bench-compare:
	scripts/bench_compare.sh design.json $(BENCH_COMPARE_DIR)/frozen
	scripts/bench_compare.sh designs/freeport_azr_metal.json $(BENCH_COMPARE_DIR)/clipped
	scripts/bench_compare.sh designs/freeport_azr_wide.json $(BENCH_COMPARE_DIR)/wide

# the comparison must fail on a log with one figure changed
bench-compare-test: bench-compare
	rm -rf $(BENCH_COMPARE_DIR)/bad
	cp -r $(BENCH_COMPARE_DIR)/frozen/new/logs $(BENCH_COMPARE_DIR)/bad
	sed -i -E 's/^FIGURE samples_per_kcycle [0-9]+$$/FIGURE samples_per_kcycle 999/' $(BENCH_COMPARE_DIR)/bad/test=workload.log
	grep -qx 'FIGURE samples_per_kcycle 999' $(BENCH_COMPARE_DIR)/bad/test=workload.log
	if scripts/bench_compare.sh --logs $(BENCH_COMPARE_DIR)/frozen/reference/logs $(BENCH_COMPARE_DIR)/bad \
		> $(BENCH_COMPARE_DIR)/bad.log; then \
		cat $(BENCH_COMPARE_DIR)/bad.log; echo "bench_compare.sh passed a log with one figure changed"; exit 1; \
	fi
	grep -F 'FAIL test=workload: figures samples_per_kcycle 1000 against samples_per_kcycle 999' $(BENCH_COMPARE_DIR)/bad.log
	@echo "bench_compare.sh failed on the changed figure as it should"
