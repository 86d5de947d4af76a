# Bench builds outside sign-off: cache probe, relisting at full peak, gate-level runs

BENCH_OUT := build/tb-bench
BENCH_THREADS := 4
BENCH_RUNNER := python3 tb/bench_runs.py --threads $(BENCH_THREADS)

.PHONY: bench-cache bench-cache-bad bench-relist bench-gates

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
BENCH_RTL := $(call design_files,["files"])
BENCH_TB := $(call design_files,["bench"]["files"])

# Verilator build of the bench: output folder, then sources, with the
# sign-off bench's options. The C++ is compiled with -O0, because the bench's
# test sequence becomes one function of about 12 MB that takes gcc over ten
# minutes at -O1.
bench_build = mkdir -p $(1) && \
	verilator --cc --main --exe --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--output-groups 4 --output-split-cfuncs 1000 --top-module sedge_iqm_tb --prefix Vbench -o bench \
		--Mdir $(1)/obj -Itb/models -Itb \
		$(2) > $(1)/verilator.log 2>&1 && \
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(BENCH_THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(1)/compile.log 2>&1 || { tail -n 20 $(1)/verilator.log $(1)/compile.log; exit 1; }

# RTL with the cache probe bound into the state pipeline
$(BENCH_OUT)/rtl/obj/bench: $(BENCH_RTL) $(BENCH_TB) tb/iqm_cache_probe.sv
	$(call bench_build,$(BENCH_OUT)/rtl,$(BENCH_RTL) $(BENCH_TB) tb/iqm_cache_probe.sv)

# Every run of design.json, with the probe's peak occupancy and entries
bench-cache: $(BENCH_OUT)/rtl/obj/bench
	$(BENCH_RUNNER) $< $(BENCH_OUT)/rtl/logs

# A high-water mark at the cache size lets an allocation find every entry
# valid, and the probe must fail the fill run on it
BAD_RTL := $(BENCH_OUT)/bad_rtl
bench-cache-bad:
	mkdir -p $(BAD_RTL)
	sed 's/^\(\s*localparam int HIGH_WATER = \).*;/\1CACHE_ENTRIES;/' rtl/iqm_state_pipe.sv > $(BAD_RTL)/iqm_state_pipe.sv
	grep -q '^\s*localparam int HIGH_WATER = CACHE_ENTRIES;' $(BAD_RTL)/iqm_state_pipe.sv
	$(call bench_build,$(BAD_RTL),$(patsubst rtl/iqm_state_pipe.sv,$(BAD_RTL)/iqm_state_pipe.sv,$(BENCH_RTL)) \
		$(BENCH_TB) tb/iqm_cache_probe.sv)
	! $(BENCH_RUNNER) $(BAD_RTL)/obj/bench $(BAD_RTL)/logs +test=cache_fill
	grep -q 'BENCH FAIL cache_fill at .*: cache allocation with all 17 entries valid' $(BAD_RTL)/logs/run.test=cache_fill.log

# Relisting at full peak takes about two scan passes at one slot in 64,
# which is too long for the sign-off bench
bench-relist: $(BENCH_OUT)/rtl/obj/bench
	$(BENCH_RUNNER) --timeout 1200 $< $(BENCH_OUT)/rtl/logs +test=relist_peak

# The final netlist with the kit's cell models, from random starts. Scan
# ports are held at 0 by the bench.
GATE_NETLIST ?= build/flow/12_final.v
GATE_SEEDS ?= 1 2 3
GATE_TESTS ?= smoke latency
GATE_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_OUT := $(BENCH_OUT)/gates

# The kit has models of its RVT cells alone. The LVT and SLVT cells of the
# netlist are the same logic, so their models are the RVT ones renamed, in
# the build folder. Our scan flop model and the kit's dff.v and empty.v stand
# first, because Verilator keeps the first of two modules of one name and
# cannot read the kit's models of those cells.
bench-gates:
	test -f $(GATE_NETLIST)
	mkdir -p $(GATE_OUT)/cells
	for vt in R L SL; do \
		cat tb/models/asap7_scan_flop.v $(GATE_KIT_CELLS)/dff.v $(GATE_KIT_CELLS)/empty.v \
			$(GATE_KIT_CELLS)/asap7sc7p5t_*.v \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(GATE_OUT)/cells/cells_$$vt.v || exit 1; \
	done
	$(call bench_build,$(GATE_OUT),-DFUNCTIONAL -DUNIT_DELAY= $(GATE_OUT)/cells/cells_*.v $(GATE_NETLIST) $(BENCH_TB))
	$(BENCH_RUNNER) --timeout 3000 $(GATE_OUT)/obj/bench $(GATE_OUT)/logs \
		$(foreach seed,$(GATE_SEEDS),$(foreach test,$(GATE_TESTS),"+test=$(test) +verilator+seed+$(seed) +verilator+rand+reset+2"))
