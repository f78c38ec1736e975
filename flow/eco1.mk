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

.PHONY: eco1-source eco1-synth eco1-bench eco1

$(ECO1)/stamps/source: FORCE
	$(call stamp,source,$(ECO1_PATCHES) $(ECO1_RELEASED) flow/eco_design.py)

# The copy's design file names the copy's RTL and bench, and its runs read the copy's cases.
$(ECO1_SOURCE)/design.json: $(ECO1)/stamps/source
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb $(ECO1_SOURCE)/ && cp -r tests/cases $(ECO1_SOURCE)/tests/ && cp design.json $(ECO1_SOURCE)/design.json
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/eco_design.py $(ECO1_SOURCE)/design.json $(ECO1_SOURCE)

eco1-source: $(ECO1_SOURCE)/design.json

# RESYNTHESIS OF THE PATCHED RTL
# The netlist is the ECO's reference for the equivalence check and the source of the changed cones.
$(ECO1)/stamps/synth: $(ECO1_SOURCE)/design.json FORCE
	$(call stamp,$(SYNTH_VERSION) $(LANES) $(SYNTH_KEEP_HIERARCHY) $(SYNTH_LIBS),$(ECO1_RTL) $(CONSTRAINTS) tools/synth.tcl)

$(ECO1_SYNTH): $(ECO1)/stamps/synth
	@mkdir -p $(ECO1)/synth/stages $(ECO1)/synth/reports $(ECO1)/logs
	RTL_FILES="$(ECO1_RTL)" SYNTH_OUT=$@ SYNTH_STAGES=$(ECO1)/synth/stages SYNTH_REPORTS=$(ECO1)/synth/reports \
	    $(call synth_recipe,$(ECO1)/logs/synth.log)
	@grep -E "FLOW-040" $(ECO1)/logs/synth.log

eco1-synth: $(ECO1_SYNTH)
