# Sedge-IQM build: function checks, flow stages and sign-off

SIGNOFF_CONFIG := signoff/sedge_iqm.toml
SIGNOFF_THREADS := 8
FUNCTION_NICE :=

.PHONY: all test ci r13-ci-flow refmodel bench bench-mutants early reset-x signoff signoff-1.0 signoff-1.0-run signoff-1.0-checks \
	model clean

all: r13-place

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
include release13/release13.mk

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

# What CI runs on every landing: release 1.3's function checks on its
# patched copy, the relisting and retry runs at full peak with their bad
# input, its flow through global placement and the checks on the placed
# database. The copy is made once, before the checks that read it.
ci:
	$(MAKE) r13-src
	$(MAKE) -k -j 6 FUNCTION_NICE="nice -n 10" r13-refmodel r13-function r13-reset-x r13-bench-relist r13-bench-relist-bad \
		r13-ci-flow

r13-ci-flow:
	$(MAKE) r13-gpl
	$(MAKE) -k r13-flow-check r13-flow-check-bad r13-early

test: ci

# Every result from a clean checkout: release 1.3 from synthesis to GDS and
# the hand-off views, its whole sign-off run at the release bars and the
# project's own checks, each seen to fail once on a bad input. All of them
# run, and the target fails if any failed.
signoff: signoff-1.3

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

clean:
	rm -rf build/*
