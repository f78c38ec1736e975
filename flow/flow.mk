ifndef TOOLS_INCLUDED
include tools/tools.mk
endif

TOP := tenorite_cpf
LANES ?= 2
UTILIZATION := 0.54
# Outline frozen at RTL freeze (box width and height in um); an empty value sizes it from the netlist again.
DIE_SIZE ?= 242.244 161.480
ROUTING_LAYERS := M2-M7
FLOW_BUILD := build/flow
LAYOUT_RESULTS := $(FLOW_BUILD)/layout
LOGS := $(FLOW_BUILD)/logs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

# RTL and libraries
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
MACRO_LIBS := $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeregfile_32x46.lib
LVT_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_LVT_SS_*.lib.gz)) \
    $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLVT_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_SLVT_SS_*.lib.gz))
SYNTH_LIBS := $(LVT_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)
FAST_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_LVT_FF_*.lib.gz)) \
    $(NLDM)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
    $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_SLVT_FF_*.lib.gz)) $(MACRO_LIBS)

export TOP LANES UTILIZATION DIE_SIZE ROUTING_LAYERS PLATFORM_DIR THREADS RTL_FILES SYNTH_LIBS
export FLOW_LIBS := $(SYNTH_LIBS)
export FLOW_FAST_LIBS := $(FAST_LIBS)
export FLOW_SDC := constraints/func.sdc
export SYNTH_SDC := constraints/func.sdc
export SYNTH_OUT := $(FLOW_BUILD)/synth/$(TOP).v
export SYNTH_STAGES := $(FLOW_BUILD)/synth/stages
export SYNTH_REPORTS := $(FLOW_BUILD)/synth/reports
export SYNTH_KEEP_HIERARCHY ?= 0
export FLOW_NETLIST := $(SYNTH_OUT)
export FLOW_RESULTS := $(LAYOUT_RESULTS)

# The checks run in OpenROAD itself, on the DEF, so that they hold whichever tool made the layout.
OPEN_LAYOUT_TOOL = taskset -c $(CPUS) openroad -exit -threads $(THREADS)

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := $(LAYOUT_HOOKS) flow/setup.tcl flow/timing.tcl flow/report.tcl flow/cts.tcl
GLOBAL_ROUTE_SCRIPTS := $(LAYOUT_HOOKS) flow/setup.tcl flow/timing.tcl flow/report.tcl flow/global_route.tcl
ROUTE_SCRIPTS := $(LAYOUT_HOOKS) flow/setup.tcl flow/timing.tcl flow/report.tcl flow/route.tcl
ECO_SCRIPTS := $(LAYOUT_HOOKS) flow/setup.tcl flow/timing.tcl flow/report.tcl flow/eco.tcl flow/fill.tcl flow/port_slack.tcl \
    flow/port_groups.txt
ECO_SDC := $(foreach mode,func shift,$(foreach corner,ss ff,$(LAYOUT_RESULTS)/eco_$(mode)_$(corner).sdc))
HANDOFF_SCRIPTS := flow/gds.py flow/views.tcl flow/arrival.tcl flow/abstract.py flow/handoff_sdc.py flow/timing_model.tcl \
    flow/picture.tcl flow/port_slack.tcl flow/port_groups.txt $(wildcard flow/readback_*)
FINAL_SCRIPTS := $(LAYOUT_HOOKS) flow/setup.tcl flow/timing.tcl flow/report.tcl flow/final.tcl flow/views.tcl flow/gds.py

# CONTENT STAMPS
# A stage runs again when the hash of its inputs' content changes; dates are not looked at.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(FLOW_BUILD)/stamps/synth: FORCE
	$(call stamp,$(SYNTH_VERSION) $(LANES) $(SYNTH_KEEP_HIERARCHY) $(SYNTH_LIBS),$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(FLOW_BUILD)/stamps/floorplan: $(SYNTH_OUT) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(UTILIZATION) $(DIE_SIZE),$(SYNTH_OUT) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS))

$(FLOW_BUILD)/stamps/place: $(LAYOUT_RESULTS)/floorplan.def FORCE
	$(call stamp,$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/floorplan.def $(CONSTRAINTS) $(PLACE_SCRIPTS))

$(FLOW_BUILD)/stamps/cts: $(LAYOUT_RESULTS)/place.def FORCE
	$(call stamp,$(LAYOUT_VERSION) $(FAST_LIBS),$(LAYOUT_RESULTS)/place.def $(CONSTRAINTS) $(CTS_SCRIPTS))

$(FLOW_BUILD)/stamps/global_route: $(LAYOUT_RESULTS)/cts.def FORCE
	$(call stamp,$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/cts.def $(CONSTRAINTS) $(GLOBAL_ROUTE_SCRIPTS))

$(FLOW_BUILD)/stamps/route: $(LAYOUT_RESULTS)/global_route.def FORCE
	$(call stamp,$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/global_route.def $(CONSTRAINTS) $(ROUTE_SCRIPTS))

$(FLOW_BUILD)/stamps/eco: $(LAYOUT_RESULTS)/route.def $(ECO_SDC) FORCE
	$(call stamp,$(LAYOUT_VERSION),$(LAYOUT_RESULTS)/route.def $(CONSTRAINTS) $(ECO_SDC) $(ECO_SCRIPTS))

$(FLOW_BUILD)/stamps/final: $(LAYOUT_RESULTS)/eco.def FORCE
	$(call stamp,$(LAYOUT_VERSION) $(KLAYOUT_VERSION),$(LAYOUT_RESULTS)/eco.def $(CONSTRAINTS) $(FINAL_SCRIPTS))

$(FLOW_BUILD)/stamps/handoff: FORCE
	$(call stamp,$(KLAYOUT_VERSION),$(HANDOFF_SCRIPTS))

FORCE:

# STAGES
.PHONY: synth floorplan place check check-flow check-floorplan check-crossing-bounds equivalence
synth: $(SYNTH_OUT)
floorplan: $(LAYOUT_RESULTS)/floorplan.def
place: $(LAYOUT_RESULTS)/place.def

$(SYNTH_OUT): $(FLOW_BUILD)/stamps/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or has no files"; exit 1; }
	@mkdir -p $(SYNTH_STAGES) $(SYNTH_REPORTS) $(LOGS)
	$(call synth_recipe,$(LOGS)/synth.log)
	@grep -E "FLOW-040" $(LOGS)/synth.log

$(LAYOUT_RESULTS)/floorplan.def: $(FLOW_BUILD)/stamps/floorplan
	@mkdir -p $(LAYOUT_RESULTS) $(LOGS)
	$(call layout_recipe,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	@grep -E "^OUTLINE|^SCAN" $(LOGS)/floorplan.log

$(LAYOUT_RESULTS)/place.def: $(FLOW_BUILD)/stamps/place
	@mkdir -p $(LOGS)
	$(call layout_recipe,flow/place.tcl,$(LOGS)/place.log)
	@grep -E "^worst slack|^tns" $(LOGS)/place.log

# CLOCK TREE AND ROUTING
.PHONY: cts global_route route eco
cts: $(LAYOUT_RESULTS)/cts.def
global_route: $(LAYOUT_RESULTS)/global_route.def
route: $(LAYOUT_RESULTS)/route.def
eco: $(LAYOUT_RESULTS)/eco.def

$(LAYOUT_RESULTS)/cts.def: $(FLOW_BUILD)/stamps/cts
	@mkdir -p $(LOGS)
	$(call layout_recipe,flow/cts.tcl,$(LOGS)/cts.log)
	@grep -E "^STAGE|^Design area" $(LOGS)/cts.log

$(LAYOUT_RESULTS)/global_route.def: $(FLOW_BUILD)/stamps/global_route
	@mkdir -p $(LOGS)
	$(call layout_recipe,flow/global_route.tcl,$(LOGS)/global_route.log)
	@grep -E "^STAGE|^Design area|^ROUTE" $(LOGS)/global_route.log

$(LAYOUT_RESULTS)/route.def: $(FLOW_BUILD)/stamps/route
	@mkdir -p $(LOGS)
	$(call layout_recipe,flow/route.tcl,$(LOGS)/route.log)
	@grep -E "^STAGE|^Design area|^ROUTE" $(LOGS)/route.log

# PORT BUDGETS OF THE ECO STAGE
# The ECO stage times each corner in a mode of its own, whose port delays count from the register nearest the mean
# arrival at that corner, measured on the routed layout one corner a session, as the sign-off measures it.
$(LAYOUT_RESULTS)/route_%.arrival: $(LAYOUT_RESULTS)/route.def flow/route_arrival.tcl flow/arrival.tcl
	ARRIVAL_CORNER=$(call corner_name,$*) ARRIVAL_SUFFIX=$* $(call layout_recipe,flow/route_arrival.tcl,$(LOGS)/route_arrival_$*.log)
	@grep -E "^ARRIVAL" $(LOGS)/route_arrival_$*.log

$(LAYOUT_RESULTS)/eco_%.sdc: $(LAYOUT_RESULTS)/route_ss.arrival $(LAYOUT_RESULTS)/route_ff.arrival $(CONSTRAINTS) flow/handoff_sdc.py
	python3 flow/handoff_sdc.py constraints/$(call view_mode,$*).sdc --corner $(call view_corner,$*) \
	    --arrivals $(LAYOUT_RESULTS)/route_$(call view_corner,$*).arrival --out $@

# The last hold repair and the fill, on the routed layout. LAYOUT_GIVEN leaves the rule out, for a folder whose
# layout another stage made, such as an ECO's; it reaches nested makes, where -o would not.
ifndef LAYOUT_GIVEN
$(LAYOUT_RESULTS)/eco.def: $(FLOW_BUILD)/stamps/eco
	@mkdir -p $(LOGS)
	$(call layout_recipe,flow/eco.tcl,$(LOGS)/eco.log)
	@grep -E "^STAGE|^Design area|^ROUTE|^FILL [0-9]" $(LOGS)/eco.log
endif

# FINAL VIEWS
# Everything that is handed off is written under build/, and nothing is copied into the repository. Each view is read
# back in its own recipe by the tool that consumes it, and a view that fails its read-back is deleted.
FINAL := $(FLOW_BUILD)/final
export FLOW_FINAL := $(FINAL)
LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_32x46.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
export FLOW_LEFS := $(LEF_FILES)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(FINAL)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_LIB := $(HANDOFF_SDC:.sdc=.lib)
FINAL_VIEWS := $(addprefix $(FINAL)/$(TOP),.def .v .lef .gds _ss.spef _ff.spef) $(HANDOFF_SDC) $(HANDOFF_LIB)
GDS_TOOL = taskset -c $(CPUS) klayout -zz -r flow/gds.py
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
READBACK_TIMER = taskset -c $(CPUS) sta -no_splash -exit
READBACK_GDS_TOOL = taskset -c $(CPUS) klayout -zz -r flow/readback_gds.py
corner_name = $(if $(filter ss,$(1)),slow,fast)
corner_libs = $(if $(filter ss,$(1)),$(SYNTH_LIBS),$(FAST_LIBS))
# A view named MODE_CORNER, as func_ss
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# A view passes its read-back only on a zero exit and its PASS line, with no warning or error of the reading tool
# after the line READBACK START. $(1) view, $(2) log, $(3) files deleted on a failure
define readback_verdict
	status=$$?; line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -n 1); \
	warning=$$(sed -n '/^READBACK START/,$$p' $(2) | grep -m 1 -iE '^\[?(warning|error)'); \
	if [ -n "$$warning" ]; then echo "FAIL $(1): $$warning (see $(2))"; rm -f $(3); exit 1; \
	elif [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; then echo "$$line"; \
	elif [ "$${line%% *}" = FAIL ]; then echo "$$line (see $(2))"; rm -f $(3); exit 1; \
	else echo "FAIL $(1): exit $$status without a verdict (see $(2))"; rm -f $(3); exit 1; fi
endef

.PHONY: final views handoff picture bumps check-bumps
final views handoff: $(FINAL_VIEWS)
picture: $(FINAL)/$(TOP).png

# LAYOUT, NETLIST AND ABSTRACT
$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $(LAYOUT_RESULTS)/$(TOP)_box.lef &: $(FLOW_BUILD)/stamps/final $(FLOW_BUILD)/stamps/handoff
	@mkdir -p $(FINAL) $(LOGS)
	$(call layout_recipe,flow/final.tcl,$(LOGS)/final.log)
	@READBACK_NETLIST=$(FINAL)/$(TOP).v READBACK_DEF=$(FINAL)/$(TOP).def \
	    $(READBACK_TIMER) flow/readback_netlist.tcl > $(LOGS)/readback_netlist.log 2>&1; \
	    $(call readback_verdict,netlist,$(LOGS)/readback_netlist.log,$(FINAL)/$(TOP).v)

$(FINAL)/$(TOP).lef: $(LAYOUT_RESULTS)/$(TOP)_box.lef $(FINAL)/$(TOP).def $(FLOW_BUILD)/stamps/handoff
	python3 flow/abstract.py $(LAYOUT_RESULTS)/$(TOP)_box.lef $(FINAL)/$(TOP).def $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $@
	@READBACK_LEF=$@ READBACK_DEF=$(FINAL)/$(TOP).def \
	    $(OPEN_LAYOUT_TOOL) -no_init flow/readback_lef.tcl > $(LOGS)/readback_lef.log 2>&1; \
	    $(call readback_verdict,lef,$(LOGS)/readback_lef.log,$@)

# The fakeregfiles have no layout in the kit, so they stay as their LEF abstracts.
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def $(FLOW_BUILD)/stamps/handoff
	$(GDS_TOOL) -rd routed=$(FINAL)/$(TOP).def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEF_FILES)" -rd cells="$(CELL_GDS)" \
	    -rd allow_empty='fakeregfile_.*' -rd top=$(TOP) -rd out=$@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep -E "^GDS" $(LOGS)/gds.log
	@$(READBACK_GDS_TOOL) -rd gds=$@ -rd routed=$(FINAL)/$(TOP).def -rd top=$(TOP) -rd allow_empty='fakeregfile_.*' \
	    > $(LOGS)/readback_gds.log 2>&1; \
	    $(call readback_verdict,gds,$(LOGS)/readback_gds.log,$@)

# PARASITICS AND CLOCK ARRIVAL
# One corner a session: with both loaded, the fast views took the slow corner's clock-to-output. The extraction is
# the sign-off's, so that the hand-off's parasitics and its port delays are those that the sign-off times.
$(FINAL)/$(TOP)_%.spef $(FINAL)/$(TOP)_%.arrival: $(FINAL)/$(TOP).def $(FLOW_BUILD)/stamps/handoff
	VIEW_LIBS="$(call corner_libs,$*)" VIEW_SUFFIX=$* $(OPEN_LAYOUT_TOOL) -no_splash flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$*.log; exit 1; }
	@grep -E "^ARRIVAL" $(LOGS)/views_$*.log
	@READBACK_LIBS="$(call corner_libs,$*)" READBACK_NETLIST=$(FINAL)/$(TOP).v READBACK_SPEF=$(FINAL)/$(TOP)_$*.spef \
	    $(READBACK_TIMER) flow/readback_spef.tcl > $(LOGS)/readback_spef_$*.log 2>&1; \
	    $(call readback_verdict,spef,$(LOGS)/readback_spef_$*.log,$(FINAL)/$(TOP)_$*.spef)

# CONSTRAINTS BY MODE AND CORNER
# The port budgets count from a clock arrival that differs by corner, so each mode has one file for each corner.
$(FINAL)/$(TOP)_%.sdc: $(FINAL)/$(TOP)_ss.arrival $(FINAL)/$(TOP)_ff.arrival $(CONSTRAINTS) \
    $(FLOW_BUILD)/stamps/handoff
	python3 flow/handoff_sdc.py constraints/$(call view_mode,$*).sdc --corner $(call view_corner,$*) \
	    --arrivals $(FINAL)/$(TOP)_$(call view_corner,$*).arrival --out $@
	@READBACK_LIBS="$(call corner_libs,$(call view_corner,$*))" READBACK_NETLIST=$(FINAL)/$(TOP).v \
	    READBACK_SPEF=$(FINAL)/$(TOP)_$(call view_corner,$*).spef READBACK_SDC=$@ \
	    READBACK_MODE=$(call view_mode,$*) READBACK_CORNER=$(call view_corner,$*) \
	    $(READBACK_TIMER) flow/readback_sdc.tcl > $(LOGS)/readback_sdc_$*.log 2>&1; \
	    $(call readback_verdict,sdc,$(LOGS)/readback_sdc_$*.log,$@)

# TIMING MODELS
$(FINAL)/$(TOP)_%.lib: $(FINAL)/$(TOP)_%.sdc $(FLOW_BUILD)/stamps/handoff
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call corner_name,$(call view_corner,$*)) VIEW_SUFFIX=$(call view_corner,$*) \
	    $(call layout_recipe,flow/timing_model.tcl,$(LOGS)/model_$*.log)
	@grep -E "^STAGE" $(LOGS)/model_$*.log
	@READBACK_LIB=$@ READBACK_DEF=$(FINAL)/$(TOP).def $(READBACK_TIMER) flow/readback_liberty.tcl \
	    > $(LOGS)/readback_liberty_$*.log 2>&1; \
	    $(call readback_verdict,liberty,$(LOGS)/readback_liberty_$*.log,$@)
	@READBACK_LIBS="$(call corner_libs,$(call view_corner,$*))" READBACK_LIB=$@ READBACK_NETLIST=$(FINAL)/$(TOP).v \
	    READBACK_SDC=$(FINAL)/$(TOP)_$*.sdc READBACK_WRAPPER=$(FINAL)/$(TOP)_$*.chip.v \
	    READBACK_MODE=$(call view_mode,$*) READBACK_CORNER=$(call view_corner,$*) \
	    $(READBACK_TIMER) flow/readback_model.tcl > $(LOGS)/readback_model_$*.log 2>&1; \
	    $(call readback_verdict,model,$(LOGS)/readback_model_$*.log,$@)
	@echo "READBACK START" > $(LOGS)/readback_yosys_$*.log; \
	    taskset -c $(CPUS) yosys -p "read_liberty -lib $@" >> $(LOGS)/readback_yosys_$*.log 2>&1 \
	    && echo "PASS yosys: $(@F) read as a cell library" >> $(LOGS)/readback_yosys_$*.log; \
	    $(call readback_verdict,yosys,$(LOGS)/readback_yosys_$*.log,$@)

$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def $(FLOW_BUILD)/stamps/handoff
	QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT_TOOL) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# Bump sites for the drop analysis, printed as the [power] sources of the sign-off configuration.
bumps: $(LAYOUT_RESULTS)/eco.def
	python3 flow/bump_sites.py $(LAYOUT_RESULTS)/eco.def

# The committed [power] sources against the sites of the final DEF, which the drop analysis reads.
check-bumps: $(FINAL)/$(TOP).def
	@python3 flow/bump_sites.py $(FINAL)/$(TOP).def --compare signoff/tenorite_cpf.common.toml

# CHECKS
check: check-flow check-floorplan check-crossing-bounds

check-flow: $(LAYOUT_RESULTS)/place.def
	$(OPEN_LAYOUT_TOOL) flow/check.tcl > $(LOGS)/check_flow.log 2>&1 || { grep -E "^CHECK" $(LOGS)/check_flow.log; exit 1; }
	@grep -E "^CHECK" $(LOGS)/check_flow.log

# The register port's crossing bounds against the two cycles in which the handshake takes each held group.
check-crossing-bounds:
	@python3 scripts/check_crossing_bounds.py

# FLOORPLAN_STAGES adds final for the final DEF, which make signoff checks as well.
FLOORPLAN_STAGES ?= floorplan place
floorplan_def = $(if $(filter final,$(1)),$(FINAL)/$(TOP).def,$(LAYOUT_RESULTS)/$(1).def)

check-floorplan: $(foreach stage,$(FLOORPLAN_STAGES),$(call floorplan_def,$(stage)))
	@for stage in $(FLOORPLAN_STAGES); do \
	    if [ $$stage = final ]; then def=$(FINAL)/$(TOP).def; else def=$(LAYOUT_RESULTS)/$$stage.def; fi; \
	    CHECK_STAGE=$$stage CHECK_DEF=$$def $(OPEN_LAYOUT_TOOL) scripts/check_floorplan.tcl \
	        > $(LOGS)/check_$$stage.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)" $(LOGS)/check_$$stage.log; \
	    test $$status -eq 0 || exit 1; \
	done

# The last netlist of the flow through placement holds the scan chains: shift is held off and the scan outputs are
# compared by the scan checks instead.
equivalence: $(LAYOUT_RESULTS)/place.def
	$(call equivalence_recipe,$(realpath build)/flow/equivalence,$(LAYOUT_RESULTS)/place.v,$(SYNTH_STAGES),scan_en: 0,scan_out)
