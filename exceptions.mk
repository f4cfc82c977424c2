# proof of the hold exceptions inside one clock, on the routed netlist of each level in every mode
EXCEPTIONS_DIR   = $(BUILD)/exceptions
EXCEPTION_MODES := func shift capture
# the func session writes the functional domains, which the capture session reads
exception_domains = $(EXCEPTIONS_DIR)/$(1).domains
exception_domain_env = $(if $(filter func,$(2)),DOMAINS_OUT=$(call exception_domains,$(1)))$(if $(filter capture,$(2)),DOMAINS_IN=$(call exception_domains,$(1)))

# the layout's files are read as they are and never made from here
exception_inputs = $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(FAST_LIBS) $(MACRO_LIBS_FAST_$(1)) constraints/$(1).$(2).sdc \
  $(if $(filter capture,$(2)),$(call exception_domains,$(1)))

.PHONY: exceptions
exceptions:
	@mkdir -p $(EXCEPTIONS_DIR)
	@failed=0; \
	$(foreach level,$(LEVELS),rm -f $(call exception_domains,$(level)); $(foreach mode,$(EXCEPTION_MODES), \
	  log=$(EXCEPTIONS_DIR)/$(level).$(mode).log; \
	  missing=; for file in $(call exception_inputs,$(level),$(mode)); do [ -f $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then failed=1; echo "exceptions: $(level) $(mode) cannot run, missing$$missing"; else \
	    LEVEL=$(level) MODE=$(mode) $(call exception_domain_env,$(level),$(mode)) NETLIST=$(BUILD)/$(level)/final.v SPEF=$(BUILD)/$(level)/final.spef \
	      SDC=constraints/$(level).$(mode).sdc LIBS="$(FAST_LIBS) $(MACRO_LIBS_FAST_$(level))" \
	      $(PNR) flow/exceptions.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^exceptions: $(level) $(mode)(:| fails| miss| chains:| domains:)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^exceptions: $(level) $(mode) passed$$' $$log; then failed=1; \
	      grep -q '^exceptions: $(level) $(mode) fails' $$log || { grep -v '^read ' $$log | tail -5; \
	        echo "exceptions: the $(level) $(mode) session ended with status $$status"; }; \
	    else echo "exceptions: $(level) $(mode) passed"; fi; \
	  fi;)) \
	exit $$failed
