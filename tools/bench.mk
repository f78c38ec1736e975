# Testbench runs with Poppy and with Verilator, from the project root.
# The clock-gate cell model under tb/models/ serves these runs only, because sign-off brings the kit's cells.

BENCH_DIR    ?= build/tb
BENCH_PERIOD ?= 1.0
BENCH_TOP    := tenorite_cpf_tb
BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES  := $(BENCH_RTL) sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v tb/models/icg_asap7.sv tb/tenorite_cpf_tb.sv
BENCH_RUNS   := test=basic test=workload test=clustered test=allpass test=allpass_stall,seed=3 test=drops,seed=5 \
                test=cuts test=regs test=core_reset,seed=7 test=cfg_reset,seed=11 test=min_resets,seed=13 \
                test=min_resets,seed=29

# A run passes when its last line, Verilator's closing report aside, is BENCH PASS.
define bench_judge
	@fail=0; for run in $(BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  last=$$(grep -v '^- \|^poppy: \|warning' $$log | tail -n 1); \
	  figure=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
	  printf '%-28s %s %s\n' "$$run" "$$last" "$$figure"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail
endef

.PHONY: bench-poppy bench-verilator

$(BENCH_DIR)/bench.f: design.json $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/poppy
	@for run in $(BENCH_RUNS); do \
	  poppy sim -f $(BENCH_DIR)/bench.f --top $(BENCH_TOP) --threads 2 --cache $(BENCH_DIR)/poppy/cache \
	    $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	done
	$(call bench_judge,$(BENCH_DIR)/poppy)

bench-verilator: $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o tb \
	  -f $(BENCH_DIR)/bench.f > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -n 20 $(BENCH_DIR)/verilator/build.log; exit 1)
	@for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/verilator/tb $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/verilator/$$run.log 2>&1; \
	done
	$(call bench_judge,$(BENCH_DIR)/verilator)
