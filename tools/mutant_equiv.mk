# proofs that surviving mutants which no run of the bench can catch change no output of their unit
MUTANT_EQUIV_BUDGET ?= 300
MUTANT_EQUIV_THREADS = 4
MUTANT_EQUIV_LIBS    = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The units, the mutant copies and their edits are shared with the open proofs (tb/proofs/proofs.mk).
# The banks are taken from the bench's models rather than boxed, because block_slot changes the
# input banks' read address in cycles in which they are not read, which no output shows.
MUTANT_EQUIV_CASES = $(MUTANT_CASES)

mutant_clocks_gray_count    = core_clk, lnk_clk
mutant_clocks_block_slot    = core_clk, lnk_clk
mutant_clocks_address_valid = core_clk
mutant_clocks_beat_several  = core_clk
mutant_resets_gray_count    = core_rst_n: 0, lnk_rst_n: 0
mutant_resets_block_slot    = core_rst_n: 0
mutant_resets_address_valid = core_rst_n: 0
mutant_resets_beat_several  = core_rst_n: 0
mutant_constants_address_valid = test_mode: 0, scan_en: 0
mutant_constants_beat_several  = test_mode: 0

# both designs are elaborated by Yosys, whose gate cells the equivalence tool reads
YOSYS ?= yosys

.PHONY: mutant-equiv $(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES))
mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES))

# Both designs are elaborated the same way, into Yosys's gate cells with no optimisation, so that
# every register keeps its name and only the mutated one is left to pair.
mutant_elaborate = $(YOSYS) -q -l $(3).log -p "$(foreach lib,$(MUTANT_EQUIV_LIBS),read_liberty -lib $(lib);) \
  read_slang $(1) --top $(2); hierarchy -top $(2); proc; flatten; memory; opt_dff -nodffe -nosdff; techmap; \
  setundef -zero; opt_clean; write_verilog -noattr -noexpr $(3)" > /dev/null 2>&1 || { tail -20 $(3).log; exit 1; }

# The checker refuses a path through a link, and build is one, so it runs in the real folder,
# with its inputs one folder below it.
$(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES)): mutant-equiv-%: $(MUTANT_DIR)/%/rtl/files $(TOOLS_DIR)/mutant_equiv.yaml.in
	@dir=$(MUTANT_DIR)/$*; rm -rf $$dir/in $$dir/out && mkdir -p $$dir/in $$dir/out; \
	$(call mutant_elaborate,$(MUTANT_SOURCES),$(mutant_unit_$*),$$dir/in/golden.v); \
	$(call mutant_elaborate,$$(cat $$dir/rtl/files),$(mutant_unit_$*),$$dir/in/mutant.v); \
	sed -e "s|@TOP@|$(mutant_unit_$*)|" -e "s|@LIBERTY@|$$(readlink -f $(MUTANT_EQUIV_LIBS) | paste -sd, - | sed 's/,/, /g')|" \
	  -e "s|@CLOCKS@|$(mutant_clocks_$*)|" -e "s|@RESETS@|$(mutant_resets_$*)|" -e "s|@CONSTANTS@|$(mutant_constants_$*)|" \
	  -e 's|@THREADS@|$(MUTANT_EQUIV_THREADS)|' -e 's|@BUDGET@|$(MUTANT_EQUIV_BUDGET)|' \
	  -e '1i # generated from $(TOOLS_DIR)/mutant_equiv.yaml.in by $(TOOLS_DIR)/mutant_equiv.mk' \
	  $(TOOLS_DIR)/mutant_equiv.yaml.in > $$dir/in/job.yaml; \
	start=$$(date +%s); \
	(cd $$(readlink -f $$dir) && timeout $$(( $(MUTANT_EQUIV_BUDGET) + 120 )) $(EQUIVALENCE) --config in/job.yaml) > $$dir/eqcheck.log 2>&1; status=$$?; \
	grep -o 'Verdict: .*' $$dir/eqcheck.log | sed 's/^/mutant-equiv: $*: /'; \
	echo "mutant-equiv: $* on $(mutant_unit_$*) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then grep -o -E '(Found difference[^:]*|diagnosis): .*' $$dir/eqcheck.log | head -10; \
	  echo "mutant-equiv: $* ended with status $$status, and only 0 is a proof"; exit 1; fi
	@echo "mutant-equiv: the mutant $* changes no output of $(mutant_unit_$*)"
