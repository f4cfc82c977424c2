# what every landing runs: the README's test command, `make test`
CI_JOBS ?= 6
CI_OUT   = $(BUILD)/signoff

.PHONY: test model-test function early-lane early-top lane-targets
include $(TOOLS_DIR)/reset_random.mk
include $(TOOLS_DIR)/mutant_equiv.mk

test: model-test function ci equiv early-lane early-top lane-targets xcheck reset-random mutant-proofs
	@echo "test: every check passed"

model-test:
	python3 -m pytest -q model

# bench, coverage and mutants of each level; the lane is tested in place by the top's bench
function: function-cde_lane function-cde_top
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/$*.function

# constraints and taps of the lane as CI placed it
early-lane: ci
	$(SIGNOFF) run signoff/cde_lane.toml --early $(BUILD)/cde_lane/4_global.def -j $(CI_JOBS) --out $(CI_OUT)/cde_lane.early

# the top is not placed in CI: its constraints are judged on a netlist synthesized with the lane as a black box
$(BUILD)/ci_top/synth.v: $(TOP_RTL) constraints/cde_top.func.sdc constraints/cde_common.sdc $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=cde_top SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=cde_lane \
	  SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(LIB_DIR)/$(COEF_RAM).lib" \
	  SYNTH_MACRO_LEFS="$(LEF_DIR)/$(COEF_RAM).lef" SYNTH_SDC=constraints/cde_top.func.sdc \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
early-top: $(BUILD)/ci_top/synth.v
	$(SIGNOFF) run signoff/cde_top.toml --early $< -j $(CI_JOBS) --out $(CI_OUT)/cde_top.early

# floorplan and scan targets of the lane after global placement, chains included
lane-targets: ci
	LEVEL=cde_lane INPUT=$(BUILD)/cde_lane/4_global.def MACRO_LEFS="$(MACRO_LEFS_cde_lane)" REQUIRE_CHAINS=1 \
	  $(PNR) flow/targets.tcl > $(BUILD)/cde_lane/ci_targets.log 2>&1; status=$$?; \
	  grep '^targets' $(BUILD)/cde_lane/ci_targets.log; exit $$status
