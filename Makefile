TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
BUILD        ?= build

# cells in the three thresholds; the first file sets the units
VTS          := R L SL
cell_libs     = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
SLOW_LIBS    := $(call cell_libs,SS)
TYPICAL_LIBS := $(call cell_libs,TT)
FAST_LIBS    := $(call cell_libs,FF)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SET_RC_TCL   := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SIGNOFF_SDC_DIR := /opt/signoff
export TECH_LEF CELL_LEFS SET_RC_TCL TRACKS_TCL SLOW_LIBS TYPICAL_LIBS FAST_LIBS SIGNOFF_SDC_DIR

REGFILE      := fakeregfile_32x46
COEF_RAM     := fakeram7_64x256
# the lane is built at the width that its RTL gives, as the top instantiates it; W=N overrides it for a trial
LANE_RTL     ?= $(filter-out rtl/cde_top.sv rtl/top_%.sv,$(wildcard rtl/*.sv))
TOP_RTL      ?= $(wildcard rtl/*.sv)
LEVELS       := cde_lane cde_top

.PHONY: all lane top pictures ci early clean FORCE
all: lane top
lane: $(BUILD)/cde_lane/placed.def $(BUILD)/cde_lane/cde_lane.lef \
  $(foreach corner,slow typical fast,$(BUILD)/cde_lane/cde_lane_$(corner).lib)
top: $(BUILD)/cde_top/placed.def

# A stage runs again only when the text of its inputs changed: each key holds the sums of its
# inputs and of the key before it, and is rewritten only when those differ.
key = mkdir -p $(@D) && cat $^ | sha256sum > $@.new && { cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

# synthesis
SYNTH_INPUTS_cde_lane   = $(LANE_RTL) constraints/cde_lane.func.sdc
SYNTH_SETTINGS_cde_lane = $(LANE_RTL) $(W)
SYNTH_INPUTS_cde_top    = $(TOP_RTL) constraints/cde_top.func.sdc $(BUILD)/cde_lane/cde_lane_slow.lib
SYNTH_SETTINGS_cde_top  = $(TOP_RTL)

$(BUILD)/cde_top/synth.key: $(BUILD)/cde_lane/cde_lane_slow.lib $(BUILD)/cde_lane/cde_lane.lef
$(BUILD)/%/synth.key: FORCE
	@mkdir -p $(@D)
	@{ cat $(SYNTH_INPUTS_$*) constraints/cde_common.sdc $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk; \
	  echo "$(SYNTH_SETTINGS_$*)"; } | sha256sum > $@.new; cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(BUILD)/cde_lane/synth.v: $(BUILD)/cde_lane/synth.key
	SYNTH_TOP=cde_lane SYNTH_OUT=$(@D) SYNTH_RTL="$(LANE_RTL)" SYNTH_PARAMETERS="$(if $(W),W=$(W))" \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(LIB_DIR)/$(REGFILE).lib" \
	  SYNTH_MACRO_LEFS="$(LEF_DIR)/$(REGFILE).lef" SYNTH_SDC=constraints/cde_lane.func.sdc \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(BUILD)/cde_top/synth.v: $(BUILD)/cde_top/synth.key
	SYNTH_TOP=cde_top SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=cde_lane \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_slow.lib" \
	  SYNTH_MACRO_LEFS="$(LEF_DIR)/$(COEF_RAM).lef $(BUILD)/cde_lane/cde_lane.lef" SYNTH_SDC=constraints/cde_top.func.sdc \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# macros of each level, by corner
MACRO_LEFS_cde_lane         = $(LEF_DIR)/$(REGFILE).lef
MACRO_LIBS_SLOW_cde_lane    = $(LIB_DIR)/$(REGFILE).lib
MACRO_LIBS_TYPICAL_cde_lane = $(LIB_DIR)/$(REGFILE).lib
MACRO_LIBS_FAST_cde_lane    = $(LIB_DIR)/$(REGFILE).lib
MACRO_LEFS_cde_top          = $(LEF_DIR)/$(COEF_RAM).lef $(BUILD)/cde_lane/cde_lane.lef
MACRO_LIBS_SLOW_cde_top     = $(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_slow.lib
MACRO_LIBS_TYPICAL_cde_top  = $(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_typical.lib
MACRO_LIBS_FAST_cde_top     = $(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_fast.lib

pnr_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC=constraints/$(1).func.sdc MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW_$(1))" MACRO_LIBS_TYPICAL="$(MACRO_LIBS_TYPICAL_$(1))" \
  MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))"
level_inputs = flow/read.tcl flow/$(1).tcl $(wildcard $(PNR_HOOKS)/*.tcl) constraints/$(1).func.sdc constraints/cde_common.sdc

# layout stages, each saved as .odb and .def: level, stage, stage before, its input, scripts
define stage
$(BUILD)/$(1)/$(2).key: $(BUILD)/$(1)/$(3).key $(5) $(call level_inputs,$(1))
	@$$(key)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key $(BUILD)/$(1)/$(4)
	$(call pnr_env,$(1)) INPUT=$(BUILD)/$(1)/$(4) $(PNR) $(firstword $(5)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),\
  $(eval $(call stage,$(level),1_floorplan,synth,synth.v,flow/floorplan.tcl $(foreach part,outline macros pins,flow/$(part)_$(level).tcl))) \
  $(eval $(call stage,$(level),2_grid,1_floorplan,1_floorplan.odb,flow/grid.tcl flow/grid_$(level).tcl)) \
  $(eval $(call stage,$(level),3_scan,2_grid,2_grid.odb,flow/scan.tcl)) \
  $(eval $(call stage,$(level),4_global,3_scan,3_scan.odb,flow/global.tcl flow/stitch.tcl)) \
  $(eval $(call stage,$(level),5_placed,4_global,4_global.odb,flow/detail.tcl)))

$(BUILD)/%/placed.def: $(BUILD)/%/5_placed.odb
	cp $(BUILD)/$*/5_placed.def $@

# views of the placed lane for the top, one corner a session, from the SDC without port drivers
$(BUILD)/cde_lane/cde_lane_%.lib: $(BUILD)/cde_lane/5_placed.odb flow/views.tcl
	$(call pnr_env,cde_lane) CORNER=$* SDC_IDEAL_DRIVERS=1 INPUT=$< $(PNR) flow/views.tcl \
	  > $(BUILD)/cde_lane/views_$*.log 2>&1 || { tail -40 $(BUILD)/cde_lane/views_$*.log; exit 1; }
$(BUILD)/cde_lane/cde_lane.lef: $(BUILD)/cde_lane/cde_lane_slow.lib

# pictures of the placed levels
pictures: $(BUILD)/cde_lane/placed.png $(BUILD)/cde_top/placed.png
$(BUILD)/cde_lane/placed.png: RESOLUTION = 0.1
$(BUILD)/cde_top/placed.png: RESOLUTION = 0.25
$(BUILD)/%/placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	MACRO_LEFS="$(MACRO_LEFS_$*)" INPUT=$< PICTURE=$(abspath $@) RESOLUTION=$(RESOLUTION) $(PICTURE) flow/picture.tcl \
	  > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# what CI runs: the lane through global placement, then the checks of its constraints, macros and supplies
ci: $(BUILD)/cde_lane/4_global.odb
	$(call pnr_env,cde_lane) INPUT=$< $(PNR) flow/check.tcl > $(BUILD)/cde_lane/check.log 2>&1 \
	  || { grep -v '^read ' $(BUILD)/cde_lane/check.log | tail -60; exit 1; }
	@if grep -E '$(UNMATCHED_SDC)' $(BUILD)/cde_lane/synth.log $(BUILD)/cde_lane/[1-4]_*.log; then \
	  echo "ci: a constraint matches nothing"; exit 1; fi
	@echo "ci: passed; the placed lane is $(BUILD)/cde_lane/4_global.def"

# the sign-off command's early check of that layout
early: ci
	$(SIGNOFF) run signoff/cde_lane.toml --early $(BUILD)/cde_lane/4_global.def

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
