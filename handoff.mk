# hand-off views of both levels, from their routed layouts
HANDOFF_DIR         = $(BUILD)/handoff
HANDOFF_WORK        = $(BUILD)/handoff_work
HANDOFF_CORNERS     = slow typical fast
HANDOFF_MODES       = func shift capture
HANDOFF_MEMORY_LIBS = $(LIB_DIR)/$(COEF_RAM).lib $(LIB_DIR)/$(REGFILE).lib
PYTHON_EXE         ?= $(PYTHON)

handoff_views = $(1).gds $(1).lef $(1).v $(1).spef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
HANDOFF_FILES = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_views,$(level)))) \
  $(HANDOFF_DIR)/cde_top/cde_top_expanded.v

.PHONY: handoff handoff-check handoff-check-pins handoff-check-liberty handoff-check-sdc
handoff: $(HANDOFF_FILES)

# the layouts' own files; every corner has the same wires, since the kit has one set of extraction rules
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1).spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

$(HANDOFF_DIR)/cde_lane/cde_lane.lef: $(BUILD)/cde_lane/cde_lane.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/cde_lane/cde_lane_%.lib: $(BUILD)/cde_lane/cde_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top with every lane in cells
$(HANDOFF_DIR)/cde_top/cde_top_expanded.v: $(BUILD)/cde_top/final.v $(BUILD)/cde_lane/final.v
	@mkdir -p $(@D)
	{ echo "// written by handoff.mk: the routed top, then the routed lane that it instantiates"; cat $^; } > $@.new
	@test "$$(grep -c '^module ' $@.new)" -eq 2 || { echo "handoff: $@ should hold exactly the modules cde_top and cde_lane"; exit 1; }
	mv $@.new $@

# abstract of the routed top: pins, supply straps and every layer in use blocked
$(HANDOFF_DIR)/cde_top/cde_top.lef: $(BUILD)/cde_top/9_final.odb $(BUILD)/cde_lane/cde_lane.lef flow/handoff_abstract.tcl
	@mkdir -p $(@D)
	MACRO_LEFS="$(MACRO_LEFS_cde_top)" INPUT=$< ABSTRACT=$@ $(PNR) flow/handoff_abstract.tcl \
	  > $(HANDOFF_WORK)/cde_top_abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/cde_top_abstract.log; exit 1; }
$(HANDOFF_DIR)/cde_top/cde_top.lef: | $(HANDOFF_WORK)

# timing views of the top through its lanes, one corner a session, from the constraints without port drivers
$(HANDOFF_DIR)/cde_top/cde_top_%.lib: $(HANDOFF_DIR)/cde_top/cde_top_expanded.v $(HANDOFF_DIR)/cde_top/cde_top.spef \
  $(HANDOFF_DIR)/cde_lane/cde_lane.spef constraints/cde_top.func.sdc constraints/cde_common.sdc \
  flow/handoff_read.tcl flow/handoff_model.tcl | $(HANDOFF_WORK)
	LEVEL=cde_top CORNER=$* MEMORY_LIBS="$(HANDOFF_MEMORY_LIBS)" BLOCK_LIBS= NETLISTS=$< \
	  SPEF=$(HANDOFF_DIR)/cde_top/cde_top.spef LANE_SPEF=$(HANDOFF_DIR)/cde_lane/cde_lane.spef \
	  SDC=constraints/cde_top.func.sdc SDC_IDEAL_DRIVERS=1 MODEL=$@ $(PNR) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/cde_top_model_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/cde_top_model_$*.log; exit 1; }

# constraints of each mode in one file, with the port budget procedure written out
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc constraints/$(1).test.sdc constraints/cde_common.sdc flow/handoff_sdc.py \
  flow/handoff_arrival.tcl
	@mkdir -p $$(@D)
	$(PYTHON) flow/handoff_sdc.py $$< --helper $(SIGNOFF_SDC_DIR)/sdc.tcl --output $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc,$(level))))

$(HANDOFF_WORK):
	mkdir -p $@

# checks of the delivered views
handoff-check: handoff-check-pins handoff-check-liberty handoff-check-sdc

# size and pin shapes of each abstract against its GDS; the top's GDS must hold the lane's layout
HANDOFF_FILLED_cde_top = cde_lane
handoff-check-pins: $(HANDOFF_FILES)
	@failed=0; for level in $(LEVELS); do \
	  filled=; [ $$level = cde_top ] && filled="--filled $(HANDOFF_FILLED_cde_top)"; \
	  $(PYTHON_EXE) flow/handoff_pins.py --lef $(HANDOFF_DIR)/$$level/$$level.lef --gds $(HANDOFF_DIR)/$$level/$$level.gds \
	    --tech $(KLAYOUT_TECH) --cell $$level $$filled || failed=1; \
	done; exit $$failed

# each level and its timing view at every corner, with the port budgets counted from the clock pins;
# the top is timed flat, with every lane expanded
HANDOFF_ROUTED_cde_lane = NETLISTS=$(HANDOFF_DIR)/cde_lane/cde_lane.v SPEF=$(HANDOFF_DIR)/cde_lane/cde_lane.spef LANE_SPEF=
HANDOFF_ROUTED_cde_top  = NETLISTS=$(HANDOFF_DIR)/cde_top/cde_top_expanded.v SPEF=$(HANDOFF_DIR)/cde_top/cde_top.spef \
  LANE_SPEF=$(HANDOFF_DIR)/cde_lane/cde_lane.spef
handoff-check-liberty: $(HANDOFF_FILES) flow/handoff_ports.tcl flow/handoff_wrapper.py flow/handoff_liberty.py | $(HANDOFF_WORK)
	@failed=0; for level in $(LEVELS); do \
	  work=$(HANDOFF_WORK)/$$level; mkdir -p $$work; \
	  $(PYTHON) flow/handoff_wrapper.py $(HANDOFF_DIR)/$$level/$$level.v --level $$level --output $$work/view.v || { failed=1; continue; }; \
	  if [ $$level = cde_lane ]; then routed="$(HANDOFF_ROUTED_cde_lane)"; else routed="$(HANDOFF_ROUTED_cde_top)"; fi; \
	  for corner in $(HANDOFF_CORNERS); do \
	    rm -f $$work/routed_$$corner.tsv $$work/view_$$corner.tsv; \
	    env LEVEL=$$level CORNER=$$corner MEMORY_LIBS="$(HANDOFF_MEMORY_LIBS)" BLOCK_LIBS= $$routed ROLE=routed \
	      PORTS=$$work/routed_$$corner.tsv SDC=constraints/$$level.func.sdc SDC_IDEAL_DRIVERS=1 \
	      $(PNR) flow/handoff_ports.tcl > $$work/routed_$$corner.log 2>&1 \
	      || { grep -v '^read ' $$work/routed_$$corner.log | tail -5; echo "liberty: $$level $$corner routed session failed"; failed=1; continue; }; \
	    env LEVEL=$${level}_view CORNER=$$corner MEMORY_LIBS="$(HANDOFF_MEMORY_LIBS)" \
	      BLOCK_LIBS=$(HANDOFF_DIR)/$$level/$${level}_$$corner.lib NETLISTS=$$work/view.v SPEF= LANE_SPEF= ROLE=view \
	      PORTS=$$work/view_$$corner.tsv SDC=constraints/$$level.func.sdc SDC_IDEAL_DRIVERS=1 \
	      $(PNR) flow/handoff_ports.tcl > $$work/view_$$corner.log 2>&1 \
	      || { grep -v '^read ' $$work/view_$$corner.log | tail -5; echo "liberty: $$level $$corner view session failed"; failed=1; continue; }; \
	    $(PYTHON) flow/handoff_liberty.py --routed $$work/routed_$$corner.tsv --view $$work/view_$$corner.tsv \
	      --liberty $(HANDOFF_DIR)/$$level/$${level}_$$corner.lib --name "$$level $$corner" > $$work/compare_$$corner.txt; \
	    status=$$?; grep -v ' insertion ' $$work/compare_$$corner.txt; [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; exit $$failed

# the delivered constraints in a fresh session on the delivered netlist and parasitics, a corner at a time:
# no name may match nothing, and they must give what the project's constraints give there
HANDOFF_SDC_cde_lane = NETLISTS=$(HANDOFF_DIR)/cde_lane/cde_lane.v SPEF=$(HANDOFF_DIR)/cde_lane/cde_lane.spef
HANDOFF_SDC_cde_top  = NETLISTS=$(HANDOFF_DIR)/cde_top/cde_top.v SPEF=$(HANDOFF_DIR)/cde_top/cde_top.spef
handoff-check-sdc: $(HANDOFF_FILES) flow/handoff_sdc_check.tcl flow/handoff_sdc_compare.py | $(HANDOFF_WORK)
	@failed=0; for level in $(LEVELS); do \
	  work=$(HANDOFF_WORK)/$$level; mkdir -p $$work; \
	  if [ $$level = cde_lane ]; then files="$(HANDOFF_SDC_cde_lane)"; else files="$(HANDOFF_SDC_cde_top)"; fi; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    blocks=; [ $$level = cde_top ] && blocks=$(HANDOFF_DIR)/cde_lane/cde_lane_$$corner.lib; \
	    for source in delivered project; do \
	      sdc=$(HANDOFF_DIR)/$$level/$$level.$$mode.sdc; [ $$source = project ] && sdc=constraints/$$level.$$mode.sdc; \
	      log=$$work/sdc_$${source}_$${mode}_$$corner; rm -f $$log.sdc $$log.txt; \
	      env LEVEL=$$level CORNER=$$corner MEMORY_LIBS="$(HANDOFF_MEMORY_LIBS)" BLOCK_LIBS="$$blocks" $$files LANE_SPEF= \
	        SDC=$$sdc WRITTEN=$$log.sdc FIGURES=$$log.txt $(PNR) flow/handoff_sdc_check.tcl > $$log.log 2>&1 \
	        || { grep -v '^read ' $$log.log | tail -5; echo "sdc: $$level $$mode $$corner: the $$source session failed"; failed=1; }; \
	    done; \
	    log=$$work/sdc_delivered_$${mode}_$$corner.log; \
	    if grep -E -e '$(UNMATCHED_SDC)' -e 'ERROR|Error' $$log; then \
	      echo "sdc: $$level $$mode $$corner: the delivered constraints name objects that are not there"; failed=1; fi; \
	    $(PYTHON) flow/handoff_sdc_compare.py --name "$$level $$mode $$corner" \
	      --delivered $$work/sdc_delivered_$${mode}_$$corner.sdc $$work/sdc_delivered_$${mode}_$$corner.txt \
	      --project $$work/sdc_project_$${mode}_$$corner.sdc $$work/sdc_project_$${mode}_$$corner.txt || failed=1; \
	  done; done; \
	done; exit $$failed
