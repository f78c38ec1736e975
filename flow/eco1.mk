ifndef TOOLS_INCLUDED
include tools/tools.mk
endif

# ECO 1: STATISTICS COUNTERS CLEARED BY A REGISTER WRITE
# The released sources stay as they are. The patches apply to a copy under build/, whose RTL feeds the ECO's bench
# and a resynthesis, and the ECO stage edits the 1.2 layout after its ECO stage.
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tests.patch
ECO1_RELEASED := $(RTL_FILES) $(wildcard tb/*.sv tb/models/* tests/cases/*) design.json
ECO1_SYNTH := $(ECO1)/synth/$(TOP).v
ECO1_LAYOUT := $(ECO1)/layout
ECO1_FINAL := $(ECO1)/final
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))

.PHONY: eco1-source eco1-synth eco1-layout eco1

$(ECO1)/stamps/source: FORCE
	$(call stamp,source,$(ECO1_PATCHES) $(ECO1_RELEASED) flow/eco_design.py)

# The copy's design file names the copy's RTL and bench, and its runs read the copy's cases.
$(ECO1_SOURCE)/design.json: $(ECO1)/stamps/source
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb $(ECO1_SOURCE)/ && cp -r tests/cases $(ECO1_SOURCE)/tests/ && cp design.json $(ECO1_SOURCE)/design.json
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/eco_design.py $(ECO1_SOURCE)/design.json $(ECO1_SOURCE)

eco1-source: $(ECO1_SOURCE)/design.json

# The patched bench on the patched RTL, as CI runs it.
eco1-bench: eco1-source
	taskset -c $(CPUS) signoff run signoff/tenorite_cpf_eco1.toml -j $(THREADS) --only design,bench --out $(SIGNOFF_OUT)/eco1_bench

# RESYNTHESIS OF THE PATCHED RTL
# The netlist is the ECO's reference for the equivalence check and the source of the changed cones.
$(ECO1)/stamps/synth: $(ECO1_SOURCE)/design.json FORCE
	$(call stamp,$(SYNTH_VERSION) $(LANES) $(SYNTH_KEEP_HIERARCHY) $(SYNTH_LIBS),$(ECO1_RTL) $(CONSTRAINTS) tools/synth.tcl)

ifeq ($(FLOW_BUILD),build/flow)
$(ECO1_SYNTH): $(ECO1)/stamps/synth
	@mkdir -p $(ECO1)/synth/stages $(ECO1)/synth/reports $(ECO1)/logs
	RTL_FILES="$(ECO1_RTL)" SYNTH_OUT=$@ SYNTH_STAGES=$(ECO1)/synth/stages SYNTH_REPORTS=$(ECO1)/synth/reports \
	    $(call synth_recipe,$(ECO1)/logs/synth.log)
	@grep -E "FLOW-040" $(ECO1)/logs/synth.log

endif

eco1-synth: $(ECO1_SYNTH)

# The ECO's layout and sign-off rules stand in the top-level make only. Its sub-make, which writes the ECO's views with
# the released recipes on the ECO's folder, takes the ECO's layout as it stands.
ifeq ($(FLOW_BUILD),build/flow)

# CHANGED CONES
# The cones that the patch changes, taken from the resynthesised netlist and joined to the released layout's nets
# wherever they already carry the same function, with the scan enable held low and the test mode free: with the test
# mode held low as well, the core reset synchronizer's output and the reset that the test mode takes from the pin look
# alike, and the patch took the first, which kept the new logic from the tester's reset (run 28). The resynthesised
# netlist has no scan chains, so the scan outputs keep the layout's cones. The change is expected in the register
# block and, through the trailer's event number, in the candidate buffer; other changed inputs are listed apart.
ECO1_FLOW := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_FLOW)/layout
ECO1_LOGS := $(ECO1_FLOW)/logs
ECO1_PATCH := $(ECO1_RESULTS)/patch.tcl
ECO1_START := $(LAYOUT_RESULTS)/eco.odb
ECO1_SCRIPTS := $(LAYOUT_HOOKS) flow/setup.tcl flow/timing.tcl flow/report.tcl flow/eco1.tcl flow/fill.tcl \
    flow/port_slack.tcl flow/port_groups.txt

# The options are part of the stamp, so that a change of them takes the cones again.
ECO1_CONES_OPTIONS := --hold scan_en=0 --keep 'scan_out*' --expect 'u_registers.*' --expect 'u_buffer.*' --prefix eco1_

$(ECO1)/stamps/patch: $(ECO1_SYNTH) $(FINAL)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_LIBS) $(subst ',,$(ECO1_CONES_OPTIONS)),$(ECO1_SYNTH) $(FINAL)/$(TOP).v flow/eco_cones.py)

$(ECO1_PATCH): $(ECO1)/stamps/patch
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	$(PINNED) python3 flow/eco_cones.py --old $(FINAL)/$(TOP).v --new $(ECO1_SYNTH) --liberty $(SYNTH_LIBS) \
	    $(ECO1_CONES_OPTIONS) --tcl $@ --report $(ECO1_RESULTS)/patch.txt \
	    > $(ECO1_LOGS)/patch.log 2>&1 || { tail -20 $(ECO1_LOGS)/patch.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO1_LOGS)/patch.log

# ECO STAGE
# On the released layout after its ECO stage, with the released stage's constraints by mode and corner.
$(ECO1)/stamps/layout: $(ECO1_PATCH) $(LAYOUT_RESULTS)/eco.def $(ECO_SDC) $(LOGS)/cts.log FORCE
	$(call stamp,$(LAYOUT_VERSION),$(ECO1_PATCH) $(LAYOUT_RESULTS)/eco.def $(ECO_SDC) $(LOGS)/cts.log $(CONSTRAINTS) $(ECO1_SCRIPTS))

$(ECO1_RESULTS)/eco.def: $(ECO1)/stamps/layout
	@mkdir -p $(ECO1_LOGS)
	ECO_START=$(ECO1_START) ECO_SDC_DIR=$(LAYOUT_RESULTS) ECO_STITCH_LOG=$(LOGS)/cts.log ECO_PATCH=$(ECO1_PATCH) \
	    FLOW_RESULTS=$(ECO1_RESULTS) \
	    $(call layout_recipe,flow/eco1.tcl,$(ECO1_LOGS)/eco.log)
	@grep -E "^STAGE|^ECO (cells|nets|scan|dead)|^ROUTE|^FILL [0-9]" $(ECO1_LOGS)/eco.log

eco1-layout: $(ECO1_RESULTS)/eco.def

# The start cells that the ECO stage removed as dead, printed as the [frozen] except list of the ECO's configuration.
.PHONY: eco1-removed
eco1-removed: $(ECO1_RESULTS)/eco.def
	@grep '^ECO removed' $(ECO1_LOGS)/eco.log | awk '{ printf "    \"%s\",\n", $$3 }'

# VIEWS OF RELEASE 1.3
# The released recipes, on the ECO's folder; its layout is made above, so make takes it as it stands (LAYOUT_GIVEN).
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) SYNTH_OUT=$(ECO1_SYNTH) CHECKS_DIR=$(ECO1)/checks \
    SIGNOFF_OUT=build/signoff/eco1 SIGNOFF_CONFIG=signoff/tenorite_cpf_eco1.toml LAYOUT_GIVEN=1

eco1: $(ECO1_RESULTS)/eco.def
	$(ECO1_MAKE) handoff

# make handoff writes the views of both releases.
handoff: eco1

# PICTURE OF THE ECO FOR THE RUN RECORD
# The highlight needs the layout viewer's window, which draws off screen here.
.PHONY: eco1-picture
eco1-picture: eco1
	QT_QPA_PLATFORM=offscreen FLOW_FINAL=$(ECO1_FLOW)/final ECO_ADDED=$(ECO1_RESULTS)/eco_added.txt \
	    taskset -c $(CPUS) openroad -gui -exit -no_splash flow/eco_picture.tcl > $(ECO1_LOGS)/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO1_LOGS)/eco_picture.log; exit 1; }
	@grep -E "^PICTURE" $(ECO1_LOGS)/eco_picture.log
	convert $(ECO1_FLOW)/final/$(TOP)_eco_zoom.png -colors 64 runs/eco1_layout.png

# EQUIVALENCE OF ECO 1 BY OUR OWN CHECK
# Sign-off's equivalence check leaves the products of the four tolerance multipliers undecided (signoff/pending),
# since the resynthesis maps them otherwise than the released synthesis whose cells the ECO keeps. Our equivalence
# tool stands in for that item in two steps: the resynthesis against the patched RTL, then the ECO's final netlist
# against the resynthesis, register by register, with the scan enable held low and the scan outputs taken off. The
# test mode stays free, as in make equivalence for the released netlist, where the sign-off holds it low too. The
# stages of both syntheses are its hints, which it checks rather than believes.
# The first step proves the resynthesis equal to the patched RTL, as make equivalence does for the released netlist.
.PHONY: eco1-synth-equivalence
eco1-synth-equivalence: $(ECO1_SYNTH)
	$(call equivalence_recipe,$(realpath build)/eco1/synth_equivalence,$(ECO1_SYNTH),$(ECO1)/synth/stages,scan_en: 0,scan_out,$(ECO1_RTL))

# ECO1_EQUIVALENCE_NETLIST and ECO1_EQUIVALENCE_DIR let a damaged copy of the netlist show that the check fails.
ECO1_EQUIVALENCE_NETLIST ?= $(ECO1_FLOW)/final/$(TOP).v
ECO1_EQUIVALENCE_DIR ?= $(realpath build)/eco1/equivalence
.PHONY: eco1-equivalence
eco1-equivalence: eco1 eco1-synth-equivalence
	$(call netlist_equivalence_recipe,$(ECO1_EQUIVALENCE_DIR),$(ECO1_SYNTH),$(ECO1_EQUIVALENCE_NETLIST),resynthesis:$(ECO1)/synth/stages released:$(SYNTH_STAGES),scan_en: 0,scan_out)

# SIGN-OFF OF ECO 1
# The ECO's configuration and the project's own checks on the ECO's final layout, with the chains as the ECO stage
# printed them. A part that fails is noted in the failures file and the others still run.
ECO1_SIGNOFF_OUT := build/signoff/eco1
ECO1_CHECK_INPUTS := CHECKS_NETLIST=$(ECO1_FLOW)/final/$(TOP).v CHECKS_DEF=$(ECO1_FLOW)/final/$(TOP).def \
    STITCH_LOG=$(ECO1_LOGS)/eco.log RESET_X_RTL="$(ECO1_RTL)"

.PHONY: eco1-signoff
eco1-signoff: eco1 eco1-source
	@mkdir -p $(ECO1_SIGNOFF_OUT) $(SIGNOFF_OUT)
	@$(ECO1_MAKE) -s check-bumps || echo eco1_feed_points >> $(SIGNOFF_FAILURES)
	@taskset -c $(CPUS) signoff run signoff/tenorite_cpf_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF_OUT)/full \
	    > $(ECO1_SIGNOFF_OUT)/full.log 2>&1 || echo eco1_signoff_run >> $(SIGNOFF_FAILURES); \
	    grep -E '^(PASS|FAIL) ' $(ECO1_SIGNOFF_OUT)/full.log; tail -n 1 $(ECO1_SIGNOFF_OUT)/full.log
	@$(ECO1_MAKE) -s own-checks $(ECO1_CHECK_INPUTS) || echo eco1_own_checks >> $(SIGNOFF_FAILURES)
	@$(ECO1_MAKE) -s check-floorplan FLOORPLAN_STAGES=final || echo eco1_floorplan_checks >> $(SIGNOFF_FAILURES)
	@$(ECO1_MAKE) -s tree-checks || echo eco1_tree_checks >> $(SIGNOFF_FAILURES)
	@$(ECO1_MAKE) -s power-table || echo eco1_power_table >> $(SIGNOFF_FAILURES)
	@$(MAKE) --no-print-directory -s eco1-equivalence || echo eco1_equivalence >> $(SIGNOFF_FAILURES)

endif
