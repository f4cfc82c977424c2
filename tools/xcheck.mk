# four-state run from reset: control outputs and scan_out must never be unknown
XCHECK_DIR   = $(BUILD)/xcheck
XCHECK_RTL  ?= $(wildcard rtl/*.sv)
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SEED ?= 1

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) $(wildcard tb/macros/*.sv) -v $(XCHECK_CELLS) tb/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(SIMULATOR) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(XCHECK_SEED) --threads 1 --timescale 1ns/1ps -nospecify \
	  > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; grep '^xcheck' $(XCHECK_DIR)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck: passed' $(XCHECK_DIR)/sim.log; then \
	    grep -v '^xcheck' $(XCHECK_DIR)/sim.log | tail -20; echo "xcheck: the simulator ended with status $$status"; exit 1; fi
