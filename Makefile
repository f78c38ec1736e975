.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/bench.mk

SIGNOFF_CONFIG := signoff/tenorite_cpf.toml
SIGNOFF_OUT := build/signoff

.PHONY: all test model-test unit-test function early signoff cases layout-picture

all: place check

# TESTS
test: model-test function

model-test:
	python3 model/check_model.py

unit-test:
	sh tests/unit/run_unit.sh

cases:
	python3 model/gen_cases.py

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early: $(LAYOUT_RESULTS)/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(LAYOUT_RESULTS)/place.def --out $(SIGNOFF_OUT)/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/full

# LAYOUT PICTURE FOR THE README
layout-picture: $(LAYOUT_RESULTS)/../final/tenorite_cpf.png
	convert $< -resize 640x -colors 64 runs/layout.png
