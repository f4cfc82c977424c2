# what every landing runs: the README's test command, `make test`
CI_JOBS ?= 6
CI_OUT   = $(BUILD)/signoff

.PHONY: test signoff-plan model-test function early-lane early-top lane-targets
include $(TOOLS_DIR)/reset_random.mk
include $(TOOLS_DIR)/mutant_equiv.mk

test: signoff-plan model-test function ci equiv early-lane early-top lane-targets xcheck reset-random mutant-proofs \
  integration-tables-test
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

# make signoff from an empty build folder must name every check's command, each on the routed levels
# (@ stands for the build folder)
SIGNOFF_PLAN = \
  "run signoff/cde_lane.toml --out @/signoff/cde_lane" \
  "run signoff/cde_top.toml --out @/signoff/cde_top" \
  "LEVEL=cde_lane INPUT=@/cde_lane/placed.def .*flow/targets.tcl" \
  "LEVEL=cde_top INPUT=@/cde_top/placed.def .*flow/targets.tcl" \
  "TOP_NETLIST=@/cde_top/final.v LANE_NETLIST=@/cde_lane/final.v .*flow/vt_share.tcl" \
  "NETLISTS=\"@/cde_lane/final.v\" .*flow/scan_chains.tcl" \
  "NETLISTS=\"@/cde_top/final.v @/cde_lane/final.v\" .*flow/scan_chains.tcl" \
  "TOP_NETLIST=@/cde_top/final.v TOP_SPEF=@/cde_top/final.spef LANE_NETLIST=@/cde_lane/final.v LANE_SPEF=@/cde_lane/final.spef .*flow/flat_timing.tcl" \
  "NETLIST=@/cde_lane/final.v SPEF=@/cde_lane/final.spef .*flow/exceptions.tcl" \
  "NETLIST=@/cde_top/final.v SPEF=@/cde_top/final.spef .*flow/exceptions.tcl" \
  "CROSSTALK_LEVEL=cde_lane CORNER=.*flow/crosstalk.tcl" \
  "CROSSTALK_LEVEL=cde_top CORNER=.*flow/crosstalk.tcl" \
  "CROSSTALK_LEVEL=flat CORNER=.*flow/crosstalk.tcl"
signoff-plan:
	@plan=$$(mktemp -d); \
	$(MAKE) -n --no-print-directory BUILD=$$plan signoff 2>&1 | sed -e ':a' -e '/\\$$/N; s/\\\n *//; ta' > $$plan.txt; \
	missing=0; for command in $(SIGNOFF_PLAN); do \
	  grep -q -E -- "$$(echo "$$command" | sed "s|@|$$plan|g")" $$plan.txt \
	    || { echo "signoff-plan: make signoff would not run: $$command"; missing=1; }; \
	done; \
	rm -rf $$plan $$plan.txt; \
	if [ $$missing -eq 0 ]; then echo "signoff-plan: make signoff names every check on the routed levels"; fi; exit $$missing
