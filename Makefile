.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/bench.mk

SIGNOFF_CONFIG := signoff/tenorite_cpf.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test model-test unit-test function early signoff cases layout-picture bench-source

all: place check

# BENCH
# The released testbench and cases stay as they are. The bench that the sign-off runs is a copy under build/, with
# the test patches applied in order: the statistics counters' clears of release 1.3, the writer's slot release under
# a stall, and the register port reset in test mode. A bench may have twelve runs at most, so the second extends the
# allpass_stall run and the third the cfg_reset run. The second's cases are written into the copy by their generator
# from the model.
BENCH_COPY := build/bench
BENCH_PATCHES := eco/eco1/tests.patch tests/bench/slot_release.patch tests/bench/test_mode_access.patch
BENCH_RELEASED := $(RTL_FILES) $(wildcard tb/*.sv tb/models/* tests/cases/*) design.json
BENCH_CASES := tests/bench/gen_slot_case.py model/cpf_model.py model/gen_cases.py

$(BENCH_COPY)/stamp: FORCE
	$(call stamp,bench,$(BENCH_PATCHES) $(BENCH_RELEASED) $(BENCH_CASES) flow/eco_design.py)

# The copy's design file names the copy's RTL, bench and cases; with the generated cases its runs read the copy's.
$(BENCH_COPY)/source/design.json: $(BENCH_COPY)/stamp
	rm -rf $(BENCH_COPY)/source && mkdir -p $(BENCH_COPY)/source/tests
	cp -r rtl tb $(BENCH_COPY)/source/ && cp -r tests/cases $(BENCH_COPY)/source/tests/ && cp design.json $(BENCH_COPY)/source/
	for patch in $(BENCH_PATCHES); do patch -d $(BENCH_COPY)/source -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 tests/bench/gen_slot_case.py $(BENCH_COPY)/source/tests/cases
	python3 flow/eco_design.py $(BENCH_COPY)/source/design.json $(BENCH_COPY)/source

bench-source: $(BENCH_COPY)/source/design.json

# TESTS
test: model-test function

model-test:
	python3 model/check_model.py

unit-test:
	sh tests/unit/run_unit.sh

cases:
	python3 model/gen_cases.py

function: bench-source
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(LAYOUT_RESULTS)/place.def bench-source
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(LAYOUT_RESULTS)/place.def --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# The stages that the sign-off reads, each rerun where its content stamp changed.
SIGNOFF_LAYOUT := synth floorplan place cts global_route route eco handoff
SIGNOFF_ARGS ?=
SIGNOFF_FAILURES := $(SIGNOFF_OUT)/failures
FINAL_CHECK_INPUTS := CHECKS_NETLIST=$(FINAL)/$(TOP).v CHECKS_DEF=$(FINAL)/$(TOP).def STITCH_LOG=$(LOGS)/cts.log

# Each part is a recipe line of its own, so that make -n prints the sign-off command without running it. A part
# that fails is noted in the failures file and the others still run.
signoff: $(SIGNOFF_LAYOUT) bench-source
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s check-bumps || echo feed_points >> $(SIGNOFF_FAILURES)
	@taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 \
	    || echo signoff_run >> $(SIGNOFF_FAILURES); grep -E '^(PASS|FAIL) ' $(SIGNOFF_OUT)/full.log; tail -n 1 $(SIGNOFF_OUT)/full.log
	@$(MAKE) --no-print-directory -s own-checks $(FINAL_CHECK_INPUTS) || echo own_checks >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s check-floorplan FLOORPLAN_STAGES='floorplan place final' || echo floorplan_checks >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s tree-checks || echo tree_checks >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s power-table || echo power_table >> $(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "FAIL sign-off: $$(paste -s -d ' ' $(SIGNOFF_FAILURES))"; exit 1; fi

# LAYOUT PICTURE FOR THE README
layout-picture: $(FINAL)/$(TOP).png
	convert $< -resize 640x -colors 64 runs/layout.png
