# current density of both levels' supply grids and core clock trunks (runs/em.rst)
EM_DIR       = $(BUILD)/em
EM_IR_DIR   ?= $(BUILD)/em_signoff
EM_KIT      ?= /opt/pdk/asap7
EM_NETLIST   = $(EM_KIT)/netlist/asap7sc7p5t_28_R.sp

# the lane's routed layout is already extracted as the sign-off extracts it; the top's is extracted here
em_spef = $(if $(filter $(1),$(SIGNOFF_RC_LEVELS)),$(BUILD)/$(1)/final.spef,$(EM_DIR)/$(1).spef)
em_inputs = $(BUILD)/$(1)/final.def $(call em_spef,$(1)) $(EM_IR_DIR)/$(1)/ir/VDD.current.csv \
  $(EM_IR_DIR)/$(1)/ir/VSS.current.csv $(TECH_LEF) $(EM_NETLIST) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_TYPICAL_$(1))

# The routed layouts are read as they are, so that no target here starts a layout run; an extraction
# older than its layout is made again.
$(EM_DIR)/%.spef: FORCE
	@test -f $(BUILD)/$*/final.def || { echo "em: $(BUILD)/$*/final.def is missing"; exit 1; }
	@mkdir -p $(EM_DIR)
	@if [ ! -f $@ ] || [ $(BUILD)/$*/final.def -nt $@ ] || [ flow/extract.tcl -nt $@ ]; then \
	  echo "em: extracting $(BUILD)/$*/final.def"; \
	  $(call extract,$*,$(BUILD)/$*/final.def,$@.new,$(EM_DIR)/$*_extract.log) && mv $@.new $@; fi
$(EM_DIR)/%.spef: THREADS = $(CHECK_THREADS)

em_level = missing=; for file in $(call em_inputs,$(1)); do [ -f $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then failed=1; echo "em: $(1) cannot run, missing$$missing"; else \
    $(PYTHON) flow/em.py --level $(1) --def $(BUILD)/$(1)/final.def --spef $(call em_spef,$(1)) --ir $(EM_IR_DIR)/$(1)/ir \
      --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS_$(1)) --liberty $(TYPICAL_LIBS) $(MACRO_LIBS_TYPICAL_$(1)) \
      --kit-netlist $(EM_NETLIST) --report $(EM_DIR)/$(1).csv || failed=1; \
  fi;

.PHONY: em em-ir
em: $(foreach level,$(filter-out $(SIGNOFF_RC_LEVELS),$(LEVELS)),$(EM_DIR)/$(level).spef)
	@mkdir -p $(EM_DIR)
	@failed=0; $(foreach level,$(LEVELS),$(call em_level,$(level))) exit $$failed

# the drop analysis of each level, whose currents the check reads; the top's takes the lane's power
# from the lane's own sign-off report
em-ir:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only ir --out $(EM_IR_DIR)/$(level) &&) true
