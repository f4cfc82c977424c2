# repair buffers of each level by kind, threshold and master, the hold chains by the end that they pad,
# and the ends that setup repair reached as well
BUFFERS_DIR = $(CHECKS_DIR)/buffers

# BUFFERS_FROM=DIR reads a copy of both routed levels, DIR/LEVEL/final.v and final.spef, with the lane's
# timing views in DIR/cde_lane, in place of the build's stages
BUFFERS_FROM ?=
buffers_file  = $(if $(BUFFERS_FROM),$(BUFFERS_FROM)/$(1)/final.$(2),$(call level_file,$(1),$(2)))
buffers_stage = $(if $(BUFFERS_FROM),final,$(STAGE_$(1)))
buffers_libs  = $(if $(BUFFERS_FROM),$(subst $(BUILD)/cde_lane/,$(BUFFERS_FROM)/cde_lane/,$(MACRO_LIBS_$(2)_$(1))),$(MACRO_LIBS_$(2)_$(1)))
buffers_inputs = $(call buffers_file,$(1),v) $(call buffers_file,$(1),spef) $(call buffers_libs,$(1),SLOW) $(call buffers_libs,$(1),FAST)

buffers_level = log=$(BUFFERS_DIR)/$(1).log; report=$(BUFFERS_DIR)/$(1).rpt; rm -f $$report $(BUFFERS_DIR)/$(1).paths; \
  missing=; for file in $(call buffers_inputs,$(1)); do [ -f $$file ] || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then failed=1; echo "buffers: $(1) cannot run, missing$$missing"; else \
    LEVEL=$(1) STAGE=$(call buffers_stage,$(1)) NETLIST=$(call buffers_file,$(1),v) SPEF=$(call buffers_file,$(1),spef) \
      MACRO_LIBS_SLOW="$(call buffers_libs,$(1),SLOW)" MACRO_LIBS_FAST="$(call buffers_libs,$(1),FAST)" \
      REPORT=$$report PATHS=$(BUFFERS_DIR)/$(1).paths $(CHECK_PNR) flow/buffers.tcl > $$log 2>&1; status=$$?; \
    if [ $$status -ne 0 ] || ! grep -q '^buffers: $(1) passed$$' $$log || [ ! -s $$report ]; then failed=1; \
      grep '^buffers: $(1) ' $$log || grep -v '^read ' $$log | tail -5; echo "buffers: the $(1) session ended with status $$status"; \
    else cat $$report; grep '^buffers: $(1) ' $$log; fi; \
  fi;

.PHONY: buffers
buffers: $(if $(BUFFERS_FROM),,$(CHECK_STAGES))
	@mkdir -p $(BUFFERS_DIR)
	@echo "buffers: $(if $(BUFFERS_FROM),both levels from $(BUFFERS_FROM),$(stage_note))"
	@failed=0; $(foreach level,$(LEVELS),$(call buffers_level,$(level))) exit $$failed
