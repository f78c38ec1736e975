.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/eco1.mk
include tools/bench.mk

SIGNOFF_CONFIG := signoff/tenorite_cpf.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test model-test unit-test function early signoff cases layout-picture

all: place check

# TESTS
test: model-test function eco1-bench

model-test:
	python3 model/check_model.py

unit-test:
	sh tests/unit/run_unit.sh

cases:
	python3 model/gen_cases.py

function:
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(LAYOUT_RESULTS)/place.def
	taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(LAYOUT_RESULTS)/place.def --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# The stages that the sign-off reads, each rerun where its content stamp changed.
SIGNOFF_LAYOUT := synth floorplan place cts global_route route eco handoff
SIGNOFF_ARGS ?=
SIGNOFF_FAILURES := $(SIGNOFF_OUT)/failures
FINAL_CHECK_INPUTS := CHECKS_NETLIST=$(FINAL)/$(TOP).v CHECKS_DEF=$(FINAL)/$(TOP).def STITCH_LOG=$(LOGS)/cts.log

# Each part is a recipe line of its own, so that make -n prints the sign-off command without running it. A part
# that fails is noted in the failures file and the others still run.
signoff: $(SIGNOFF_LAYOUT)
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s check-bumps || echo feed_points >> $(SIGNOFF_FAILURES)
	@taskset -c $(CPUS) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 \
	    || echo signoff_run >> $(SIGNOFF_FAILURES); grep -E '^(PASS|FAIL) ' $(SIGNOFF_OUT)/full.log; tail -n 1 $(SIGNOFF_OUT)/full.log
	@$(MAKE) --no-print-directory -s own-checks $(FINAL_CHECK_INPUTS) || echo own_checks >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s check-floorplan FLOORPLAN_STAGES='floorplan place final' || echo floorplan_checks >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s tree-checks || echo tree_checks >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s power-table || echo power_table >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s eco1-signoff
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "FAIL sign-off: $$(paste -s -d ' ' $(SIGNOFF_FAILURES))"; exit 1; fi

# LAYOUT PICTURE FOR THE README
layout-picture: $(FINAL)/$(TOP).png
	convert $< -resize 640x -colors 64 runs/layout.png
