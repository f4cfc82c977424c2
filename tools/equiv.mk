# proof of the lane after global placement against its RTL
EQUIV_DIR      = $(BUILD)/equiv
EQUIV_NETLIST  = $(BUILD)/cde_lane/4_global.v
EQUIV_HINTS    = $(BUILD)/cde_lane/stages
EQUIV_LIBS     = $(SLOW_LIBS) $(LIB_DIR)/$(REGFILE).lib
EQUIV_BUDGET  ?= 600

# the scan chains exist only in the layout, so scan_out goes from both designs
EQUIV_NO_SCAN_OUT = s/^\s*scan_out,\n//m; s/,\s*\n\s*scan_out\);/);/; s/^(\s*)output (\[1:0\] scan_out;)/$$1wire $$2/m

# global placement writes the netlist just after its database
$(BUILD)/cde_lane/4_global.v: $(BUILD)/cde_lane/4_global.odb
	@test -f $@ -a $@ -nt $< || { echo "equiv: $@ is missing or older than $<"; exit 1; }

# The checker refuses a path through a link, and build is one, so it runs in the real folder,
# with its inputs one folder below it and the libraries and hints by their real paths.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(LANE_RTL) $(TOOLS_DIR)/equiv_lane.yaml.in
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/out && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	@$(SYNTHESIS) ref --top cde_lane $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(W),-G W=$(W)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(LANE_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@perl -0pe '$(EQUIV_NO_SCAN_OUT)' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@if grep -q 'output.*scan_out' $(EQUIV_DIR)/in/net.v || ! grep -q 'wire \[1:0\] scan_out;' $(EQUIV_DIR)/in/net.v; then \
	  echo "equiv: scan_out is still a port of the copy of $(EQUIV_NETLIST)"; exit 1; fi
	@sed -e "s|@LIBERTY@|$$(readlink -f $(EQUIV_LIBS) | paste -sd, - | sed 's/,/, /g')|" \
	  -e "s|@HINTS@|$$(readlink -f $(EQUIV_HINTS))|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e '1i # generated from $(TOOLS_DIR)/equiv_lane.yaml.in by $(TOOLS_DIR)/equiv.mk' \
	  $(TOOLS_DIR)/equiv_lane.yaml.in > $(EQUIV_DIR)/in/job.yaml
	@(cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIVALENCE) --config in/job.yaml) > $(EQUIV_DIR)/eqcheck.log 2>&1; status=$$?; \
	  grep -o 'Verdict: .*' $(EQUIV_DIR)/eqcheck.log; \
	  if [ $$status -ne 0 ]; then grep -o -E '(Found difference[^:]*|diagnosis): .*' $(EQUIV_DIR)/eqcheck.log | head -20; \
	    echo "equiv: the checker ended with status $$status, and only 0 is a proof"; exit 1; fi
	@echo "equiv: $(EQUIV_NETLIST) is equivalent to the RTL of cde_lane"
