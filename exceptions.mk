# proof of the hold exceptions inside one clock, on the routed netlist of each level in both modes
EXCEPTIONS_DIR   = $(BUILD)/exceptions
EXCEPTION_MODES := func shift

# the layout's files are read as they are and never made from here
exception_inputs = $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(FAST_LIBS) $(MACRO_LIBS_FAST_$(1)) constraints/$(1).$(2).sdc

.PHONY: exceptions
exceptions:
	@mkdir -p $(EXCEPTIONS_DIR)
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$(EXCEPTION_MODES), \
	  log=$(EXCEPTIONS_DIR)/$(level).$(mode).log; \
	  missing=; for file in $(call exception_inputs,$(level),$(mode)); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then failed=1; echo "exceptions: $(level) $(mode) cannot run, missing$$missing"; else \
	    LEVEL=$(level) MODE=$(mode) NETLIST=$(BUILD)/$(level)/final.v SPEF=$(BUILD)/$(level)/final.spef \
	      SDC=constraints/$(level).$(mode).sdc LIBS="$(FAST_LIBS) $(MACRO_LIBS_FAST_$(level))" \
	      $(PNR) flow/exceptions.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^exceptions: $(level) $(mode)(:| fails| miss| chains:)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^exceptions: $(level) $(mode) passed$$' $$log; then failed=1; \
	      grep -q '^exceptions: $(level) $(mode) fails' $$log || { grep -v '^read ' $$log | tail -5; \
	        echo "exceptions: the $(level) $(mode) session ended with status $$status"; }; \
	    else echo "exceptions: $(level) $(mode) passed"; fi; \
	  fi;)) \
	exit $$failed
