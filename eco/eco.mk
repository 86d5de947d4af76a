# Release 1.1: the LATE_GRANTS counter, built as an engineering change on
# release 1.0's final database. The released sources stay as they are, and
# the change's patches apply to a copy of them. Release 1.2 runs the same
# rules on 1.1's final database, with the variables below set on a make of
# its own (eco/1_2/eco.mk).

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_FLOW := $(ECO_OUT)/flow
ECO_CONFIG := signoff/sedge_iqm_eco.toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch
ECO_BASE := $(FLOW_OUT)
ECO_BASE_RELEASE := 1.0
ECO_PREFIX := eco_
ECO_PICTURE_UNITS := u_config u_state_pipe
ECO_FUNCTION_OUT := build/signoff/eco_function
ECO_COMPARE_CONFLICTS := 1000000
ECO_EXCEPT_REASON := Release 1.1 adds the LATE_GRANTS registers to the core clock tree and removes the released gates that fed only the registers whose next state it changes
ECO_SOURCES := design.json $(shell find rtl tb model -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)
ECO_ORFS_HOME = $(abspath $(ECO_FLOW))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_HOME)/results/asap7/sedge_iqm/base

# The ECO's own repair works only on what the change breaks. The released
# design has 7.6 ps of setup and 5.9 ps of hold at sign-off, so margins of
# 5 ps leave every path of the release alone.
ECO_STAGE = $(MAKE) --no-print-directory -f flow/stage.mk FLOW_OUT=$(ECO_FLOW) FLOW_THREADS=$(FLOW_THREADS) \
	ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5

.PHONY: eco-src eco-synth eco-compare eco-change eco-route eco-final eco-gds eco-views eco-bench-mutants eco-refmodel \
	eco-checks eco-checks-bad eco-reset-x eco-compare-bad signoff-eco signoff-eco-run signoff-eco-checks

eco-src: $(ECO_OUT)/design.json
eco-synth: $(ECO_FLOW)/1_synth.odb
eco-compare: $(ECO_FLOW)/reports/changed_registers.txt
eco-change: $(ECO_FLOW)/reports/10_change.tcl
eco-route: $(ECO_FLOW)/10_route.odb

# Patched copy of the released sources, in which every hunk must apply
# exactly. The copy's own scripts read its design.json; sign-off reads a
# second one whose paths lead into the copy from the project's root.
$(ECO_OUT)/design.json: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@.tmp
	! grep -q '"\(rtl\|tb\|model\)/' $@.tmp
	mv $@.tmp $@

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_OUT)/design.json"))["files"]))')

eco-refmodel: $(ECO_OUT)/design.json
	python3 -m pytest -q $(ECO_SRC)/model

eco-bench-mutants: $(ECO_OUT)/design.json
	$(FUNCTION_NICE) signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
		--out $(ECO_FUNCTION_OUT)

# The ECO's stages, unless this make runs the release's rules on the ECO's
# folder (below), where they would name the same files
ifneq ($(FLOW_OUT),$(ECO_FLOW))

# Synthesis of the patched RTL with the release's settings. The result is
# copied only when the netlist changed, so that later stages rerun only then.
# ORFS runs serially, for the reason given at FLOW_ORFS in flow/flow.mk.
$(ECO_FLOW)/1_synth.odb: $(ECO_OUT)/design.json flow/config.mk flow/synth_arrays.tcl
	mkdir -p $(ECO_FLOW)
	$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO_ORFS_HOME) NUM_CORES=$(FLOW_THREADS) \
		FLOW_VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" synth
	if ! cmp -s $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_FLOW)/1_synth.v || [ ! -f $@ ]; then \
		cp -p $(ECO_ORFS_RESULTS)/1_2_yosys.v $(ECO_FLOW)/1_synth.v; \
		cp -p $(ECO_ORFS_RESULTS)/1_synth.odb $@; \
	fi

# Registers whose next state the patch changes, by a combinational compare of
# the two synthesized netlists cut open at their registers
ECO_COMPARE := $(ECO_OUT)/compare
ECO_CELLS := $(ECO_OUT)/checks/scan_flush/cells.v
cut_netlist = mkdir -p $(ECO_COMPARE) && openroad -python -no_init eco/cut_netlist.py $(1) $(2) > $(2).log 2>&1 || \
	{ tail -n 5 $(2).log; exit 1; }

# The cells' logic, as the scan flush check reads it, in the ECO's own folder
# so that release 1.0's checks beside it do not write the same file
ifneq ($(CHECK_OUT),$(ECO_OUT)/checks)
$(ECO_CELLS): checks/checks.mk
	$(MAKE) --no-print-directory CHECK_OUT=$(ECO_OUT)/checks $@
endif

$(ECO_COMPARE)/released.v: $(ECO_BASE)/1_synth.odb eco/cut_netlist.py
	$(call cut_netlist,$<,$@)

# Registers that synthesis named otherwise take their released names
$(ECO_FLOW)/1_synth_matched.odb: $(ECO_BASE)/1_synth.odb $(ECO_FLOW)/1_synth.odb eco/match_registers.py
	mkdir -p $(ECO_FLOW)/reports
	openroad -python -no_init eco/match_registers.py $(ECO_BASE)/1_synth.odb $(ECO_FLOW)/1_synth.odb $@ \
		$(ECO_FLOW)/reports/matched_registers.txt

$(ECO_COMPARE)/patched.v: $(ECO_FLOW)/1_synth_matched.odb eco/cut_netlist.py
	$(call cut_netlist,$<,$@)

$(ECO_FLOW)/reports/changed_registers.txt: $(ECO_COMPARE)/released.v $(ECO_COMPARE)/patched.v $(ECO_CELLS) eco/changed_registers.py
	mkdir -p $(ECO_FLOW)/reports
	python3 eco/changed_registers.py --cells $(ECO_CELLS) --released $(ECO_COMPARE)/released.v \
		--patched $(ECO_COMPARE)/patched.v --work $(ECO_COMPARE)/miter --conflicts $(ECO_COMPARE_CONFLICTS) --out $@.tmp
	mv $@.tmp $@

# The released final database and extraction, where the change starts
$(ECO_FLOW)/10_start.odb: $(ECO_BASE)/12_final.odb
	mkdir -p $(ECO_FLOW)
	cp -p $(ECO_BASE)/12_final.spef $(ECO_FLOW)/10_start.spef
	cp -p $< $@

# Released pins that the changed cones read, and their setup slack
ECO_NETLISTS = --released-synth $(ECO_BASE)/1_synth.odb --patched-synth $(ECO_FLOW)/1_synth_matched.odb \
	--changed $(ECO_FLOW)/reports/changed_registers.txt

$(ECO_FLOW)/reports/10_boundary.txt: $(ECO_BASE)/1_synth.odb $(ECO_FLOW)/1_synth_matched.odb \
		$(ECO_FLOW)/reports/changed_registers.txt eco/netlist_change.py
	openroad -python -no_init eco/netlist_change.py $(ECO_NETLISTS) --boundary-out $@

$(ECO_FLOW)/reports/10_boundary_slack.txt: $(ECO_FLOW)/reports/10_boundary.txt $(ECO_FLOW)/10_start.odb eco/boundary_slack.tcl
	$(ECO_STAGE) STAGE=10_boundary_slack SCRIPT=eco/boundary_slack.tcl

# The changed registers' cones, as edits of the released final database
$(ECO_FLOW)/reports/10_change.tcl: $(ECO_FLOW)/10_start.odb $(ECO_FLOW)/reports/10_boundary_slack.txt
	mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	openroad -python -no_init eco/netlist_change.py $(ECO_NETLISTS) \
		--boundary-slack $(ECO_FLOW)/reports/10_boundary_slack.txt \
		--routed $(ECO_FLOW)/10_start.odb --stitch-report $(ECO_BASE)/reports/scan_chains.txt \
		--prefix $(ECO_PREFIX) --edits $@.tmp --stitch-out $(ECO_FLOW)/reports/scan_chains.txt \
		--report $(ECO_FLOW)/reports/10_change.txt > $(ECO_FLOW)/logs/10_change.log 2>&1 || \
		{ tail -n 20 $(ECO_FLOW)/logs/10_change.log; exit 1; }
	mv $@.tmp $@

# Exceptions of the [frozen] check, which the sign-off compares with the
# committed copy in signoff/
$(ECO_FLOW)/reports/frozen_except.toml: $(ECO_FLOW)/reports/10_change.tcl eco/frozen_except.py
	python3 eco/frozen_except.py --reason "$(ECO_EXCEPT_REASON)" $(ECO_FLOW)/reports/10_change.txt $@

$(ECO_FLOW)/10_route.odb: $(ECO_FLOW)/reports/10_change.tcl eco/place_route.tcl flow/eco_split_pins.py eco/picture.tcl
	$(ECO_STAGE) STAGE=10_change_route SCRIPT=eco/place_route.tcl
	ECO_PREFIX=$(ECO_PREFIX) ECO_PICTURE_UNITS="$(ECO_PICTURE_UNITS)" \
		$(ECO_STAGE) picture STAGE=10_change_picture SCRIPT=eco/picture.tcl PICTURE_STAGE=10_change_cells

# A gate of the patched netlist turned into another must show up as a changed
# register that the patch does not touch
eco-compare-bad: $(ECO_FLOW)/reports/changed_registers.txt
	mkdir -p $(ECO_COMPARE)/bad
	awk '!done && /^  AND2x2_ASAP7_75t_R / { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' $(ECO_COMPARE)/patched.v \
		> $(ECO_COMPARE)/bad/patched.v
	cp $(ECO_COMPARE)/patched.v.ports $(ECO_COMPARE)/bad/patched.v.ports
	test `diff $(ECO_COMPARE)/patched.v $(ECO_COMPARE)/bad/patched.v | grep -c '^>'` -eq 1
	python3 eco/changed_registers.py --cells $(ECO_CELLS) --released $(ECO_COMPARE)/released.v \
		--patched $(ECO_COMPARE)/bad/patched.v --work $(ECO_COMPARE)/bad/miter --conflicts $(ECO_COMPARE_CONFLICTS) \
		--out $(ECO_COMPARE)/bad/changed.txt
	test `comm -13 $< $(ECO_COMPARE)/bad/changed.txt | wc -l` -ge 1
	@echo "eco-compare-bad: the altered gate shows `comm -13 $< $(ECO_COMPARE)/bad/changed.txt | wc -l` more changed registers"

endif

# Repair at the sign-off corners, fill and the final database, with the
# release's own scripts
ifneq ($(FLOW_OUT),$(ECO_FLOW))
# With nothing to repair the ECO stage copies the routed database, and Tcl's
# copy keeps only whole seconds of its time, which a later make would take
# for a stale database
$(ECO_FLOW)/11_eco.odb: $(ECO_FLOW)/10_route.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_split_pins.py constraints/func.sdc
	$(ECO_STAGE) STAGE=11_eco_extract SCRIPT=flow/eco_extract.tcl
	$(ECO_STAGE) STAGE=11_eco SCRIPT=flow/eco.tcl
	touch $@

$(ECO_FLOW)/12_final.odb: $(ECO_FLOW)/11_eco.odb flow/final.tcl constraints/func.sdc
	$(ECO_STAGE) STAGE=12_final SCRIPT=flow/final.tcl

$(ECO_FLOW)/12_final.gds: $(ECO_FLOW)/12_final.odb
	$(ECO_STAGE) gds
	$(ECO_STAGE) picture STAGE=12_final_picture SCRIPT=flow/picture.tcl PICTURE_STAGE=12_final
endif

eco-final: $(ECO_FLOW)/12_final.odb
eco-gds: $(ECO_FLOW)/12_final.gds

# The views come from the release's own rules, run on the ECO's folder with
# its final database taken as it stands, and are made again whole when that
# database changes
ECO_RELEASE_RULES = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW) -o $(ECO_FLOW)/12_final.odb \
	-o $(ECO_FLOW)/12_final.gds

$(ECO_FLOW)/views/built: $(ECO_FLOW)/12_final.gds
	rm -rf $(ECO_FLOW)/views $(ECO_FLOW)/13_views
	$(ECO_RELEASE_RULES) views
	touch $@

eco-views: $(ECO_FLOW)/views/built $(ECO_FLOW)/reports/frozen_except.toml
	cmp $(ECO_BASE)/views/sedge_iqm.lef $(ECO_FLOW)/views/sedge_iqm.lef
	cmp $(ECO_BASE)/views/pin_order.cfg $(ECO_FLOW)/views/pin_order.cfg
	@echo "eco: the ECO's LEF and pin order equal release $(ECO_BASE_RELEASE)'s"

# The project's own checks on the ECO's database and patched RTL
ECO_CHECKS = $(MAKE) --no-print-directory CHECK_OUT=$(ECO_OUT)/checks CHECK_ODB=$(ECO_FLOW)/12_final.odb \
	CHECK_SPEF=$(ECO_FLOW)/12_final.spef CHECK_STITCH_REPORT=$(ECO_FLOW)/reports/scan_chains.txt

eco-checks:
	$(ECO_CHECKS) -k checks

eco-checks-bad:
	status=0; \
	$(ECO_CHECKS) -k checks-bad || status=1; \
	$(MAKE) eco-compare-bad || status=1; \
	exit $$status

eco-reset-x: $(ECO_OUT)/design.json
	sh $(ECO_SRC)/tb/run_reset_x.sh

# The change's sign-off, at the release bars, and its own checks: release
# 1.1's in make signoff, and 1.2's on its own make
signoff-1.1: signoff-eco
signoff-eco: eco-views
	status=0; \
	$(MAKE) signoff-eco-run || status=1; \
	$(MAKE) signoff-eco-checks || status=1; \
	exit $$status

signoff-eco-run: eco-views
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_THREADS)

signoff-eco-checks: eco-views
	status=0; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-checks-bad || status=1; \
	$(ECO_RELEASE_RULES) -k views-sdc-bad views-lef-bad || status=1; \
	$(MAKE) eco-reset-x || status=1; \
	exit $$status
