# proofs that surviving mutants which no run of the bench can catch change no output of their level
MUTANT_EQUIV_DIR     = $(BUILD)/mutant_equiv
MUTANT_EQUIV_BUDGET ?= 300
MUTANT_EQUIV_CASES   = block_slot gray_count address_valid beat_several
MUTANT_EQUIV_LIBS    = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

mutant_level_block_slot    = cde_lane
mutant_level_gray_count    = cde_lane
mutant_level_address_valid = cde_top
mutant_level_beat_several  = cde_top

# The banks are taken from the bench's models rather than boxed, because a mutant may change a
# bank's address pins in a cycle in which it is not read, which no output shows.
mutant_sources_cde_lane = $(LANE_RTL) tb/macros/$(REGFILE).sv
mutant_sources_cde_top  = $(TOP_RTL) $(wildcard tb/macros/*.sv)

mutant_clocks_cde_lane = core_clk, lnk_clk
mutant_clocks_cde_top  = core_clk, hclk, scan_clk, lnk0_clk, lnk1_clk, lnk2_clk, lnk3_clk, lnk4_clk, lnk5_clk, lnk6_clk, lnk7_clk
mutant_resets_cde_lane = core_rst_n: 0, lnk_rst_n: 0
mutant_resets_cde_top  = core_rst_n: 0, hresetn: 0, lnk0_rst_n: 0, lnk1_rst_n: 0, lnk2_rst_n: 0, lnk3_rst_n: 0, \
  lnk4_rst_n: 0, lnk5_rst_n: 0, lnk6_rst_n: 0, lnk7_rst_n: 0

# both designs are elaborated by Yosys, whose gate cells the equivalence tool reads
YOSYS ?= yosys

# Each mutant is written as the sign-off command's mutant check describes it. A register that is
# never reset keeps its clocked assignment through the reset.
# u_block_sync.block_slot never reset
define mutant_rtl_block_slot
	perl -0pe 's/^      block_slot <= 2\x27d0;\n//m; s/^      if \(settled\) begin\n        block_slot <= count_binary - 2\x27d1;\n      end\n//m; s/^(  \/\/ frame errors\n)/  always_ff \@(posedge core_clk) begin\n    if (settled) begin\n      block_slot <= count_binary - 2\x27d1;\n    end\n  end\n\n$$1/m' \
	  rtl/lane_block_sync.sv > $(@D)/lane_block_sync.sv
	echo $(filter-out rtl/lane_block_sync.sv,$(mutant_sources_cde_lane)) $(@D)/lane_block_sync.sv > $@
endef

# bit 2 of the link receiver's next block count inverted
define mutant_rtl_gray_count
	perl -pe 's/assign block_count_next = block_count \+ 3\x27d1;/assign block_count_next = (block_count + 3\x27d1) ^ 3\x27b100;/' \
	  rtl/lane_link_rx.sv > $(@D)/lane_link_rx.sv
	echo $(filter-out rtl/lane_link_rx.sv,$(mutant_sources_cde_lane)) $(@D)/lane_link_rx.sv > $@
endef

# u_coef_bcast.address_valid stuck at 1
define mutant_rtl_address_valid
	perl -pe 's/data_valid <= address_valid;/data_valid <= 1\x27b1;/' rtl/top_coef_bcast.sv > $(@D)/top_coef_bcast.sv
	echo $(filter-out rtl/top_coef_bcast.sv,$(mutant_sources_cde_top)) $(@D)/top_coef_bcast.sv > $@
endef

# u_merge_y.beat_several never reset, in a copy of the merge that only u_merge_y takes
define mutant_rtl_beat_several
	perl -0pe 's/^module top_merge \(/module top_merge_mutant (/m; s/^      beat_several <= 1\x27b0;\n//m; s/^      beat_several <= .*;\n//m; s/^(  \/\/ loaded in every cycle)/  always_ff \@(posedge core_clk) begin\n    beat_several <= (lane_valid & (lane_valid - 4\x27d1)) != 4\x27d0;\n  end\n\n$$1/m' \
	  rtl/top_merge.sv > $(@D)/top_merge_mutant.sv
	perl -pe 's/^  top_merge u_merge_y \(/  top_merge_mutant u_merge_y (/' rtl/cde_top.sv > $(@D)/cde_top.sv
	echo $(filter-out rtl/cde_top.sv,$(mutant_sources_cde_top)) $(@D)/top_merge_mutant.sv $(@D)/cde_top.sv > $@
endef

.PHONY: mutant-equiv $(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES))
mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES))

# the changed files must differ from the RTL, so that an edit that matched nothing is never proved
$(MUTANT_EQUIV_DIR)/%/rtl/files: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mutant_rtl_$*)
	@for file in $(@D)/*.sv; do \
	  if cmp -s $$file rtl/$$(basename $$file); then echo "mutant-equiv: the edit of $* left $$file unchanged"; exit 1; fi; \
	done

# Both designs are elaborated the same way, into Yosys's gate cells with no optimisation, so that
# every register keeps its name and only the mutated one is left to pair.
mutant_elaborate = $(YOSYS) -q -l $(3).log -p "$(foreach lib,$(MUTANT_EQUIV_LIBS),read_liberty -lib $(lib);) \
  read_slang $(1) --top $(2); hierarchy -top $(2); proc; flatten; memory; opt_dff -nodffe -nosdff; techmap; \
  setundef -zero; opt_clean; write_verilog -noattr -noexpr $(3)" > /dev/null 2>&1 || { tail -20 $(3).log; exit 1; }

# The checker refuses a path through a link, and build is one, so it runs in the real folder,
# with its inputs one folder below it.
$(addprefix mutant-equiv-,$(MUTANT_EQUIV_CASES)): mutant-equiv-%: $(MUTANT_EQUIV_DIR)/%/rtl/files $(TOOLS_DIR)/mutant_equiv.yaml.in
	@dir=$(MUTANT_EQUIV_DIR)/$*; rm -rf $$dir/in $$dir/out && mkdir -p $$dir/in $$dir/out; \
	$(call mutant_elaborate,$(mutant_sources_$(mutant_level_$*)),$(mutant_level_$*),$$dir/in/golden.v); \
	$(call mutant_elaborate,$$(cat $$dir/rtl/files),$(mutant_level_$*),$$dir/in/mutant.v); \
	sed -e "s|@TOP@|$(mutant_level_$*)|" -e "s|@LIBERTY@|$$(readlink -f $(MUTANT_EQUIV_LIBS) | paste -sd, - | sed 's/,/, /g')|" \
	  -e "s|@CLOCKS@|$(mutant_clocks_$(mutant_level_$*))|" -e "s|@RESETS@|$(mutant_resets_$(mutant_level_$*))|" \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(MUTANT_EQUIV_BUDGET)|' \
	  -e '1i # generated from $(TOOLS_DIR)/mutant_equiv.yaml.in by $(TOOLS_DIR)/mutant_equiv.mk' \
	  $(TOOLS_DIR)/mutant_equiv.yaml.in > $$dir/in/job.yaml; \
	(cd $$(readlink -f $$dir) && $(EQUIVALENCE) --config in/job.yaml) > $$dir/eqcheck.log 2>&1; status=$$?; \
	grep -o 'Verdict: .*' $$dir/eqcheck.log | sed 's/^/mutant-equiv: $*: /'; \
	if [ $$status -ne 0 ]; then grep -o -E '(Found difference[^:]*|diagnosis): .*' $$dir/eqcheck.log | head -10; \
	  echo "mutant-equiv: $* ended with status $$status, and only 0 is a proof"; exit 1; fi
	@echo "mutant-equiv: the mutant $* changes no output of $(mutant_level_$*)"
