# Relisting and lost-grant retry at full peak, on release 1.3's copy and on
# release 1.2's RTL

R13_BENCH_OUT := build/r13_bench
R13_BENCH_ON_1_2 := $(R13_BENCH_OUT)/on_1_2
R13_BENCH_RUNS := +test=relist_peak +test=retry_peak

# The copy's own bench rules build the bench with its probes bound in. A run
# stops 20,000 cycles past its bound, so the relisting run takes at most
# about 560,000 cycles (25 s) and the retry run 1,610,000 (70 s).
r13_bench_build = $(MAKE) --no-print-directory -C $(R13_SRC) -f tb/bench.mk BENCH_OUT=$(CURDIR)/$(1) $(2) \
	$(CURDIR)/$(1)/rtl/obj/bench
r13_bench_runs = python3 $(R13_SRC)/tb/bench_runs.py --threads 2 --timeout 600 \
	$(1)/rtl/obj/bench $(1)/logs $(R13_BENCH_RUNS)

.PHONY: r13-bench-relist r13-bench-relist-bad

r13-bench-relist: r13-src
	$(call r13_bench_build,$(R13_BENCH_OUT))
	$(call r13_bench_runs,$(R13_BENCH_OUT))

# Bad input: the same bench on release 1.2's RTL, whose scan gives up its
# reserved slot while the ready FIFO is at its room limit. Both runs must
# fail on their bound.
R13_ON_1_2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO12_OUT)/design.json"))["files"]))')

r13-bench-relist-bad: r13-src
	$(call r13_bench_build,$(R13_BENCH_ON_1_2),BENCH_RTL="$(addprefix $(CURDIR)/,$(R13_ON_1_2_RTL))")
	! $(call r13_bench_runs,$(R13_BENCH_ON_1_2))
	grep -q '^BENCH FAIL relist_peak at .*: [0-9]* of 600 queues sent no descriptor within 525312 cycles of deq_ready rising' \
		$(R13_BENCH_ON_1_2)/logs/run.test=relist_peak.log
	grep -q '^BENCH FAIL retry_peak at .*: [0-9]* of 64 lost grants not asked for again within 1048576 cycles of the request' \
		$(R13_BENCH_ON_1_2)/logs/run.test=retry_peak.log
