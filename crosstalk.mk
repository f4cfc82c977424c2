# timing with crosstalk of each routed level in its own context and of the top with its lanes, on the
# sign-off's extraction with its coupling capacitances; the sign-off itself times no crosstalk
CROSSTALK_DIR    = $(CHECKS_DIR)/crosstalk
# CROSSTALK_LEVELS=cde_lane on the command line times the lane alone, and reads nothing of the top
CROSSTALK_LEVELS ?= cde_lane cde_top flat

# a level that the layout does not extract as the sign-off does is extracted so here
crosstalk_spef = $(if $(filter $(1),$(SIGNOFF_RC_LEVELS)),$(BUILD)/$(1)/final.spef,$(CROSSTALK_DIR)/$(1).spef)
$(foreach level,$(filter-out $(SIGNOFF_RC_LEVELS),$(LEVELS)),$(eval \
$(CROSSTALK_DIR)/$(level).spef: $(BUILD)/$(level)/final.def flow/extract.tcl ; \
	@mkdir -p $$(@D); $$(call extract,$(level),$$<,$$@,$(CROSSTALK_DIR)/$(level)_extract.log)))

crosstalk_env_cde_lane = NETLIST=$(BUILD)/cde_lane/final.v SPEF=$(call crosstalk_spef,cde_lane) \
  MACRO_LIBS="$(LIB_DIR)/$(REGFILE).lib"
crosstalk_env_cde_top  = NETLIST=$(BUILD)/cde_top/final.v SPEF=$(call crosstalk_spef,cde_top) \
  MACRO_LIBS="$(LIB_DIR)/$(COEF_RAM).lib $(BUILD)/cde_lane/cde_lane_$${corner}_crosstalk.lib"
crosstalk_env_flat     = MEMORY_LIBS="$(MEMORY_LIBS)" TOP_NETLIST=$(BUILD)/cde_top/final.v TOP_SPEF=$(call crosstalk_spef,cde_top) \
  LANE_NETLIST=$(BUILD)/cde_lane/final.v LANE_SPEF=$(call crosstalk_spef,cde_lane)

# (level) both corners side by side
crosstalk_level = for corner in $(CHECK_CORNERS); do \
    CROSSTALK_READING=$(CROSSTALK_READING) CROSSTALK_LEVEL=$(1) CORNER=$$corner $(crosstalk_env_$(1)) $(CHECK_PNR) flow/crosstalk.tcl \
      > $(CROSSTALK_DIR)/$(1)_$$corner.log 2>&1 & \
  done; wait; \
  for corner in $(CHECK_CORNERS); do log=$(CROSSTALK_DIR)/$(1)_$$corner.log; \
    grep '^crosstalk:' $$log; \
    if ! grep -q "^crosstalk: $(1) $$corner passed$$" $$log; then failed=1; \
      grep -q "^crosstalk: $(1) $$corner fails" $$log || { grep -v '^read ' $$log | tail -5; \
        echo "crosstalk: the $(1) $$corner session did not finish"; }; fi; \
  done;

crosstalk_inputs_cde_lane = $(BUILD)/cde_lane/final.v $(call crosstalk_spef,cde_lane)
crosstalk_inputs_cde_top  = $(BUILD)/cde_top/final.v $(call crosstalk_spef,cde_top) \
  $(foreach corner,$(CHECK_CORNERS),$(BUILD)/cde_lane/cde_lane_$(corner)_crosstalk.lib)
crosstalk_inputs_flat     = $(crosstalk_inputs_cde_lane) $(crosstalk_inputs_cde_top)
CROSSTALK_INPUTS = $(CROSSTALK_READING) $(sort $(foreach level,$(CROSSTALK_LEVELS),$(crosstalk_inputs_$(level))))
CROSSTALK_SPEFS  = $(filter %.spef,$(CROSSTALK_INPUTS))

.PHONY: crosstalk
crosstalk: $(CROSSTALK_INPUTS)
	@mkdir -p $(CROSSTALK_DIR)
	@$(PYTHON) flow/spef_couplings.py $(CROSSTALK_SPEFS) \
	  || { echo "crosstalk: the parasitics lack coupling capacitances"; exit 1; }
	@failed=0; $(foreach level,$(CROSSTALK_LEVELS),$(call crosstalk_level,$(level))) exit $$failed
