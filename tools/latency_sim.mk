# gate-level run of the latency bench on the routed top, for latency.mk
LATENCY_SIM_THREADS ?= 4
# the bench ends near 9 us; a run past 20 us has hung
LATENCY_SIM_LIMIT    = 20000000

# The cell models keep the kit's 10 ps precision unless overridden, which would round every
# annotated delay. Timing checks are reported and never turn a register unknown, so that a
# first synchronizer stage decides at one edge or the other as the specification allows.
# $(1) folder, $(2) corner, $(3) side of the corner's delays (min or max)
latency_sim = $(SIMULATOR) sim -f $(1)/files.f -f $(1)/cde_top_$(2).args -I$(LATENCY_VECTORS) \
  +vectors=$(LATENCY_VECTORS) +corner=$(2) --top latency_tb --threads $(LATENCY_SIM_THREADS) \
  --build-threads $(LATENCY_SIM_THREADS) --timescale-override 1ns/1ps -timeout $(LATENCY_SIM_LIMIT) \
  -sdf $(3):latency_tb.dut=$(1)/cde_top_$(2).sim.sdf -sdf_macro $(REGFILE),$(COEF_RAM) \
  -tchk_report $(1)/timing_checks_$(2).txt

# every cell and macro of the delay file found, its file read whole, and no wire left unresolved
latency_sdf_applied = grep -qE '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\);.*, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* parse errors 0;.*macro shells: ([0-9]+)/\4 matched' $(1)

# the simulator's timing-check report as time (ps), instance inside the bench's top and check
latency_violations = awk -F'\t' 'NR == 1 && ($$1 != "t" || $$2 != "instance" || $$4 != "check") { exit 1 } \
  NR > 1 { sub(/^latency_tb\.dut\./, "", $$2); sub(/^\$$/, "", $$4); print $$1 "\t" $$2 "\t" $$4 }' $(1) > $(2)
