# Sedge-IQM build: function checks, flow stages and sign-off

SIGNOFF_CONFIG := signoff/sedge_iqm.toml
SIGNOFF_THREADS := 8
FUNCTION_NICE :=

.PHONY: all test ci refmodel bench bench-mutants early reset-x signoff signoff-1.0 signoff-1.0-run signoff-1.0-checks \
	signoff-1.1 signoff-1.1-run signoff-1.1-checks signoff-prepare model clean eco12-function

all: place

include flow/flow.mk
include model/model.mk
include checks/checks.mk
include tb/bench.mk
include eco/eco.mk
include eco/1_2/eco.mk
include eco/1_2/model.mk
include eco/1_2/bench.mk
include eco/1_2/unit.mk
include grade900/grade900.mk

# Reference model
refmodel:
	python3 -m pytest -q model

# Bench, design and lock through signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

bench-mutants:
	$(FUNCTION_NICE) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function

# Four-state reset check under Icarus
reset-x:
	bash tb/run_reset_x.sh

# Constraints and taps on the placed database
early: $(FLOW_OUT)/5_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_THREADS) --out build/signoff/early

# What CI runs on every landing, the function checks of releases 1.1 and
# 1.2 on their patched copies included
ci: refmodel bench-mutants bench-cache bench-cache-bad reset-x gpl flow-check flow-check-bad early grade900-sdc grade900-sdc-bad \
	eco-refmodel eco-bench-mutants eco12-function

# Release 1.2's copy and the grade's copy over it are made once, before the
# checks that read them, since each of them runs on a make of its own. The
# grade adds its compare and the compare's bad input, a few seconds, which
# carry release 1.2's bench over to the grade's ready FIFO. The locked bench,
# coverage and mutants on the grade's sources (make grade900-function, about
# 6 minutes at 4 threads) run in make signoff-900, since CI had 81 s left of
# its 20 minutes.
eco12-function:
	$(MAKE) eco12-src
	$(MAKE) grade900-src
	$(MAKE) -k -j 4 FUNCTION_NICE="$(FUNCTION_NICE)" eco12-refmodel eco12-bench-mutants eco12-bench-probes eco12-bench-bad \
		eco12-unit eco12-unit-bad grade900-compare grade900-compare-bad

# The function runs yield the cores to the flow, which is CI's longest chain
ci: FUNCTION_NICE := nice -n 10

test: ci

# Every result from a clean checkout: release 1.0's flow to GDS and hand-off
# views, then releases 1.1 and 1.2 as engineering changes, each on the final
# database of the release before it. Each release gets the whole sign-off
# run at the release bars and the project's own checks, each seen to fail
# once on a bad input. All of them run, and the target fails if any failed.
# A detailed route of a change peaks near 34 GB and was killed by the kernel
# beside a sign-off run on this 47 GB machine, and so was a check of a
# sign-off run beside another sign-off run. So routes and sign-off runs go
# one at a time, and only steps of about 3 GB go beside them (the own
# checks, the views, synthesis and the compare).
signoff: views
	status=0; \
	$(MAKE) -k -j 2 --output-sync=line signoff-1.0-run signoff-prepare || status=1; \
	$(MAKE) -k -j 2 --output-sync=line eco-gds signoff-1.0-checks || status=1; \
	$(MAKE) -k -j 2 --output-sync=line eco-views eco12-change || status=1; \
	$(MAKE) -k -j 2 --output-sync=line eco12-route signoff-1.1-checks || status=1; \
	$(MAKE) -k -j 2 --output-sync=line signoff-1.1-run eco12-views || status=1; \
	$(MAKE) -k -j 2 --output-sync=line signoff-1.2-run signoff-1.2-checks || status=1; \
	exit $$status

# Release 1.1's change and release 1.2's compare, which needs 1.1's netlist
signoff-prepare:
	$(MAKE) eco-change
	$(MAKE) eco12-compare

signoff-1.0: signoff-1.0-run signoff-1.0-checks

signoff-1.0-run:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS)

signoff-1.0-checks:
	status=0; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-bad || status=1; \
	$(MAKE) -k views-sdc-bad views-lef-bad || status=1; \
	$(MAKE) reset-x || status=1; \
	exit $$status

signoff-1.1-run: signoff-eco-run
signoff-1.1-checks: signoff-eco-checks

clean:
	rm -rf build/*
