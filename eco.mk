# metal-only change of a routed level from a change list: make eco LEVEL=cde_top ECO=eco/NAME.eco
LEVEL             ?= cde_lane
ECO_START         ?= $(BUILD)/$(LEVEL)/9_final
ECO_DIR            = $(BUILD)/$(LEVEL)/eco/$(basename $(notdir $(ECO)))

# the start's netlist, which the final stage writes beside its database; another ECO_START needs its own
ECO_START_NETLIST ?= $(BUILD)/$(LEVEL)/final.v

ifneq ($(filter eco eco-equiv eco-signoff eco-flat-timing,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error eco: name the change list, as ECO=FILE)
endif
endif

.PHONY: eco eco-signoff eco-flat-timing
eco: $(ECO_DIR)/placement.log

# the macros' views at the corners of repair: the top's are the lane's own, built from its routed layout
$(ECO_DIR)/eco.key: $(ECO_START).odb $(ECO_START).def $(ECO) flow/eco.tcl $(SPINE_SCRIPT_$(LEVEL)) $(call level_inputs,$(LEVEL)) \
  $(MACRO_LEFS_$(LEVEL)) $(MACRO_LIBS_SLOW_$(LEVEL)) $(MACRO_LIBS_FAST_$(LEVEL))
	@$(key)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.key
	$(call pnr_env,$(LEVEL)) RESULTS=$(ECO_DIR) CORNERS="$(REPAIR_CORNERS)" TEST_SDCS="$(foreach mode,$(TEST_MODES),constraints/$(LEVEL).$(mode).sdc)" \
	  INPUT=$(ECO_START).odb ECO_LIST=$(ECO) $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/eco.log; exit 1; }

# the stage writes the changed netlist just after its database
$(ECO_DIR)/eco.v: $(ECO_DIR)/eco.odb
	@test -f $@ -a ! $< -nt $@ || { echo "eco: $@ is missing or older than $<"; exit 1; }

$(ECO_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	$(call layer_file,$(LEVEL),$@)
$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb $(ECO_DIR)/klayout.lyt $(MACRO_GDS_$(LEVEL))
	$(call stream,$(LEVEL),$(ECO_DIR)/eco.def,$(ECO_DIR)/klayout.lyt,$@,$(ECO_DIR)/gds.log)

# The placement is compared last, so that a trial that moves a cell still leaves its GDS for the sign-off.
$(ECO_DIR)/placement.log: $(ECO_DIR)/eco.gds flow/eco_placement.py
	$(PYTHON) flow/eco_placement.py $(ECO_START).def $(ECO_DIR)/eco.def > $@.new; \
	  status=$$?; tail -4 $@.new; if [ $$status -ne 0 ]; then mv $@.new $@.failed; exit 1; fi; mv $@.new $@

# the sign-off's checks of a metal-only change, against the layout it started from, after the proof that
# the changed netlist keeps the start's function
eco-signoff: eco-equiv $(ECO_DIR)/eco.gds
	$(SIGNOFF) run signoff/$(LEVEL).eco.toml -D layout=$(ECO_DIR)/eco -D start=$(ECO_START).def \
	  --only frozen,routing,drc,lvs,slack --out $(BUILD)/signoff-eco/$(basename $(notdir $(ECO)))

# flat timing of both levels with the changed netlist and its extraction in place of the level's routed ones
eco-flat-timing: $(ECO_DIR)/eco.odb
	$(MAKE) --no-print-directory flat-timing STAGE_cde_lane=final STAGE_cde_top=final FILES_$(LEVEL)=$(ECO_DIR)/eco \
	  CHECKS_DIR=$(ECO_DIR)/checks
