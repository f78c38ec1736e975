TOOLS_INCLUDED := 1

# CORES
CPUS ?= 0-3
THREADS ?= 4
PINNED = taskset -c $(CPUS)

# SYNTHESIS
SYNTH_TOOL = $(PINNED) gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
define synth_recipe
	$(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# LAYOUT
LAYOUT_TOOL = $(PINNED) laypnr
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | tail -1)
export LAYOUT_HOOKS := tools/layout_hooks.tcl
define layout_recipe
	$(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs one level below.
EQUIVALENCE_TOOL = $(PINNED) eqcheck
# $(1) run folder, $(2) netlist, $(3) synthesis stages, $(4) held inputs, $(5) outputs taken off both designs,
# $(6) the RTL files if not the design's
define equivalence_recipe
	rm -rf $(1) && mkdir -p $(1)/in
	sed $(call drop_ports,$(5)) $(2) > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(or $(6),$(RTL_FILES)) > $(1)/ref.log 2>&1
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SYNTH_LIBS))|' \
	    -e 's|@CONSTANTS@|$(4)|' tools/eqcheck_job.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1 || { tail -20 check.log; exit 1; }
	@tail -1 $(1)/check.log
endef
# $(1) run folder, $(2) golden netlist, $(3) candidate netlist, $(4) hint folders as NAME:FOLDER, $(5) held inputs,
# $(6) outputs taken off both netlists. Registers pair by name and are compared one by one (mode strict).
define netlist_equivalence_recipe
	rm -rf $(1) && mkdir -p $(1)/in
	sed $(call drop_ports,$(6)) $(2) > $(1)/in/golden.v
	sed $(call drop_ports,$(6)) $(3) > $(1)/in/candidate.v
	$(foreach hint,$(4),cp -r $(lastword $(subst :, ,$(hint))) $(1)/in/hints_$(firstword $(subst :, ,$(hint)));)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SYNTH_LIBS))|' -e 's|@CONSTANTS@|$(5)|' \
	    -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@HINTS@|$(subst $(space),$(comma) ,$(foreach hint,$(4),'in/hints_$(firstword $(subst :, ,$(hint)))'))|" \
	    tools/eqcheck_netlists_job.yaml > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1 || { grep -v 'search is at work' check.log | tail -20; exit 1; }
	@grep 'Verdict:' $(1)/check.log
endef
# The sed arguments that turn the named output ports into wires, in the layout's and the synthesis's netlist forms.
# (A closing bracket inside foreach ends it, so the sed patterns take theirs from a variable.)
drop_ports = $(foreach port,$(1),-e '/^    $(port),$$/d' -e 's/, $(port)$(close);$$/$(close);/' -e 's/^ *output \(.*\) $(port);/ wire \1 $(port);/')
close := )
empty :=
space := $(empty) $(empty)
comma := ,
