# CHEST flow from synthesis through placement, included by the top Makefile

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../tools/tools.mk

THREADS ?= 8
FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
SDC ?= constraints/chest.sdc
SIGNOFF_MODE ?= func
PYTHON ?= python3

# sources, from design.json unless given
DESIGN_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DESIGN_INCLUDES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or ["."]))')

# slow-corner views: standard cells in three flavors, RVT first, then the macros
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
FLAVORS ?= RVT LVT SLVT
STANDARD_LIBS = $(foreach flavor,$(FLAVORS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
MACRO_LIBS ?= $(addprefix $(LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib fakeregfile_64x64.lib)

# fast and typical views for the layout; the macros have their one view in each
corner_libs = $(foreach flavor,$(FLAVORS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)

# DFFHQx4 has no scan twin, and scan flops come only from the scan swap. The
# weakest sizes stay out, as in the platform, to ease routing. Layout may resize
# the scan flops.
DONT_USE ?= DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
LAYOUT_DONT_USE ?= DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# limits of the flow
MAX_CELLS ?= 110000
MAX_SLVT_SHARE ?= 0.25

SYNTH_OUT = $(FLOW_BUILD)/synth
FLOORPLAN_OUT = $(FLOW_BUILD)/floorplan
PLACE_OUT = $(FLOW_BUILD)/place
CTS_OUT = $(FLOW_BUILD)/cts
REPAIR_OUT = $(FLOW_BUILD)/repair
GLOBAL_ROUTE_OUT = $(FLOW_BUILD)/global_route
ROUTE_OUT = $(FLOW_BUILD)/route
ECO_HOLD_OUT = $(FLOW_BUILD)/eco_hold
ECO_OUT = $(FLOW_BUILD)/eco
FINAL_OUT = $(FLOW_BUILD)/final
VIEWS_OUT = $(FLOW_BUILD)/views

LAYOUT_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) SIGNOFF_MODE=$(SIGNOFF_MODE) \
    FLOW_LIBS="$(STANDARD_LIBS) $(MACRO_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
    FLOW_DONT_USE="$(LAYOUT_DONT_USE)" $(LAYOUT_HOOKS)

# platform views of the layout
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_CORNERS = slow typical fast

.PHONY: bumps synth floorplan place cts repair global_route route eco_hold eco final gds views layout handoff clock_paths variants \
    check_floorplan check_layout check_floorplan_faults check_views check_views_faults layout_picture flow_force

synth: $(SYNTH_OUT)/chest.v
floorplan: $(FLOORPLAN_OUT)/chest.odb
place: $(PLACE_OUT)/chest.odb
cts: $(CTS_OUT)/chest.odb
repair: $(REPAIR_OUT)/chest.odb
global_route: $(GLOBAL_ROUTE_OUT)/chest.odb
route: $(ROUTE_OUT)/chest.odb
eco_hold: $(ECO_HOLD_OUT)/chest.odb
eco: $(ECO_OUT)/chest.odb
final: $(FINAL_OUT)/chest.odb
gds: $(FINAL_OUT)/chest.gds
views: $(VIEWS_OUT)/chest.spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/chest_$(corner).lib $(VIEWS_OUT)/timing_$(corner).txt)
layout: gds views

# Layout variants: the same netlist laid out again with one small change of the
# floorplan each, from flow/variants, through the timing views
FLOORPLAN_VARIANT ?=
VARIANTS = $(basename $(notdir $(wildcard $(FLOW_DIR)/variants/*.tcl)))

variants: $(addprefix variant-,$(VARIANTS))

# The netlist is copied from a finished synthesis, so that variants can run side
# by side without touching its stage.
variant-%:
	test -s $(SYNTH_OUT)/chest.v
	mkdir -p $(BUILD)/variant-$*/synth
	cp -p $(SYNTH_OUT)/inputs.sha $(SYNTH_OUT)/chest.v $(SYNTH_OUT)/cells.txt $(BUILD)/variant-$*/synth/
	$(MAKE) --no-print-directory views FLOW_BUILD=$(BUILD)/variant-$* FLOORPLAN_VARIANT=$(FLOW_DIR)/variants/$*.tcl

# views for the top Makefile
PLACED_DEF = $(PLACE_OUT)/chest.def
LAST_FLOW_STAGE = views
FINAL_VIEWS = $(FINAL_OUT)/chest.def $(FINAL_OUT)/chest.gds

$(PLACE_OUT)/chest.def: $(PLACE_OUT)/chest.odb ;
$(FINAL_OUT)/chest.def: $(FINAL_OUT)/chest.odb ;

# Content stamps: a stage reruns only when the sums of its inputs change, so a
# rebuilt file with the same content leaves the next stage alone.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(SYNTH_OUT)/inputs.sha: flow_force
	$(call write_stamp,$(DESIGN_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl $(FLOW_DIR)/netlist_cells.py,$(FLAVORS) $(MACRO_LIBS) $(DONT_USE) $(MAX_CELLS) $(MAX_SLVT_SHARE))

$(SYNTH_OUT)/chest.v: $(SYNTH_OUT)/inputs.sha
	@rm -f $@
	SYNTH_TOP=chest SYNTH_OUT=$(@D) SYNTH_FILES="$(DESIGN_FILES)" SYNTH_INCLUDES="$(DESIGN_INCLUDES)" \
	    SYNTH_SDC=$(SDC) SYNTH_LIBS="$(STANDARD_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	    SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	$(PYTHON) $(FLOW_DIR)/netlist_cells.py $@ --max-cells $(MAX_CELLS) --max-slvt-share $(MAX_SLVT_SHARE) \
	    --report $(@D)/cells.txt || { mv -f $@ $@.rejected; exit 1; }

$(FLOORPLAN_OUT)/inputs.sha: $(SYNTH_OUT)/chest.v flow_force
	$(call write_stamp,$(SYNTH_OUT)/chest.v $(SDC) $(addprefix $(FLOW_DIR)/,settings.tcl libraries.tcl rc.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl) $(FLOORPLAN_VARIANT),$(PLATFORM_DIR) $(MACRO_LIBS))

$(FLOORPLAN_OUT)/chest.odb: $(FLOORPLAN_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) NETLIST=$(SYNTH_OUT)/chest.v FLOORPLAN_VARIANT=$(FLOORPLAN_VARIANT) \
	    $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; rm -f $@; exit 1; }

# The sign-off configuration's supply sources are committed. The outline is
# frozen, so the grid must write the same bumps for every netlist.
bumps: $(FLOORPLAN_OUT)/chest.odb
	cmp $(FLOORPLAN_OUT)/bumps.toml signoff/chest.bumps.toml || \
	    { echo "bumps: the grid's feed points differ from signoff/chest.bumps.toml"; exit 1; }

$(PLACE_OUT)/inputs.sha: $(FLOORPLAN_OUT)/chest.odb flow_force
	$(call write_stamp,$(FLOORPLAN_OUT)/chest.odb $(SDC) $(addprefix $(FLOW_DIR)/,settings.tcl libraries.tcl rc.tcl place.tcl scan_stitch.tcl),$(PLATFORM_DIR) $(MACRO_LIBS) $(LAYOUT_DONT_USE))

$(PLACE_OUT)/chest.odb: $(PLACE_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) FLOORPLAN_DB=$(FLOORPLAN_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; rm -f $@; exit 1; }

STAGE_SCRIPTS = $(addprefix $(FLOW_DIR)/,settings.tcl libraries.tcl rc.tcl reports.tcl)

$(CTS_OUT)/inputs.sha: $(PLACE_OUT)/chest.odb flow_force
	$(call write_stamp,$(PLACE_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(FLOW_DIR)/cts.tcl $(LAYOUT_HOOK_FILES),$(PLATFORM_DIR) $(MACRO_LIBS) $(LAYOUT_DONT_USE))

$(CTS_OUT)/chest.odb: $(CTS_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) PLACE_DB=$(PLACE_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; rm -f $@; exit 1; }

$(REPAIR_OUT)/inputs.sha: $(CTS_OUT)/chest.odb flow_force
	$(call write_stamp,$(CTS_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/hold.tcl $(LAYOUT_HOOK_FILES),$(PLATFORM_DIR) $(MACRO_LIBS) $(LAYOUT_DONT_USE))

$(REPAIR_OUT)/chest.odb: $(REPAIR_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) CTS_DB=$(CTS_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/repair.tcl > $(@D)/repair.log 2>&1 || { tail -20 $(@D)/repair.log; rm -f $@; exit 1; }

# The congestion picture is drawn from the guides even when overflow stops the stage.
$(GLOBAL_ROUTE_OUT)/inputs.sha: $(REPAIR_OUT)/chest.odb flow_force
	$(call write_stamp,$(REPAIR_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/hold.tcl scripts/congestion_map.py tb/pending,$(PLATFORM_DIR) $(MACRO_LIBS) $(LAYOUT_DONT_USE))

$(GLOBAL_ROUTE_OUT)/chest.odb: $(GLOBAL_ROUTE_OUT)/inputs.sha
	@rm -f $@
	status=0; \
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) REPAIR_DB=$(REPAIR_OUT)/chest.odb \
	    OVERFLOW_LISTED=$$(grep -c '^flow_global_overflow ' tb/pending || true) \
	    $(PNR_RUN) $(FLOW_DIR)/global_route.tcl > $(@D)/global_route.log 2>&1 || status=1; \
	$(PYTHON) scripts/congestion_map.py --def $(@D)/chest.def --guide $(@D)/chest.guide --congestion $(@D)/congestion.rpt --tech-lef $(TECH_LEF) \
	    --macro-lef $(MACRO_LEFS) --layers M2-M7 --png $(@D)/congestion.png --report $(@D)/congestion.txt || status=1; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/global_route.log; rm -f $@; exit 1; fi

$(ROUTE_OUT)/inputs.sha: $(GLOBAL_ROUTE_OUT)/chest.odb flow_force
	$(call write_stamp,$(GLOBAL_ROUTE_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(FLOW_DIR)/route.tcl,$(PLATFORM_DIR) $(MACRO_LIBS) $(LAYOUT_DONT_USE))

$(ROUTE_OUT)/chest.odb: $(ROUTE_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; rm -f $@; exit 1; }

# hold ECO on the routed database: buffers at the last ends, routed again
$(ECO_HOLD_OUT)/inputs.sha: $(ROUTE_OUT)/chest.odb flow_force
	$(call write_stamp,$(ROUTE_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(FLOW_DIR)/eco_hold.tcl,$(PLATFORM_DIR) $(MACRO_LIBS) $(LAYOUT_DONT_USE))

$(ECO_HOLD_OUT)/chest.odb: $(ECO_HOLD_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) ROUTE_DB=$(ROUTE_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/eco_hold.tcl > $(@D)/eco_hold.log 2>&1 || { tail -20 $(@D)/eco_hold.log; rm -f $@; exit 1; }

# timing ECO on the routed database: threshold swaps only, so no new routes
$(ECO_OUT)/inputs.sha: $(ECO_HOLD_OUT)/chest.odb flow_force
	$(call write_stamp,$(ECO_HOLD_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(FLOW_DIR)/eco.tcl,$(PLATFORM_DIR) $(MACRO_LIBS))

$(ECO_OUT)/chest.odb: $(ECO_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) ROUTE_DB=$(ECO_HOLD_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; rm -f $@; exit 1; }

$(FINAL_OUT)/inputs.sha: $(ECO_OUT)/chest.odb flow_force
	$(call write_stamp,$(ECO_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(FLOW_DIR)/final.tcl,$(PLATFORM_DIR) $(MACRO_LIBS))

$(FINAL_OUT)/chest.odb: $(FINAL_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) ROUTE_DB=$(ECO_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; rm -f $@; exit 1; }

# GDS: the platform's cell GDS merged into the final DEF; the macros have no GDS
$(FINAL_OUT)/gds.sha: $(FINAL_OUT)/chest.odb flow_force
	$(call write_stamp,$(FINAL_OUT)/chest.def $(FLOW_DIR)/gds_merge.py $(KLAYOUT_TECH),$(PLATFORM_DIR))

$(FINAL_OUT)/chest.gds: $(FINAL_OUT)/gds.sha
	@rm -f $@
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/gds_merge.py --def $(FINAL_OUT)/chest.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram*' 'fakeregfile*' \
	    --out $@ > $(FINAL_OUT)/gds.log 2>&1 || { tail -20 $(FINAL_OUT)/gds.log; rm -f $@; exit 1; }

# hand-off views, then the timing and the timing view of each corner, each in a run of its own
$(VIEWS_OUT)/inputs.sha: $(FINAL_OUT)/chest.odb flow_force
	$(call write_stamp,$(FINAL_OUT)/chest.odb $(SDC) $(STAGE_SCRIPTS) $(addprefix $(FLOW_DIR)/,views.tcl timing.tcl liberty.tcl mode_sdc.tcl),$(PLATFORM_DIR) $(MACRO_LIBS))

$(VIEWS_OUT)/chest.spef: $(VIEWS_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) FINAL_DB=$(FINAL_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(@D)/views.log 2>&1 || { tail -20 $(@D)/views.log; rm -f $@; exit 1; }

view_libs_slow = $(STANDARD_LIBS) $(MACRO_LIBS)
view_libs_typical = $(TYPICAL_LIBS) $(MACRO_LIBS)
view_libs_fast = $(FAST_LIBS) $(MACRO_LIBS)

$(VIEWS_OUT)/timing_%.txt: $(VIEWS_OUT)/chest.spef
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) FINAL_DB=$(FINAL_OUT)/chest.odb VIEWS_SPEF=$< VIEW_CORNER=$* \
	    VIEW_LIBS="$(view_libs_$*)" \
	    $(PNR_RUN) $(FLOW_DIR)/timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; rm -f $@; exit 1; }

# The timing views and the hand-off constraints leave out the input drivers. A
# driver on the clock port can enter every arc of a model, and the chip sets
# the real drivers.
$(VIEWS_OUT)/undriven.sdc: $(VIEWS_OUT)/chest.spef
	grep -v '^[[:space:]]*set_driving_cell' $(SDC) > $@
	@! grep -n 'set_driving_cell' $@ || { echo "undriven.sdc: a set_driving_cell line is left"; rm -f $@; exit 1; }

$(VIEWS_OUT)/chest_%.lib: $(VIEWS_OUT)/chest.spef $(VIEWS_OUT)/undriven.sdc
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) FINAL_DB=$(FINAL_OUT)/chest.odb VIEWS_SPEF=$< VIEW_CORNER=$* \
	    VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(VIEWS_OUT)/undriven.sdc \
	    $(PNR_RUN) $(FLOW_DIR)/liberty.tcl > $(@D)/liberty_$*.log 2>&1 || { tail -20 $(@D)/liberty_$*.log; rm -f $@; exit 1; }

# constraints of each mode for the chip, with all three corners loaded
VIEW_MODES = func shift

$(VIEWS_OUT)/chest_%.sdc: $(VIEWS_OUT)/chest.spef $(VIEWS_OUT)/undriven.sdc
	@rm -f $@
	$(LAYOUT_ENV) SIGNOFF_MODE=$* FLOW_STAGE_OUT=$(@D) FINAL_DB=$(FINAL_OUT)/chest.odb VIEWS_SPEF=$< \
	    VIEW_LIBS_SLOW="$(view_libs_slow)" VIEW_LIBS_TYPICAL="$(view_libs_typical)" VIEW_LIBS_FAST="$(view_libs_fast)" \
	    VIEW_SDC=$(VIEWS_OUT)/undriven.sdc \
	    $(PNR_RUN) $(FLOW_DIR)/mode_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -20 $(@D)/sdc_$*.log; rm -f $@; exit 1; }

# hand-off set
# The kit's extraction rules hold one RC set, so the parasitics of every
# corner are the same extraction, copied under each corner's name.
HANDOFF_OUT ?= $(dir $(FLOW_BUILD))handoff
HANDOFF_FILES = chest.odb chest.def chest.gds chest.lef chest.v chest_pg.v chest.pins \
    $(foreach corner,$(VIEW_CORNERS),chest_$(corner).lib chest_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),chest_$(mode).sdc)
CHECK_VIEWS = $(PYTHON) scripts/check_views.py

handoff: $(FINAL_OUT)/chest.gds views $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/chest_$(mode).sdc)
	rm -f $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES) manifest.txt)
	mkdir -p $(HANDOFF_OUT)
	cp $(FINAL_OUT)/chest.odb $(FINAL_OUT)/chest.def $(FINAL_OUT)/chest.gds $(HANDOFF_OUT)/
	cp $(addprefix $(VIEWS_OUT)/,chest.lef chest.v chest_pg.v chest.pins) $(HANDOFF_OUT)/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/chest_$(corner).lib) $(HANDOFF_OUT)/
	cp $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/chest_$(mode).sdc) $(HANDOFF_OUT)/
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_OUT)/chest.spef $(HANDOFF_OUT)/chest_$$corner.spef; done
	$(CHECK_VIEWS) --views $(HANDOFF_OUT)
	commit=$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo -dirty); \
	cd $(HANDOFF_OUT) && { \
	    echo "# file bytes commit sha256"; \
	    for file in $(HANDOFF_FILES); do \
	        echo "$$file $$(stat -c %s $$file) $$commit $$(sha256sum $$file | cut -d' ' -f1)"; \
	    done; \
	    for file in $$(find power -type f 2>/dev/null | sort); do \
	        echo "$$file $$(stat -c %s $$file) $$(cat power/commit.txt 2>/dev/null || echo unknown) $$(sha256sum $$file | cut -d' ' -f1)"; \
	    done; } > manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files and manifest.txt in $(HANDOFF_OUT)"

check_views:
	$(CHECK_VIEWS) --views $(HANDOFF_OUT)

# the same check on copies of the set with one fault each, which it must catch
check_views_faults:
	$(PYTHON) $(FLOW_DIR)/views_faults.py --views $(HANDOFF_OUT) --out $(FLOW_BUILD)/view_faults -- $(CHECK_VIEWS)

# picture of the final layout, cells coloured by unit
LAYOUT_PICTURE ?= $(FINAL_OUT)/chest_layout.png
PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)

layout_picture: $(FINAL_OUT)/chest.odb
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(FINAL_OUT)/chest.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --png $(LAYOUT_PICTURE) --caption "Run $(PICTURE_RUN), from its final DEF." "The M8 and M9 straps cover the core and are drawn only east of x = 248 um."

# the floorplan plan, pin order and scan chains of the placed design
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl \
    --netlist $(SYNTH_OUT)/chest.v --pins $(FLOORPLAN_OUT)/chest.pins \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

check_floorplan: $(PLACE_OUT)/chest.odb bumps
	$(CHECK_FLOORPLAN) --def $(PLACE_OUT)/chest.def

# the same plan on the final layout, where it also holds the signal wires to M7
check_layout: $(FINAL_OUT)/chest.odb
	$(CHECK_FLOORPLAN) --def $(FINAL_OUT)/chest.def

# the same check on copies of the placed DEF with one fault each, which it must catch
check_floorplan_faults: $(PLACE_OUT)/chest.odb
	$(PYTHON) $(FLOW_DIR)/floorplan_faults.py --out $(FLOW_BUILD)/faults --def $(PLACE_OUT)/chest.def -- $(CHECK_FLOORPLAN)

flow_force:

# The first pass's operand-to-row paths at each layout stage and corner, one
# corner a session, on the databases that the flow left
CLOCK_PATH_STAGES = place cts repair
CLOCK_PATH_REPORTS = $(foreach stage,$(CLOCK_PATH_STAGES),$(foreach corner,slow fast,$(FLOW_BUILD)/clock_paths/$(stage)_$(corner).txt))

clock_paths: $(CLOCK_PATH_REPORTS)
	cat $^

$(FLOW_BUILD)/clock_paths/%.txt:
	@mkdir -p $(@D)
	stage=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) SIGNOFF_MODE=func VIEW_CORNER=$$corner \
	    VIEW_LIBS="$(if $(findstring fast,$*),$(view_libs_fast),$(view_libs_slow))" REPORT_STAGE=$$stage \
	    REPORT_DB=$(FLOW_BUILD)/$$stage/chest.odb REPORT_FILE=$@ \
	    $(PNR_RUN) $(FLOW_DIR)/clock_paths.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }
