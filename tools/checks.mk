# SIMULATION FOR THE OWN CHECKS
# Four-state runs, so a netlist starts from X as the RTL does. The cell models have no time unit and get the testbenches' one.
CHECK_SIMULATOR = $(PINNED) poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps

# $(1) top, $(2) run folder holding files.f, $(3) further options and plusargs
check_simulation = $(CHECK_SIMULATOR) --top $(1) --cache $(2)/cache -f $(2)/files.f $(3) > $(2)/run.log 2>&1
