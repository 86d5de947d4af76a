# Release 1.2's bench with its probes bound in, on 1.2's copy and on 1.1's

ECO12_BENCH_OUT := build/eco12_bench
ECO12_ON_1_1 := build/eco12_on_1_1
ECO12_ON_1_1_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch eco/1_2/bench.patch eco/1_2/model.patch

# The copy's own bench rules, run inside the copy, with their output here
eco12_bench_rules = $(MAKE) --no-print-directory -C $(1)/src -f tb/bench.mk BENCH_OUT=$(CURDIR)/$(2)

.PHONY: eco12-bench-probes eco12-bench-bad

# Every run of the bench, with the request words counted and the cache
# watched
eco12-bench-probes: eco12-src
	$(call eco12_bench_rules,$(ECO12_OUT),$(ECO12_BENCH_OUT)) bench-cache

# Bad input: 1.2's bench and model on release 1.1, whose request generator
# loses the request word of a read merged with a charge. The run must fail,
# every group of merged-read cases must fail on the charge's request word,
# and the probe must find the word decided and never sent.
ECO12_BAD_BENCH = $(CURDIR)/$(ECO12_ON_1_1)/bench
ECO12_BAD_LOG = $(ECO12_BAD_BENCH)/logs/run.test=merged_reads.log

eco12-bench-bad:
	$(MAKE) --no-print-directory ECO_OUT=$(ECO12_ON_1_1) ECO_PATCHES="$(ECO12_ON_1_1_PATCHES)" eco-src
	$(call eco12_bench_rules,$(ECO12_ON_1_1),$(ECO12_ON_1_1)/bench) $(ECO12_BAD_BENCH)/rtl/obj/bench
	cd $(ECO12_ON_1_1)/src && ! python3 tb/bench_runs.py --threads 1 $(ECO12_BAD_BENCH)/rtl/obj/bench \
		$(ECO12_BAD_BENCH)/logs +test=merged_reads
	@status=0; \
	for expected in "QUEUE_STATE read, [0-9]* idle cells" "QUEUE_SELECT read" "QUEUE_BALANCE read" "SATURATIONS read" \
		"QUEUE_STATE read beside a request" "QUEUE_STATE read behind 6 answers" "QUEUE_STATE read behind 7 answers" \
		"QUEUE_STATE read behind 8 answers" "row of reads behind 8 answers" \
		"request words: request of queue [0-9]* decided, not sent"; do \
		case $$expected in \
			request\ words*) pattern="$$expected" ;; \
			*) pattern="$$expected.*: no request word from queue" ;; \
		esac; \
		line=`grep -m 1 "^BENCH FAIL merged_reads at .*: $$pattern" $(ECO12_BAD_LOG)`; \
		if [ -n "$$line" ]; then \
			echo "eco12-bench-bad: failed as it must: $${line#*: }"; \
		else \
			echo "eco12-bench-bad: no failure matching '$$pattern'"; \
			status=1; \
		fi; \
	done; \
	exit $$status
