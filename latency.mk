# latency of the routed top across forwarded-clock phases, and each lane's forwarded clock
LATENCY_DIR      = $(BUILD)/latency
LATENCY_VECTORS ?= tests/cases
LATENCY_CORNERS  = slow fast
HANDOFF_DIR     ?= $(BUILD)/handoff
RECORDS          = flow/latency_records.py

# the slow corner is simulated with its late delays and the fast one with its early delays
LATENCY_SIDE_slow = max
LATENCY_SIDE_fast = min

LATENCY_CELLS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
ROUTED_VIEWS  = $(foreach level,cde_lane cde_top,$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

include $(TOOLS_DIR)/latency_sim.mk

# The routed views are read as they are, so that neither target starts a layout run.
routed_views = for file in $(ROUTED_VIEWS); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
flat_env = MEMORY_LIBS="$(MEMORY_LIBS)" TOP_NETLIST=$(BUILD)/cde_top/final.v TOP_SPEF=$(BUILD)/cde_top/final.spef \
  LANE_NETLIST=$(BUILD)/cde_lane/final.v LANE_SPEF=$(BUILD)/cde_lane/final.spef

# Filler, decap and tap cells have no function and are left out. The kit models its cells in RVT
# only; the delay files keep each cell's own threshold and name it by its RVT twin.
sim_view = { echo "// written by latency.mk from $(BUILD)/$(1)/final.v, fillers left out, every cell on its RVT model"; \
  grep -vE '^\s*(DECAP|FILLER|TAPCELL)\w* \S+ \(\);$$' $(BUILD)/$(1)/final.v | sed -E 's/(_ASAP7_75t_)S?L /\1R /'; } \
  > $(LATENCY_DIR)/$(1).v && ! grep -qE '_ASAP7_75t_S?L\b' $(LATENCY_DIR)/$(1).v \
  || { echo "latency: $(1) has cells without a model"; exit 1; };

.PHONY: latency-phases link-clocks

latency-phases:
	@$(call routed_views,latency)
	@mkdir -p $(LATENCY_DIR)
	@$(call sim_view,cde_lane) $(call sim_view,cde_top)
	@printf -- '-v %s\n' $(LATENCY_CELLS) > $(LATENCY_DIR)/files.f
	@printf '%s\n' $(wildcard tb/macros/*.sv) $(LATENCY_DIR)/cde_lane.v $(LATENCY_DIR)/cde_top.v tb/latency_tb.sv \
	  >> $(LATENCY_DIR)/files.f
	@for corner in $(LATENCY_CORNERS); do \
	  log=$(LATENCY_DIR)/sdf_$$corner.log; rm -f $(LATENCY_DIR)/*_$$corner.*; \
	  CORNER=$$corner $(flat_env) SDF=$(LATENCY_DIR)/cde_top_$$corner.sdf PLUSARGS=$(LATENCY_DIR)/cde_top_$$corner.args \
	    $(CHECK_PNR) flow/sdf.tcl > $$log 2>&1; status=$$?; grep '^sdf' $$log; \
	  if [ $$status -ne 0 ] || [ ! -s $(LATENCY_DIR)/cde_top_$$corner.args ]; then \
	    grep -v '^read ' $$log | tail -5; echo "latency: the $$corner delay file was not written (status $$status)"; exit 1; fi; \
	  sed -E 's/(CELLTYPE "\w+_ASAP7_75t_)S?L"/\1R"/' $(LATENCY_DIR)/cde_top_$$corner.sdf > $(LATENCY_DIR)/cde_top_$$corner.sim.sdf; \
	done
	@failed=0; for corner in $(LATENCY_CORNERS); do \
	  case $$corner in slow) side=$(LATENCY_SIDE_slow);; fast) side=$(LATENCY_SIDE_fast);; esac; \
	  log=$(LATENCY_DIR)/sim_$$corner.log; start=$$(date +%s); \
	  $(call latency_sim,$(LATENCY_DIR),$$corner,$$side) > $$log 2>&1; status=$$?; \
	  echo $$(( $$(date +%s) - start )) > $(LATENCY_DIR)/seconds_$$corner; \
	  grep -E '^latency: (FAIL|\S+ (passed|fails|[0-9]+ blocks))' $$log; \
	  if ! $(call latency_sdf_applied,$$log); then failed=1; echo "latency: the $$corner delays were not applied whole"; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^latency: $$corner passed" $$log; then failed=1; \
	    grep -v '^latency' $$log | tail -5; echo "latency: the $$corner simulation ended with status $$status"; fi; \
	  $(call latency_violations,$(LATENCY_DIR)/timing_checks_$$corner.txt,$(LATENCY_DIR)/violations_$$corner.tsv) \
	    || { failed=1; echo "latency: the $$corner timing-check report cannot be read"; }; \
	done; \
	python3 $(RECORDS) phases --out runs/latency_phases.rst \
	  $(foreach corner,$(LATENCY_CORNERS),--corner $(corner) $(LATENCY_SIDE_$(corner)) $(LATENCY_DIR)/sim_$(corner).log \
	    $(LATENCY_DIR)/violations_$(corner).tsv $(LATENCY_DIR)/seconds_$(corner)) \
	  --netlist $(LATENCY_DIR)/cde_lane.v --netlist $(LATENCY_DIR)/cde_top.v || failed=1; \
	exit $$failed

link-clocks:
	@$(call routed_views,clocks)
	@mkdir -p $(LATENCY_DIR) $(HANDOFF_DIR)
	@failed=0; for corner in $(LATENCY_CORNERS); do \
	  log=$(LATENCY_DIR)/clocks_$$corner.log; \
	  CORNER=$$corner $(flat_env) $(CHECK_PNR) flow/link_clocks.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^clocks: \S+ (passed|fails|miss)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^clocks: $$corner passed" $$log; then failed=1; \
	    grep -q "^clocks: $$corner fails" $$log || { grep -v '^read ' $$log | tail -5; \
	      echo "clocks: the $$corner session ended with status $$status"; }; fi; \
	done; \
	python3 $(RECORDS) clocks --out runs/link_clocks.rst --out $(HANDOFF_DIR)/link_clocks.rst \
	  $(foreach corner,$(LATENCY_CORNERS),--corner $(corner) $(LATENCY_DIR)/clocks_$(corner).log) || failed=1; \
	exit $$failed
