# tables of the integration notes, written from the logs of the checks and the latency record as they are
INTEGRATION_DIR    = doc/integration
INTEGRATION_TABLES = flow/integration_tables.py
# INTEGRATION_FROM=DIR reads the logs of another build folder
INTEGRATION_FROM  ?= $(BUILD)

# The logs are named by their absolute paths, which no rule of the checks matches, so that a log older
# than its layout is read as it is and no check runs again.
integration_logs = $(abspath $(1))/full_checks/flat/slow.log $(abspath $(1))/full_checks/flat/fast.log \
  $(abspath $(1))/full_checks/crosstalk/flat_slow.log $(abspath $(1))/full_checks/crosstalk/flat_fast.log \
  $(abspath $(1))/full_checks/vt_share.log $(foreach level,$(LEVELS),$(abspath $(1))/$(level)/targets.log \
  $(abspath $(1))/full_checks/scan/$(level).chains.log)
# (the logs in the order above)
integration_arguments = --flat slow $(word 1,$(1)) --flat fast $(word 2,$(1)) --crosstalk slow $(word 3,$(1)) \
  --crosstalk fast $(word 4,$(1)) --vt-share $(word 5,$(1)) --targets cde_lane $(word 6,$(1)) \
  --chains cde_lane $(word 7,$(1)) --targets cde_top $(word 8,$(1)) --chains cde_top $(word 9,$(1))

.PHONY: integration-tables integration-tables-test

# a missing log is left to the generator, which names it
integration-tables: $(wildcard $(call integration_logs,$(INTEGRATION_FROM))) runs/latency_phases.rst $(INTEGRATION_TABLES)
	@test -n "$(RUN_LANE)" -a -n "$(RUN_TOP)" || { echo "integration: name the runs, RUN_LANE=L.. RUN_TOP=D.."; exit 1; }
	python3 $(INTEGRATION_TABLES) --lane $(RUN_LANE) --top $(RUN_TOP) \
	  $(call integration_arguments,$(call integration_logs,$(INTEGRATION_FROM))) \
	  --latency runs/latency_phases.rst --out $(INTEGRATION_DIR)

# the generator on excerpts of real logs, whole and with the slow flat timing log cut short
INTEGRATION_CASES = tests/integration
integration_cases = $(addprefix $(INTEGRATION_CASES)/,flat_slow.log flat_fast.log crosstalk_flat_slow.log \
  crosstalk_flat_fast.log vt_share.log cde_lane_targets.log cde_lane_chains.log cde_top_targets.log cde_top_chains.log)
INTEGRATION_TEST = $(BUILD)/integration_test

integration-tables-test: $(integration_cases) runs/latency_phases.rst $(INTEGRATION_TABLES)
	@rm -rf $(INTEGRATION_TEST); mkdir -p $(INTEGRATION_TEST)
	@python3 $(INTEGRATION_TABLES) --lane L1 --top D1 $(call integration_arguments,$(integration_cases)) \
	  --latency runs/latency_phases.rst --out $(INTEGRATION_TEST)/whole > $(INTEGRATION_TEST)/whole.log 2>&1 \
	  || { cat $(INTEGRATION_TEST)/whole.log; echo "integration-tables-test: the whole logs were refused"; exit 1; }
	@for file in $(INTEGRATION_TEST)/whole/*.rst; do \
	  python3 -m docutils --halt=2 $$file /dev/null || { echo "integration-tables-test: $$file does not render"; exit 1; }; done
	@head -n 120 $(INTEGRATION_CASES)/flat_slow.log > $(INTEGRATION_TEST)/flat_slow_cut.log
	@if python3 $(INTEGRATION_TABLES) --lane L1 --top D1 \
	  $(call integration_arguments,$(INTEGRATION_TEST)/flat_slow_cut.log $(wordlist 2,9,$(integration_cases))) \
	  --latency runs/latency_phases.rst --out $(INTEGRATION_TEST)/cut > $(INTEGRATION_TEST)/cut.log 2>&1; then \
	  echo "integration-tables-test: a log cut short was accepted"; exit 1; fi
	@grep -q 'flat_slow_cut.log has no verdict' $(INTEGRATION_TEST)/cut.log \
	  || { cat $(INTEGRATION_TEST)/cut.log; echo "integration-tables-test: the log cut short failed for another reason"; exit 1; }
	@test ! -e $(INTEGRATION_TEST)/cut || { echo "integration-tables-test: tables were written from a log cut short"; exit 1; }
	@echo "integration-tables-test: passed, and the log cut short fails with: $$(cat $(INTEGRATION_TEST)/cut.log)"
