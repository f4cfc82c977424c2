# proof that a metal-only change left its level's function as it was, the changed netlist against the start's
ECO_EQUIV_DIR      = $(ECO_DIR)/equiv
ECO_EQUIV_LIBS     = $(SLOW_LIBS) $(MACRO_LIBS_SLOW_$(LEVEL))
ECO_EQUIV_BUDGET  ?= 600
ECO_EQUIV_THREADS  = 4

# every clock input of the level
eco_equiv_clocks_cde_lane = core_clk, lnk_clk
eco_equiv_clocks_cde_top  = core_clk, hclk, scan_clk, lnk0_clk, lnk1_clk, lnk2_clk, lnk3_clk, lnk4_clk, lnk5_clk, \
  lnk6_clk, lnk7_clk

# Fill, tap and decap cells have no pins and no Liberty view. They go from both copies, so that no_guess
# can stop the job on any other cell that the libraries lack instead of dropping it.
ECO_EQUIV_PHYSICAL = ^\s*(DECAP|FILLER|TAPCELL)\w* \S+ \(\);$$

# The checker refuses a path through a link, and build is one, so it runs in the real folder,
# with its inputs one folder below it and the libraries by their real paths.
.PHONY: eco-equiv
eco-equiv: $(ECO_START_NETLIST) $(ECO_DIR)/eco.v $(TOOLS_DIR)/eco_equiv.yaml.in
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in $(ECO_EQUIV_DIR)/out
	@grep -vE '$(ECO_EQUIV_PHYSICAL)' $(ECO_START_NETLIST) > $(ECO_EQUIV_DIR)/in/start.v
	@grep -vE '$(ECO_EQUIV_PHYSICAL)' $(ECO_DIR)/eco.v > $(ECO_EQUIV_DIR)/in/eco.v
	@sed -e 's|@TOP@|$(LEVEL)|' -e "s|@LIBERTY@|$$(readlink -f $(ECO_EQUIV_LIBS) | paste -sd, - | sed 's/,/, /g')|" \
	  -e 's|@CLOCKS@|$(eco_equiv_clocks_$(LEVEL))|' -e 's|@THREADS@|$(ECO_EQUIV_THREADS)|' -e 's|@BUDGET@|$(ECO_EQUIV_BUDGET)|' \
	  -e '1i # generated from $(TOOLS_DIR)/eco_equiv.yaml.in by $(TOOLS_DIR)/eco_equiv.mk' \
	  $(TOOLS_DIR)/eco_equiv.yaml.in > $(ECO_EQUIV_DIR)/in/job.yaml
	@start=$$(date +%s); \
	(cd $$(readlink -f $(ECO_EQUIV_DIR)) && timeout $$(( $(ECO_EQUIV_BUDGET) + 120 )) $(EQUIVALENCE) --config in/job.yaml) \
	  > $(ECO_EQUIV_DIR)/eqcheck.log 2>&1; status=$$?; \
	grep -o 'Verdict: .*' $(ECO_EQUIV_DIR)/eqcheck.log | sed 's/^/eco-equiv: /'; \
	echo "eco-equiv: the proof took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' $(ECO_EQUIV_DIR)/eqcheck.log; then \
	  grep -o -E '(Found difference[^:]*|diagnosis): .*' $(ECO_EQUIV_DIR)/eqcheck.log | head -20 | sed 's/^/eco-equiv: /'; \
	  echo "eco-equiv: the checker ended with status $$status, and only 0 is a proof"; exit 1; fi
	@echo "eco-equiv: $(ECO_DIR)/eco.v is equivalent to $(ECO_START_NETLIST)"
