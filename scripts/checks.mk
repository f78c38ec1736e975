ifndef TOOLS_INCLUDED
include tools/tools.mk
endif
include tools/checks.mk

CHECKS_DIR := build/checks
CHECKS_NETLIST ?= $(LAYOUT_RESULTS)/place.v
CHECKS_DEF ?= $(LAYOUT_RESULTS)/place.def
# The chains are stitched again by clock leaf at the clock tree, so only the placed netlist keeps the order of place.log.
STITCH_LOG ?= $(if $(filter %/place.v,$(CHECKS_NETLIST)),$(LOGS)/place.log,$(LOGS)/cts.log)
RESET_X_RTL ?= $(RTL_FILES)
SLVT_CAP_PCT := 32
CHECK_TIMEOUT := 600

# CELL MODELS
# Functional models from the SS Liberty of both Vts. Clock gates have no function there and take the bench's model.
MODEL_LIBS := $(LVT_LIBS) $(SLVT_LIBS) $(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
CELL_MODELS := $(CHECKS_DIR)/cells.v tb/models/icg_asap7.sv tests/cells/clock_gates.v tests/cells/physical_cells.v \
    sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v

$(CHECKS_DIR)/cells.v: $(MODEL_LIBS)
	@mkdir -p $(@D)
	$(PINNED) yosys -q -l $(CHECKS_DIR)/cells.log -p "read_liberty -ignore_miss_func $(MODEL_LIBS); write_verilog -noattr $@"

# VERDICT
# A check passes only on a zero exit with its PASS line. A crash, a time-out or a missing line is a FAIL.
define verdict
	status=$$?; line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; then echo "$$line"; \
	elif [ "$${line%% *}" = FAIL ]; then echo "$$line"; exit 1; \
	elif [ $$status -eq 124 ]; then echo "FAIL $(1): timed out after $(CHECK_TIMEOUT) s (see $(2))"; exit 1; \
	else echo "FAIL $(1): exit $$status without a verdict (see $(2))"; exit 1; fi
endef

.PHONY: own-checks check-scan-chains check-scan-shift check-reset-x check-reset-x-netlist check-powerup-request check-slvt

own-checks:
	@status=0; \
	for check in scan-chains scan-shift reset-x reset-x-netlist powerup-request slvt; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s check-$$check || status=1; \
	done; \
	exit $$status

# SCAN
SCAN_DIR := $(CHECKS_DIR)/scan

check-scan-chains:
	@mkdir -p $(SCAN_DIR)
	@$(PINNED) python3 scripts/scan_chains.py $(CHECKS_NETLIST) --stitch-log $(STITCH_LOG) --list $(SCAN_DIR)/chains.txt \
	    --header $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.log 2>&1; $(call verdict,scan_chains,$(SCAN_DIR)/chains.log)

# The lengths that the testbench expects are the stitched ones, which the tracer writes before it reads the netlist.
check-scan-shift: $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.svh
	@$(PINNED) python3 scripts/scan_chains.py $(CHECKS_NETLIST) --stitch-log $(STITCH_LOG) \
	    --header $(SCAN_DIR)/chains.svh > /dev/null 2>&1 || true
	@printf '%s\n' $(CELL_MODELS) $(CHECKS_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulation,scan_shift_tb,$(SCAN_DIR),-I$(SCAN_DIR)); \
	    $(call verdict,scan_shift,$(SCAN_DIR)/run.log)

# RESET
RESET_X_DIR := $(CHECKS_DIR)/reset_x

check-reset-x:
	@mkdir -p $(RESET_X_DIR)/rtl
	@printf '%s\n' $(RESET_X_RTL) sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v tb/models/icg_asap7.sv \
	    tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/rtl/files.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulation,reset_x_tb,$(RESET_X_DIR)/rtl,+name=reset_x_rtl); \
	    $(call verdict,reset_x_rtl,$(RESET_X_DIR)/rtl/run.log)

check-reset-x-netlist: $(CHECKS_DIR)/cells.v
	@mkdir -p $(RESET_X_DIR)/netlist
	@printf '%s\n' $(CELL_MODELS) $(CHECKS_NETLIST) tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/netlist/files.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulation,reset_x_tb,$(RESET_X_DIR)/netlist,+name=reset_x_netlist); \
	    $(call verdict,reset_x_netlist,$(RESET_X_DIR)/netlist/run.log)

# The power-up state is put into the port's flops by name, so this one runs on the RTL only.
POWERUP_SEED ?= 1

check-powerup-request:
	@mkdir -p $(RESET_X_DIR)/powerup
	@printf '%s\n' $(RESET_X_RTL) sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v tb/models/icg_asap7.sv \
	    tests/reset_x/powerup_request_tb.sv > $(RESET_X_DIR)/powerup/files.f
	@timeout $(CHECK_TIMEOUT) $(call check_simulation,powerup_request_tb,$(RESET_X_DIR)/powerup,+seed=$(POWERUP_SEED)); \
	    $(call verdict,powerup_request,$(RESET_X_DIR)/powerup/run.log)

# VT MIX
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/check_vt_mix.tcl $(CHECKS_DEF) $(SLVT_CAP_PCT) > $(CHECKS_DIR)/slvt.log 2>&1; \
	    $(call verdict,slvt_share,$(CHECKS_DIR)/slvt.log)

# CLOCK TREE AND HOLD CELLS
# Measured on the final layout with its extracted parasitics, one corner a session.
TREE_DIR := $(CHECKS_DIR)/tree
CLOCK_SKEW_BOUND_PS ?= 35
TREE_CORNERS := ss ff

.PHONY: tree-checks check-clock-tree check-hold-cells

tree-checks:
	@status=0; \
	for check in clock-tree hold-cells; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s check-$$check || status=1; \
	done; \
	exit $$status

# The skew bound applies at SS; FF is reported.
check-clock-tree: $(foreach corner,$(TREE_CORNERS),check-clock-tree-$(corner))

check-clock-tree-%: $(FINAL)/$(TOP)_%.spef
	@mkdir -p $(TREE_DIR)
	@CLOCK_CORNER=$* CLOCK_LIBS="$(call corner_libs,$*)" CLOCK_SKEW_BOUND_PS=$(if $(filter ss,$*),$(CLOCK_SKEW_BOUND_PS)) \
	    CLOCK_DEF=$(FINAL)/$(TOP).def CLOCK_SPEF=$< CLOCK_SDC=constraints/func.sdc CLOCK_REPORT=$(TREE_DIR)/clock_$*.rpt \
	    timeout $(CHECK_TIMEOUT) $(OPEN_LAYOUT_TOOL) -no_splash scripts/clock_tree_report.tcl > $(TREE_DIR)/clock_$*.log 2>&1; \
	    code=$$?; grep -E '^CLOCK' $(TREE_DIR)/clock_$*.log; \
	    (exit $$code); $(call verdict,clock_tree_$*,$(TREE_DIR)/clock_$*.log)

# Hold cells by the pin that their chain ends on, with the clock skew that each class makes up for, at FF in the
# functional mode. In shift mode the timer passes no rising edge through a clock gate whose test enable is held, so
# most registers have no hold check there and the classes would carry no timing.
HOLD_CELL_BOUND ?=

check-hold-cells: $(FINAL)/$(TOP)_ff.spef
	@mkdir -p $(TREE_DIR)
	@HOLD_DEF=$(FINAL)/$(TOP).def HOLD_LIBS="$(FAST_LIBS)" HOLD_SPEF=$(FINAL)/$(TOP)_ff.spef HOLD_SDC=constraints/func.sdc \
	    HOLD_REPORT=$(TREE_DIR)/hold_cells.rpt HOLD_CELL_BOUND=$(HOLD_CELL_BOUND) \
	    timeout $(CHECK_TIMEOUT) $(OPEN_LAYOUT_TOOL) -no_splash scripts/hold_cells.tcl > $(TREE_DIR)/hold_cells.log 2>&1; \
	    code=$$?; grep -E '^HOLD' $(TREE_DIR)/hold_cells.log; \
	    (exit $$code); $(call verdict,hold_cells,$(TREE_DIR)/hold_cells.log)

# POWER TABLE
# Workload power at TT by unit and by cell class, from the sign-off's instance table on the final netlist. A trial
# is compared against another run with POWER_TABLE_BEFORE="TABLE NETLIST".
POWER_DIR := $(CHECKS_DIR)/power
POWER_TABLE_TSV ?= $(SIGNOFF_OUT)/full/power/instances.tsv
POWER_TABLE_NETLIST ?= $(FINAL)/$(TOP).v
POWER_TABLE_BEFORE ?=

.PHONY: power-table

power-table:
	@mkdir -p $(POWER_DIR)
	@timeout $(CHECK_TIMEOUT) $(PINNED) python3 scripts/power_table.py $(POWER_TABLE_TSV) $(POWER_TABLE_NETLIST) \
	    $(if $(POWER_TABLE_BEFORE),--before $(POWER_TABLE_BEFORE)) > $(POWER_DIR)/power_table.log 2>&1; \
	    code=$$?; grep -vE '^(PASS|FAIL) power table:' $(POWER_DIR)/power_table.log; \
	    (exit $$code); $(call verdict,power table,$(POWER_DIR)/power_table.log)

# PORT TIMING
# Worst slack by port group, mode and corner in the flow's last stage, the timing models, the hand-off constraints
# and a sign-off run, in one table. PORT_TOLERANCE is the largest spread in ps that passes.
PORT_SIGNOFF ?= $(SIGNOFF_OUT)/full
PORT_TOLERANCE ?= 1

.PHONY: port-timing

port-timing: $(HANDOFF_LIB)
	@python3 scripts/port_timing.py --logs $(LOGS) --signoff $(PORT_SIGNOFF) --tolerance $(PORT_TOLERANCE)
