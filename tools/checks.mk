# checks of the whole design beside the sign-off of each level
CHECKS_DIR     = $(BUILD)/full_checks
CHECK_THREADS ?= 4
CHECK_PNR      = $(LAYOUT) -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECK_CORNERS  = slow fast
MEMORY_LEFS    = $(LEF_DIR)/$(COEF_RAM).lef $(LEF_DIR)/$(REGFILE).lef
MEMORY_LIBS    = $(LIB_DIR)/$(COEF_RAM).lib $(LIB_DIR)/$(REGFILE).lib

# The newest stage of a level: the routed netlist with its extraction, else the latest database that
# is no older than the stages before it, whose netlist is written out and timed with wires estimated
# from the placement. The layout's files are read as they are and never made from here, so that a
# check starts no layout run. STAGE_cde_top=6_tree and the like on the command line pick a stage.
LAYOUT_STAGES = 5_placed 6_tree 7_repair 8_route 9_repaired 9_final
newest_stage = $(shell cd $(BUILD)/$(1) 2>/dev/null || exit 0; last=; \
  for stage in $(LAYOUT_STAGES); do [ -f $$stage.odb ] || break; \
    [ -n "$$last" ] && [ $$last.odb -nt $$stage.odb ] && break; last=$$stage; done; \
  if [ "$$last" = 9_final ] && [ -f final.v ] && [ -f final.spef ] && [ ! 9_final.odb -nt final.spef ]; then last=final; fi; \
  echo $$last)
# FILES_cde_top=PATH times PATH.v with PATH.spef in place of the level's routed files, such as those of a
# metal-only change (make eco-flat-timing); they are never made from here either.
$(foreach level,$(LEVELS),$(if $(FILES_$(level)),$(eval override STAGE_$(level) := final)))
ifndef STAGE_cde_lane
STAGE_cde_lane := $(call newest_stage,cde_lane)
endif
ifndef STAGE_cde_top
STAGE_cde_top := $(call newest_stage,cde_top)
endif
level_file = $(or $(FILES_$(1)),$(if $(filter final,$(STAGE_$(1))),$(BUILD)/$(1)/final,$(CHECKS_DIR)/$(1)/$(STAGE_$(1)))).$(2)

# STAGE_LEVEL=final, as make signoff gives it, waits for the routed netlist and its extraction
$(foreach level,$(LEVELS),$(if $(filter final,$(STAGE_$(level))),\
  $(eval $(CHECKS_DIR)/$(level).stage: $(call level_file,$(level),v) $(call level_file,$(level),spef))))

$(CHECKS_DIR)/%.stage: FORCE
	@test -n "$(STAGE_$*)" || { echo "checks: $* has neither a routed netlist with its extraction nor a placed database"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/$*
	@if [ "$(STAGE_$*)" != final ]; then \
	  if [ ! -f $(call level_file,$*,spef) ] || [ $(BUILD)/$*/$(STAGE_$*).odb -nt $(call level_file,$*,v) ] \
	    || [ flow/estimate.tcl -nt $(call level_file,$*,v) ] || [ flow/read.tcl -nt $(call level_file,$*,v) ]; then \
	    echo "checks: writing the netlist and the estimated parasitics of $* at $(STAGE_$*)"; \
	    $(call pnr_env,$*) INPUT=$(BUILD)/$*/$(STAGE_$*).odb NETLIST=$(call level_file,$*,v) SPEF=$(call level_file,$*,spef) \
	      $(CHECK_PNR) flow/estimate.tcl > $(CHECKS_DIR)/$*/$(STAGE_$*).log 2>&1 \
	      || { tail -20 $(CHECKS_DIR)/$*/$(STAGE_$*).log; rm -f $(call level_file,$*,v); exit 1; }; \
	  fi; fi
	@test -f $(call level_file,$*,v) -a -f $(call level_file,$*,spef) \
	  || { echo "checks: $(call level_file,$*,v) or its parasitics are missing"; exit 1; }
	@echo $(STAGE_$*) > $@

CHECK_STAGES = $(CHECKS_DIR)/cde_lane.stage $(CHECKS_DIR)/cde_top.stage
stage_note = top at $(or $(FILES_cde_top),$(STAGE_cde_top)), lane at $(or $(FILES_cde_lane),$(STAGE_cde_lane))
.PHONY: flat-timing vt-share scan-shift

# timing of the top with the lanes linked in, every mode, one corner a session
flat-timing: $(CHECK_STAGES)
	@mkdir -p $(CHECKS_DIR)/flat
	@echo "flat: $(stage_note)"
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/flat/$$corner.log; \
	  CORNER=$$corner MEMORY_LIBS="$(MEMORY_LIBS)" TOP_STAGE=$(STAGE_cde_top) \
	    TOP_NETLIST=$(call level_file,cde_top,v) TOP_SPEF=$(call level_file,cde_top,spef) \
	    LANE_NETLIST=$(call level_file,cde_lane,v) LANE_SPEF=$(call level_file,cde_lane,spef) \
	    $(CHECK_PNR) flow/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep '^flat' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^flat: $$corner passed" $$log; then failed=1; \
	    grep -q "^flat: $$corner fails" $$log || { grep -v '^read ' $$log | tail -5; echo "flat: the $$corner session ended with status $$status"; }; fi; \
	done; exit $$failed

# share of SLVT cells in each level and in the whole design
vt-share: $(CHECK_STAGES)
	@echo "vt: $(stage_note)"
	@MEMORY_LEFS="$(MEMORY_LEFS)" TOP_NETLIST=$(call level_file,cde_top,v) LANE_NETLIST=$(call level_file,cde_lane,v) \
	  $(CHECK_PNR) flow/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; status=$$?; \
	  grep '^vt' $(CHECKS_DIR)/vt_share.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^vt: passed' $(CHECKS_DIR)/vt_share.log; then \
	    grep -q '^vt: fails' $(CHECKS_DIR)/vt_share.log || { grep -v '^read ' $(CHECKS_DIR)/vt_share.log | tail -5; \
	      echo "vt: the session ended with status $$status"; }; exit 1; fi

# shift through every chain of the lane alone and of the top with the lanes inside
SCAN_DIR   = $(CHECKS_DIR)/scan
SCAN_CELLS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_LEVELS_cde_lane  = cde_lane
SCAN_LEVELS_cde_top   = cde_top cde_lane
SCAN_DEFINES_cde_lane = +define+SCAN_LANE

# The kit models its cells in RVT only, and a threshold does not change a cell's function, so the
# simulation reads a copy of each netlist with every cell on its RVT twin.
sim_netlist = { echo "// written by tools/checks.mk from $(call level_file,$(1),v), every cell on its RVT model"; \
  sed -E 's/(_ASAP7_75t_)S?L /\1R /' $(call level_file,$(1),v); } > $(SCAN_DIR)/$(1).v \
  && ! grep -q -E '_ASAP7_75t_S?L\b' $(SCAN_DIR)/$(1).v || { echo "scan: $(1) has cells without a model"; exit 1; };

scan_level = rm -f $(SCAN_DIR)/$(1).f; \
  LEVEL=$(1) NETLISTS="$(foreach level,$(SCAN_LEVELS_$(1)),$(call level_file,$(level),v))" CHAINS=$(SCAN_DIR)/$(1).f \
    MEMORY_LEFS="$(MEMORY_LEFS)" $(CHECK_PNR) flow/scan_chains.tcl > $(SCAN_DIR)/$(1).chains.log 2>&1; status=$$?; \
  grep '^chains' $(SCAN_DIR)/$(1).chains.log; \
  if [ $$status -ne 0 ] || [ ! -s $(SCAN_DIR)/$(1).f ]; then failed=1; \
    grep -v -e '^read ' -e '^chains' $(SCAN_DIR)/$(1).chains.log | tail -5; \
    echo "scan: the chains of $(1) could not be traced (status $$status)"; \
  else \
    printf -- '-v %s\n' $(SCAN_CELLS) > $(SCAN_DIR)/$(1).files; \
    printf '%s\n' $(wildcard tb/macros/*.sv) $(foreach level,$(SCAN_LEVELS_$(1)),$(SCAN_DIR)/$(level).v) tb/scan_shift_tb.sv \
      $(SCAN_DEFINES_$(1)) -f $(SCAN_DIR)/$(1).f >> $(SCAN_DIR)/$(1).files; \
    $(SIMULATOR) sim -f $(SCAN_DIR)/$(1).files --top scan_shift_tb --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify \
      > $(SCAN_DIR)/$(1).sim.log 2>&1; status=$$?; \
    grep '^scan' $(SCAN_DIR)/$(1).sim.log | sed 's/^scan: /scan: $(1) /'; \
    if [ $$status -ne 0 ] || ! grep -q '^scan: passed' $(SCAN_DIR)/$(1).sim.log; then failed=1; \
      grep -v '^scan' $(SCAN_DIR)/$(1).sim.log | tail -10; echo "scan: the simulation of $(1) ended with status $$status"; fi; \
  fi;

scan-shift: $(CHECK_STAGES) tb/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@echo "scan: $(stage_note)"
	@$(call sim_netlist,cde_lane) $(call sim_netlist,cde_top)
	@failed=0; $(call scan_level,cde_lane) $(call scan_level,cde_top) exit $$failed
