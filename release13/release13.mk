# Release 1.3: release 1.2's function with the scan's reserved slot kept at
# full load and no cell between the stages of a synchronizer, implemented
# afresh from synthesis on the block's flow scripts. Its sources are release
# 1.2's patched copy with release 1.3's patches on top.

R13_OUT := build/r13
R13_SRC := $(R13_OUT)/src
R13_FLOW := $(R13_OUT)/flow
R13_PATCHES := release13/rtl.patch release13/bench.patch release13/model.patch release13/murphi.patch
R13_CONFIG := signoff/sedge_iqm_1_3.toml

.PHONY: r13-src

r13-src:
	$(MAKE) --no-print-directory eco12-src
	$(MAKE) --no-print-directory $(R13_OUT)/design.json

# Every hunk must apply exactly. The copy's own scripts read its design.json,
# sign-off the one whose paths lead into the copy from the project's root.
$(R13_OUT)/design.json: $(ECO12_OUT)/design.json $(R13_PATCHES)
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(ECO12_OUT)/src/rtl $(ECO12_OUT)/src/tb $(ECO12_OUT)/src/model $(ECO12_OUT)/src/design.json $(R13_SRC)/
	for patch in $(R13_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(R13_SRC) < $$patch || exit 1; \
	done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(R13_SRC)/\1/#' $(R13_SRC)/design.json > $@.tmp
	! grep -q '"\(rtl\|tb\|model\)/' $@.tmp
	mv $@.tmp $@

# The release's flow: the block's rules and scripts on release 1.3's folder
# and sources
R13_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R13_OUT)/design.json"))["files"]))')
R13_RULES = $(MAKE) --no-print-directory FLOW_OUT=$(R13_FLOW) FLOW_VERILOG_FILES="$(addprefix $(CURDIR)/,$(R13_RTL))"
R13_STAGES := synth floorplan pdn scan gpl place cts repair grt route eco final gds views

.PHONY: $(addprefix r13-,$(R13_STAGES))

$(addprefix r13-,$(R13_STAGES)): r13-%: r13-src
	$(R13_RULES) $*

include release13/bench.mk
include release13/model.mk
include release13/checks.mk

# Function checks on the release's copy
.PHONY: r13-function r13-reset-x

r13-function: r13-src
	$(FUNCTION_NICE) signoff run $(R13_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
		--out build/signoff/r13_function

r13-reset-x: r13-src
	sh $(R13_SRC)/tb/run_reset_x.sh

# Floorplan and scan targets and the early sign-off on the placed database
.PHONY: r13-flow-check r13-flow-check-bad r13-early

r13-flow-check r13-flow-check-bad: r13-%: r13-gpl
	$(R13_RULES) $*

r13-early: r13-gpl
	signoff run $(R13_CONFIG) --early $(R13_FLOW)/5_gpl.odb -j $(SIGNOFF_THREADS) --out build/signoff/r13_early

# The project's own checks on the final database, and the views' bad inputs
R13_CHECKS = $(MAKE) --no-print-directory CHECK_OUT=$(R13_OUT)/checks CHECK_ODB=$(R13_FLOW)/12_final.odb \
	CHECK_SPEF=$(R13_FLOW)/12_final.spef CHECK_FLOORPLAN_ODB=$(R13_FLOW)/2_floorplan.odb \
	CHECK_STITCH_REPORT=$(R13_FLOW)/reports/scan_chains.txt

.PHONY: r13-checks r13-checks-bad r13-views-bad r13-pins r13-pins-bad

r13-checks:
	$(R13_CHECKS) -k checks

r13-checks-bad:
	$(R13_CHECKS) -k checks-bad

r13-views-bad:
	$(R13_RULES) -k views-sdc-bad views-lef-bad

# Outline, pins and pin order against release 1.2's. The reference is an
# extract of 1.2's abstract, committed, since this build makes no 1.2 database.
R13_PINS_REFERENCE := grade900/pins_1_2.txt

r13-pins:
	python3 grade900/lef_pins.py --lef $(R13_FLOW)/views/sedge_iqm.lef --reference $(R13_PINS_REFERENCE) \
		--name "release 1.2's"
	cmp $(R13_FLOW)/views/pin_order.cfg flow/pin_order.cfg
	@echo "r13-pins: the pin order equals release 1.2's"

# core_clk's pin moved by one track must fail the compare
r13-pins-bad:
	mkdir -p $(R13_OUT)/bad
	sed 's/^\(        RECT  \)211.392 0 211.416 0.192 ;$$/\1211.536 0 211.56 0.192 ;/' $(R13_FLOW)/views/sedge_iqm.lef \
		> $(R13_OUT)/bad/sedge_iqm.lef
	test `diff $(R13_FLOW)/views/sedge_iqm.lef $(R13_OUT)/bad/sedge_iqm.lef | grep -c '^>'` -eq 1
	! python3 grade900/lef_pins.py --lef $(R13_OUT)/bad/sedge_iqm.lef --reference $(R13_PINS_REFERENCE) \
		> $(R13_OUT)/bad/pins.log 2>&1
	grep -q '^FAIL lef_pins: .*: 2 lines of outline and pins differ from the reference$$' $(R13_OUT)/bad/pins.log
	@echo "r13-pins-bad: the moved pin fails the compare"

# Sign-off at the release bars. A development run that writes the release's
# row of runs/signoff.csv gives R13_SIGNOFF_FLAGS=--record on make's command
# line.
R13_SIGNOFF_FLAGS := --release

.PHONY: signoff-1.3 signoff-1.3-run signoff-1.3-checks

signoff-1.3: r13-views
	status=0; \
	$(MAKE) -k -j 2 --output-sync=line signoff-1.3-run signoff-1.3-checks || status=1; \
	exit $$status

signoff-1.3-run: r13-views
	signoff run $(R13_CONFIG) $(R13_SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

signoff-1.3-checks: r13-views
	status=0; \
	$(MAKE) r13-checks || status=1; \
	$(MAKE) r13-checks-bad || status=1; \
	$(MAKE) -k r13-views-bad r13-pins r13-pins-bad r13-sync-stages r13-sync-stages-bad r13-reset-x || status=1; \
	$(MAKE) -k r13-bench-relist r13-bench-relist-bad || status=1; \
	exit $$status
