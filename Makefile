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
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
SIGNOFF_SDC_DIR := /opt/signoff
export TECH_LEF CELL_LEFS SET_RC_TCL TRACKS_TCL RCX_RULES SLOW_LIBS TYPICAL_LIBS FAST_LIBS SIGNOFF_SDC_DIR
CELL_GDS     := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

REGFILE      := fakeregfile_32x46
COEF_RAM     := fakeram7_64x256
# the lane is built at the width that its RTL gives, as the top instantiates it; W=N overrides it for a trial
LANE_RTL     ?= $(filter-out rtl/cde_top.sv rtl/top_%.sv,$(wildcard rtl/*.sv))
TOP_RTL      ?= $(wildcard rtl/*.sv)
LEVELS       := cde_lane cde_top

.PHONY: all lane top pictures run_pictures count-offset ci early targets signoff-cde_lane signoff-cde_top clean FORCE
all: lane top
lane: $(BUILD)/cde_lane/final.def $(BUILD)/cde_lane/final.gds $(BUILD)/cde_lane/cde_lane.lef \
  $(foreach corner,slow typical fast,$(BUILD)/cde_lane/cde_lane_$(corner).lib) $(BUILD)/cde_lane/final_timing.log
top: $(BUILD)/cde_top/final.def $(BUILD)/cde_top/final.gds $(BUILD)/cde_top/final_timing.log

# A stage runs again only when the text of its inputs changed: each key holds the sums of its
# inputs and of the key before it, and is rewritten only when those differ.
key = mkdir -p $(@D) && cat $^ | sha256sum > $@.new && { cmp -s $@.new $@ || mv $@.new $@; } && rm -f $@.new

# synthesis
SYNTH_INPUTS_cde_lane   = $(LANE_RTL) constraints/cde_lane.func.sdc
SYNTH_SETTINGS_cde_lane = $(LANE_RTL) $(W)
SYNTH_INPUTS_cde_top    = $(TOP_RTL) constraints/cde_top.func.sdc $(BUILD)/cde_lane/cde_lane_slow.lib
SYNTH_SETTINGS_cde_top  = $(TOP_RTL)

$(BUILD)/cde_top/synth.key: $(foreach corner,slow typical fast,$(BUILD)/cde_lane/cde_lane_$(corner).lib) $(BUILD)/cde_lane/cde_lane.lef \
  $(BUILD)/cde_lane/cde_lane_slow.tree \
  $(LANE_SINKS_cde_top) $(foreach corner,slow fast,$(BUILD)/cde_lane/cde_lane_$(corner)_crosstalk.lib)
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
# the top is laid out on the lane's views with crosstalk (flow/views.tcl), and signed off on those without
MACRO_LIBS_SLOW_cde_top     = $(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_slow_crosstalk.lib
MACRO_LIBS_TYPICAL_cde_top  = $(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_typical.lib
MACRO_LIBS_FAST_cde_top     = $(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_fast_crosstalk.lib

MACRO_GDS_cde_lane          =
MACRO_GDS_cde_top           = $(BUILD)/cde_lane/final.gds

# the lane's registers behind each clock pin, which the top's output budgets count as flat timing does
LANE_SINKS_cde_top          = $(foreach corner,slow fast,$(BUILD)/cde_lane/cde_lane_$(corner).sinks)

pnr_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC=constraints/$(1).func.sdc MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW_$(1))" MACRO_LIBS_TYPICAL="$(MACRO_LIBS_TYPICAL_$(1))" \
  MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))" LANE_SINKS="$(LANE_SINKS_$(1))"
level_inputs = flow/read.tcl flow/$(1).tcl $(wildcard $(PNR_HOOKS)/*.tcl) constraints/$(1).func.sdc constraints/$(1).test.sdc \
  $(foreach mode,$(TEST_MODES),constraints/$(1).$(mode).sdc) constraints/cde_common.sdc

# placement is timed at the slow corner; from the clock tree on, repair takes the slow and the fast one together
REPAIR_CORNERS := slow fast
TREE_STAGES    := 6_tree 7_repair 8_route 9_repaired 9_final
# and repair after the tree times the test modes beside the func mode
TEST_MODES       := shift capture
TEST_MODE_STAGES := 7_repair 8_route 9_repaired 9_final

# the top routes its core clock spine ahead of the signal nets
# with the layout tool's own command that keeps a net to its layers
NET_ROUTING          := $(TOOLS_DIR)/net_routing.tcl
export NET_ROUTING
SPINE_SCRIPT_cde_top := flow/spine_route.tcl $(NET_ROUTING)

# The last repair of each level and its final report read the routed layout as the sign-off extracts it
# (flow/extract.tcl): the layout tool's own extraction passed the lane's bank inputs up to 3.8 ps short of
# hold, and a scan hop of the top's merge 0.2 ps short.
SIGNOFF_RC_LEVELS := cde_lane cde_top

# the layout tool's readings of timing with and without crosstalk, for the repairs, the views and make crosstalk
CROSSTALK_READING := $(TOOLS_DIR)/crosstalk.tcl
export CROSSTALK_READING

# The last stage mends hold with crosstalk where make crosstalk reads the repaired layout under 1 ps of slack: a
# session of the check on the repaired netlist and its sign-off extraction lists those ends, one list a corner,
# and flow/crosstalk_hold.tcl delays each to the level's hold margin.
CROSSTALK_HOLD_MARGIN  := 1
CROSSTALK_HOLD_CORNERS := slow fast

# layout stages, each saved as .odb and .def: level, stage, stage before, its input, scripts
define stage
$(BUILD)/$(1)/$(2).key: $(BUILD)/$(1)/$(3).key $(5) $(call level_inputs,$(1))
	@$$(key)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key $(BUILD)/$(1)/$(4)
	$(call pnr_env,$(1)) $(if $(filter $(2),$(TREE_STAGES)),CORNERS="$(REPAIR_CORNERS)") \
	  $(if $(filter $(2),$(TEST_MODE_STAGES)),TEST_SDCS="$(foreach mode,$(TEST_MODES),constraints/$(1).$(mode).sdc)") INPUT=$(BUILD)/$(1)/$(4) \
	  $(if $(and $(filter $(2),9_repaired),$(filter $(1),$(SIGNOFF_RC_LEVELS))),PARASITICS=$(BUILD)/$(1)/8_route.spef) \
	  $(if $(filter $(2),9_final),CROSSTALK_HOLD_MARGIN=$(CROSSTALK_HOLD_MARGIN) \
	    CROSSTALK_HOLD_LISTS="$(foreach corner,$(CROSSTALK_HOLD_CORNERS),$(BUILD)/$(1)/crosstalk_hold_$(corner)_under$(CROSSTALK_HOLD_MARGIN).list)") \
	  $(PNR) $(firstword $(5)) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),\
  $(eval $(call stage,$(level),1_floorplan,synth,synth.v,flow/floorplan.tcl $(foreach part,outline macros pins,flow/$(part)_$(level).tcl))) \
  $(eval $(call stage,$(level),2_grid,1_floorplan,1_floorplan.odb,flow/grid.tcl flow/grid_$(level).tcl)) \
  $(eval $(call stage,$(level),3_scan,2_grid,2_grid.odb,flow/scan.tcl flow/reset_mux.tcl $(wildcard flow/fixed_$(level).tcl))) \
  $(eval $(call stage,$(level),4_global,3_scan,3_scan.odb,flow/global.tcl flow/spares.tcl flow/stitch.tcl)) \
  $(eval $(call stage,$(level),5_placed,4_global,4_global.odb,flow/detail.tcl)) \
  $(eval $(call stage,$(level),6_tree,5_placed,5_placed.odb,flow/tree.tcl flow/restitch.tcl flow/stitch.tcl $(wildcard flow/clocks_$(level).tcl flow/balance_$(level).tcl))) \
  $(eval $(call stage,$(level),7_repair,6_tree,6_tree.odb,flow/repair.tcl flow/scan_hops.tcl flow/count_delay.tcl flow/count_line.tcl flow/report.tcl $(CROSSTALK_READING))) \
  $(eval $(call stage,$(level),8_route,7_repair,7_repair.odb,flow/route.tcl $(SPINE_SCRIPT_$(level)) flow/scan_hops.tcl flow/report.tcl $(CROSSTALK_READING))) \
  $(eval $(call stage,$(level),9_repaired,8_route,8_route.odb,flow/final.tcl $(SPINE_SCRIPT_$(level)) flow/report.tcl $(wildcard flow/final_$(level).tcl) $(CROSSTALK_READING))) \
  $(eval $(call stage,$(level),9_final,9_repaired,9_repaired.odb,flow/crosstalk_hold.tcl $(SPINE_SCRIPT_$(level)))))

$(BUILD)/%/placed.def: $(BUILD)/%/5_placed.odb
	cp $(BUILD)/$*/5_placed.def $@

# the routed and filled layout, copied only when it changed, since the GDS written from it carries the date;
# 9_final also leaves final.v and final.sdc
$(BUILD)/%/final.def: $(BUILD)/%/9_final.odb
	cmp -s $(BUILD)/$*/9_final.def $@ || cp $(BUILD)/$*/9_final.def $@
$(BUILD)/%/final.v $(BUILD)/%/final.sdc $(BUILD)/%/final.spef: $(BUILD)/%/9_final.odb
	@test -f $@

# a level on the sign-off's extraction: the routed layout extracted for its last hold repair, the final
# layout for final.spef, and the final report in a session of its own
# (level, DEF, SPEF, log)
extract = $(call pnr_env,$(1)) INPUT=$(2) SPEF=$(3) $(EXTRACT) flow/extract.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
define signoff_rc
$(BUILD)/$(1)/8_route.spef: $(BUILD)/$(1)/8_route.odb flow/extract.tcl
	$$(call extract,$(1),$(BUILD)/$(1)/8_route.def,$$@,$(BUILD)/$(1)/8_route_extract.log)
$(BUILD)/$(1)/9_repaired.odb: $(BUILD)/$(1)/8_route.spef
$(BUILD)/$(1)/9_repaired.spef: $(BUILD)/$(1)/9_repaired.odb flow/extract.tcl
	$$(call extract,$(1),$(BUILD)/$(1)/9_repaired.def,$$@,$(BUILD)/$(1)/9_repaired_extract.log)
$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/9_final.odb flow/extract.tcl
	$$(call extract,$(1),$(BUILD)/$(1)/9_final.def,$$@,$(BUILD)/$(1)/final_extract.log)
$(BUILD)/$(1)/final_timing.log: $(BUILD)/$(1)/final.spef flow/final_timing.tcl flow/read.tcl flow/report.tcl
	$(call pnr_env,$(1)) CORNERS="$(REPAIR_CORNERS)" TEST_SDCS="$(foreach mode,$(TEST_MODES),constraints/$(1).$(mode).sdc)" \
	  INPUT=$(BUILD)/$(1)/9_final.odb PARASITICS=$(BUILD)/$(1)/final.spef $(PNR) flow/final_timing.tcl > $$@.new 2>&1 \
	  || { tail -40 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(SIGNOFF_RC_LEVELS),$(eval $(call signoff_rc,$(level))))

crosstalk_hold_libs_cde_lane = $(LIB_DIR)/$(REGFILE).lib
crosstalk_hold_libs_cde_top  = $(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_$(1)_crosstalk.lib
# (level, corner)
define crosstalk_hold_list
$(BUILD)/$(1)/crosstalk_hold_$(2)_under$(CROSSTALK_HOLD_MARGIN).list: $(BUILD)/$(1)/9_repaired.spef $(BUILD)/$(1)/9_repaired.odb flow/crosstalk.tcl \
  $(CROSSTALK_READING) $(filter %.lib,$(call crosstalk_hold_libs_$(1),$(2)))
	CROSSTALK_READING=$(CROSSTALK_READING) CROSSTALK_LEVEL=$(1) CORNER=$(2) NETLIST=$(BUILD)/$(1)/9_repaired.v \
	  SPEF=$(BUILD)/$(1)/9_repaired.spef MACRO_LIBS="$(call crosstalk_hold_libs_$(1),$(2))" CROSSTALK_HOLD_LIST=$$@ \
	  CROSSTALK_HOLD_MARGIN=$(CROSSTALK_HOLD_MARGIN) $(PNR) flow/crosstalk.tcl > $(BUILD)/$(1)/crosstalk_hold_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/crosstalk_hold_$(2).log; exit 1; }
$(BUILD)/$(1)/9_final.key: $(BUILD)/$(1)/crosstalk_hold_$(2)_under$(CROSSTALK_HOLD_MARGIN).list
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CROSSTALK_HOLD_CORNERS),$(eval $(call crosstalk_hold_list,$(level),$(corner)))))

# GDS by the platform's stream-out, whose layer file finds its LEFs from the DEF's folder;
# the fake memories have no layout
# (level, layer file)
layer_file = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(2) \
  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)) --reference-dir $(patsubst %/,%,$(dir $(2)))
# (level, DEF, layer file beside it, GDS, log)
stream = GDS_ALLOW_EMPTY='fake.*' $(STREAM) -zz -rd design_name=$(1) -rd in_def=$(2) \
  -rd in_files="$(CELL_GDS) $(MACRO_GDS_$(1))" -rd seal_file= -rd out_file=$(4) -rd tech_file=$(3) \
  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(5) 2>&1 || { tail -20 $(5); exit 1; }
$(BUILD)/%/klayout.lyt: $(KLAYOUT_TECH)
	$(call layer_file,$*,$@)
$(BUILD)/cde_top/final.gds: $(MACRO_GDS_cde_top)
$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(BUILD)/%/klayout.lyt
	$(call stream,$*,$(BUILD)/$*/final.def,$(BUILD)/$*/klayout.lyt,$@,$(BUILD)/$*/gds.log)

# views of the routed lane for the top, one corner a session, from the SDC without port drivers
$(BUILD)/cde_lane/cde_lane_%.lib: $(BUILD)/cde_lane/9_final.odb $(BUILD)/cde_lane/final.spef flow/views.tcl $(CROSSTALK_READING)
	$(call pnr_env,cde_lane) CORNER=$* SDC_IDEAL_DRIVERS=1 INPUT=$< $(PNR) flow/views.tcl \
	  > $(BUILD)/cde_lane/views_$*.log 2>&1 || { tail -40 $(BUILD)/cde_lane/views_$*.log; exit 1; }
$(BUILD)/cde_lane/cde_lane.lef: $(BUILD)/cde_lane/cde_lane_slow.lib
$(BUILD)/cde_lane/cde_lane_%.tree: $(BUILD)/cde_lane/cde_lane_%.lib
	@test -f $@
$(BUILD)/cde_lane/cde_lane_%.sinks: $(BUILD)/cde_lane/cde_lane_%.lib
	@test -f $@
$(BUILD)/cde_lane/cde_lane_%_crosstalk.lib: $(BUILD)/cde_lane/cde_lane_%.lib
	@test -f $@

# pictures of the placed and the routed levels
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.png $(BUILD)/$(level)/final.png)
$(BUILD)/cde_lane/%.png: RESOLUTION = 0.1
$(BUILD)/cde_top/%.png: RESOLUTION = 0.25
$(BUILD)/%/final.png: LAYERS = M1 M2 M3 M4 M5 M6 M7
$(BUILD)/%/placed.png: LAYERS = M1 M6 M7 M9
draw = MACRO_LEFS="$(MACRO_LEFS_$(1))" INPUT=$< PICTURE=$(abspath $@) RESOLUTION=$(RESOLUTION) LAYERS="$(LAYERS)" \
  $(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
$(BUILD)/%/placed.png: $(BUILD)/%/placed.def flow/picture.tcl
	$(call draw,$*)
$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl
	$(call draw,$*)

# small copies of the routed pictures for the run records, and the top's congestion map
run_pictures: $(foreach level,$(LEVELS),runs/$(level)_routed.png) runs/cde_top_congestion.png
runs/%_routed.png: $(BUILD)/%/final.png
	convert $< -resize 1200x1200 -strip -colors 64 $@
runs/cde_top_congestion.png: $(BUILD)/cde_top/8_route.odb $(BUILD)/cde_top/placed.def flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(BUILD)/cde_top/placed.def $(BUILD)/cde_top/congestion.rpt $(BUILD)/cde_top/congestion.ppm \
	  --lef $(MACRO_LEFS_cde_top)
	convert $(BUILD)/cde_top/congestion.ppm -strip $@

# the lane's supply points for its drop analysis, where the top's M7 straps cross the lane's M6 straps
.PHONY: power-sources
power-sources: $(BUILD)/cde_lane/final.def $(BUILD)/cde_top/final.def flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(BUILD)/cde_lane/final.def $(BUILD)/cde_top/final.def signoff/cde_lane.toml

# how far the first stage of the block count synchronizer decides after the count arrives, at each corner
count-offset: $(BUILD)/cde_lane/9_final.odb $(BUILD)/cde_lane/final.spef flow/count_offset.tcl
	@for corner in slow fast; do $(call pnr_env,cde_lane) CORNER=$$corner INPUT=$< $(PNR) flow/count_offset.tcl \
	  2>&1 | grep '^count offset' || exit 1; done

# floorplan and scan targets of each placed level
targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/targets.log)
$(BUILD)/%/targets.log: $(BUILD)/%/placed.def $(BUILD)/%/synth.v flow/targets.tcl flow/%.tcl
	LEVEL=$* INPUT=$< MACRO_LEFS="$(MACRO_LEFS_$*)" REQUIRE_CHAINS=1 $(PNR) flow/targets.tcl > $@.new 2>&1; \
	  status=$$?; grep '^targets' $@.new; if [ $$status -ne 0 ]; then tail -5 $@.new; rm -f $@.new; exit 1; fi; mv $@.new $@

# every level from RTL to GDS, the whole sign-off of each, one at a time, and the project's own checks.
# The checks run in a make of their own, which reads the routed levels that this one has built (the
# stage a check reads is chosen when make reads the makefile), and a failed check stops none after it.
SIGNOFF_CHECKS := signoff-cde_lane signoff-cde_top targets vt-share scan-shift flat-timing exceptions crosstalk
.PHONY: signoff
signoff: all
	@failed=; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory STAGE_cde_lane=final STAGE_cde_top=final $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# the whole sign-off of a level, one at a time
# (explicit rules: make looks for no pattern rule for a phony target)
signoff-cde_lane: lane
	$(SIGNOFF) run signoff/cde_lane.toml --out $(BUILD)/signoff/cde_lane
signoff-cde_top: top
	$(SIGNOFF) run signoff/cde_top.toml --out $(BUILD)/signoff/cde_top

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
.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/klayout.lyt)

include $(TOOLS_DIR)/equiv.mk
include $(TOOLS_DIR)/checks.mk
include $(TOOLS_DIR)/xcheck.mk
include exceptions.mk
include buffers.mk
include em.mk
include handoff.mk
include eco.mk
include crosstalk.mk
include integration.mk
include $(TOOLS_DIR)/eco_equiv.mk
include latency.mk
include tb/proofs/proofs.mk
include test.mk
