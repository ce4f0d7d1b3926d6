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

LAYOUT_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) SIGNOFF_MODE=$(SIGNOFF_MODE) \
    FLOW_LIBS="$(STANDARD_LIBS) $(MACRO_LIBS)" FLOW_DONT_USE="$(LAYOUT_DONT_USE)"

.PHONY: synth floorplan place check_floorplan check_floorplan_faults flow_force

synth: $(SYNTH_OUT)/chest.v
floorplan: $(FLOORPLAN_OUT)/chest.odb
place: $(PLACE_OUT)/chest.odb

# views for the top Makefile
PLACED_DEF = $(PLACE_OUT)/chest.def
LAST_FLOW_STAGE = place
FINAL_VIEWS = $(FLOW_BUILD)/final/chest.def $(FLOW_BUILD)/final/chest.gds

$(PLACE_OUT)/chest.def: $(PLACE_OUT)/chest.odb ;

$(FINAL_VIEWS):
	@echo "flow: the clock tree and routing stages do not exist yet, so there is no $@" >&2
	@exit 1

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
	$(call write_stamp,$(SYNTH_OUT)/chest.v $(SDC) $(addprefix $(FLOW_DIR)/,settings.tcl libraries.tcl rc.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl scan_swap.tcl),$(PLATFORM_DIR) $(MACRO_LIBS))

$(FLOORPLAN_OUT)/chest.odb: $(FLOORPLAN_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) NETLIST=$(SYNTH_OUT)/chest.v \
	    $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; rm -f $@; exit 1; }

$(PLACE_OUT)/inputs.sha: $(FLOORPLAN_OUT)/chest.odb flow_force
	$(call write_stamp,$(FLOORPLAN_OUT)/chest.odb $(SDC) $(addprefix $(FLOW_DIR)/,settings.tcl libraries.tcl rc.tcl place.tcl scan_stitch.tcl),$(PLATFORM_DIR) $(MACRO_LIBS) $(LAYOUT_DONT_USE))

$(PLACE_OUT)/chest.odb: $(PLACE_OUT)/inputs.sha
	@rm -f $@
	$(LAYOUT_ENV) FLOW_STAGE_OUT=$(@D) FLOORPLAN_DB=$(FLOORPLAN_OUT)/chest.odb \
	    $(PNR_RUN) $(FLOW_DIR)/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; rm -f $@; exit 1; }

# the floorplan plan, pin order and scan chains of the placed design
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl \
    --netlist $(SYNTH_OUT)/chest.v --pins $(FLOORPLAN_OUT)/chest.pins \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

check_floorplan: $(PLACE_OUT)/chest.odb
	$(CHECK_FLOORPLAN) --def $(PLACE_OUT)/chest.def

# the same check on copies of the placed DEF with one fault each, which it must catch
check_floorplan_faults: $(PLACE_OUT)/chest.odb
	$(PYTHON) $(FLOW_DIR)/floorplan_faults.py --out $(FLOW_BUILD)/faults --def $(PLACE_OUT)/chest.def -- $(CHECK_FLOORPLAN)

flow_force:
