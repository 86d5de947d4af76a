# Physical flow, from synthesis to the final database and GDS

FLOW_OUT := build/flow
# Each mode's constraints. A speed grade names its own functional file here
# and in FLOW_SDC, which the stages read.
FLOW_SDC_func := constraints/func.sdc
FLOW_SDC_shift := constraints/shift.sdc
# Results repeat exactly only at one thread count; the routes were made at 8.
FLOW_THREADS := 8
FLOW_ORFS_HOME = $(abspath $(FLOW_OUT))/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS_HOME)/results/asap7/sedge_iqm/base
# ORFS runs serially: its rule for 1_2_yosys.v and 1_2_yosys.sdc names two
# targets of one recipe, so a parallel make (CI's -j 6 reaches here through
# the job server) starts two synthesis runs into one results folder, and one
# reads the mem.json that the other is writing.
FLOW_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_ORFS_HOME) NUM_CORES=$(FLOW_THREADS)
FLOW_STAGE = $(MAKE) --no-print-directory -f flow/stage.mk FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: synth floorplan pdn scan gpl place cts repair grt route eco final gds views flow-check flow-check-bad

synth: $(FLOW_OUT)/1_synth.odb
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
scan: $(FLOW_OUT)/4_scan.odb
gpl: $(FLOW_OUT)/5_gpl.odb
place: $(FLOW_OUT)/6_place.odb
cts: $(FLOW_OUT)/7_cts.odb
repair: $(FLOW_OUT)/8_repair.odb
grt: $(FLOW_OUT)/9_grt.odb
route: $(FLOW_OUT)/10_route.odb
eco: $(FLOW_OUT)/11_eco2.odb
final: $(FLOW_OUT)/12_final.odb
gds: $(FLOW_OUT)/12_final.gds

# Synthesis by ORFS, which keeps its own dependencies. The result is copied
# only when the netlist changed, so that later stages rerun only then.
$(FLOW_OUT)/1_synth.odb: FORCE
	mkdir -p $(FLOW_OUT)
	$(FLOW_ORFS) synth
	if ! cmp -s $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_OUT)/1_synth.v || [ ! -f $@ ]; then \
		cp -p $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_OUT)/1_synth.v; \
		cp -p $(FLOW_ORFS_RESULTS)/1_synth.odb $@; \
	fi

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.odb flow/floorplan.tcl flow/fences.tcl flow/pins.tcl flow/pin_order.cfg flow/load.tcl flow/config.mk
	$(FLOW_STAGE) STAGE=2_floorplan SCRIPT=flow/floorplan.tcl

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl flow/power_sources.tcl
	$(FLOW_STAGE) STAGE=3_pdn SCRIPT=flow/pdn.tcl

$(FLOW_OUT)/4_scan.odb: $(FLOW_OUT)/3_pdn.odb flow/scan.tcl
	$(FLOW_STAGE) STAGE=4_scan SCRIPT=flow/scan.tcl

$(FLOW_OUT)/5_gpl.odb: $(FLOW_OUT)/4_scan.odb flow/gpl.tcl flow/fences.tcl flow/stitch.tcl $(FLOW_SDC_func)
	$(FLOW_STAGE) STAGE=5_gpl SCRIPT=flow/gpl.tcl

$(FLOW_OUT)/6_place.odb: $(FLOW_OUT)/5_gpl.odb flow/place.tcl flow/fences.tcl $(FLOW_SDC_func)
	$(FLOW_STAGE) STAGE=6_place SCRIPT=flow/place.tcl
	$(FLOW_STAGE) picture STAGE=6_place_picture SCRIPT=flow/picture.tcl PICTURE_STAGE=6_place

$(FLOW_OUT)/7_cts.odb: $(FLOW_OUT)/6_place.odb flow/cts.tcl flow/clock_balance.tcl
	$(FLOW_STAGE) STAGE=7_cts SCRIPT=flow/cts.tcl

$(FLOW_OUT)/8_repair.odb: $(FLOW_OUT)/7_cts.odb flow/repair.tcl flow/timing_report.tcl $(FLOW_SDC_func)
	$(FLOW_STAGE) STAGE=8_repair SCRIPT=flow/repair.tcl

$(FLOW_OUT)/9_grt.odb: $(FLOW_OUT)/8_repair.odb flow/grt.tcl flow/clock_balance.tcl flow/config.mk $(FLOW_SDC_func)
	$(FLOW_STAGE) STAGE=9_grt SCRIPT=flow/grt.tcl

$(FLOW_OUT)/10_route.odb: $(FLOW_OUT)/9_grt.odb flow/route.tcl
	$(FLOW_STAGE) STAGE=10_route SCRIPT=flow/route.tcl

# ECO pass: extraction, then repair and route, from one stage to the next
ECO_SCRIPTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_split_pins.py $(FLOW_SDC_func)
eco_pass = $(FLOW_STAGE) STAGE=$(2)_extract SCRIPT=flow/eco_extract.tcl ECO_INPUT=$(1) ECO_OUTPUT=$(2) && \
	$(FLOW_STAGE) STAGE=$(2) SCRIPT=flow/eco.tcl ECO_INPUT=$(1) ECO_OUTPUT=$(2)

$(FLOW_OUT)/11_eco.odb: $(FLOW_OUT)/10_route.odb $(ECO_SCRIPTS)
	$(call eco_pass,10_route,11_eco)

# The first pass judges the nets that it changes on placement estimates, and
# the route after it took back 24 ps on release 1.3's development run, so a
# second pass repairs what that route left, on a fresh extraction. A pass
# with nothing to repair passes its input on unchanged.
$(FLOW_OUT)/11_eco2.odb: $(FLOW_OUT)/11_eco.odb $(ECO_SCRIPTS)
	$(call eco_pass,11_eco,11_eco2)

$(FLOW_OUT)/12_final.odb: $(FLOW_OUT)/11_eco2.odb flow/final.tcl $(FLOW_SDC_func)
	$(FLOW_STAGE) STAGE=12_final SCRIPT=flow/final.tcl

$(FLOW_OUT)/12_final.gds: $(FLOW_OUT)/12_final.odb
	$(FLOW_STAGE) gds
	$(FLOW_STAGE) picture STAGE=12_final_picture SCRIPT=flow/picture.tcl PICTURE_STAGE=12_final

# Hand-off views of the final database. The constraints are generated from
# the project's and compared with them on the netlist before any timing model
# is made from them, and each model is written in a session of its own.
VIEWS = $(FLOW_OUT)/views
VIEW_WORK = $(FLOW_OUT)/13_views
VIEW_FILES = sedge_iqm.gds sedge_iqm.lef sedge_iqm.v \
	sedge_iqm_slow.spef sedge_iqm_typical.spef sedge_iqm_fast.spef \
	sedge_iqm_func.sdc sedge_iqm_shift.sdc \
	sedge_iqm_func_slow.lib sedge_iqm_func_typical.lib sedge_iqm_func_fast.lib \
	sedge_iqm_shift_slow.lib sedge_iqm_shift_fast.lib \
	pin_order.cfg gray_bus.txt

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	ls -l $^

$(VIEWS)/sedge_iqm.gds: $(FLOW_OUT)/12_final.gds
	mkdir -p $(VIEWS)
	cp -p $< $@

$(VIEWS)/sedge_iqm.v: $(FLOW_OUT)/12_final.odb
	mkdir -p $(VIEWS)
	cp -p $(FLOW_OUT)/12_final.v $@

# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction.
$(VIEWS)/sedge_iqm_%.spef: $(FLOW_OUT)/12_final.odb
	mkdir -p $(VIEWS)
	cp -p $(FLOW_OUT)/12_final.spef $@

$(VIEWS)/sedge_iqm.lef: $(FLOW_OUT)/12_final.odb flow/abstract.tcl
	$(FLOW_STAGE) STAGE=13_abstract SCRIPT=flow/abstract.tcl

# An abstract that lost one VDD strap on the top layer must fail the check
.PHONY: views-lef-bad
views-lef-bad: $(VIEWS)/sedge_iqm.lef
	mkdir -p $(VIEW_WORK)
	awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ +RECT / && !done { done = 1; next } { print }' $< > $(VIEW_WORK)/bad.lef
	test `grep -c RECT $(VIEW_WORK)/bad.lef` -eq `expr $$(grep -c RECT $<) - 1`
	! $(FLOW_STAGE) STAGE=13_abstract_bad SCRIPT=flow/abstract.tcl VIEW_LEF=$(VIEW_WORK)/bad.lef > $(VIEW_WORK)/bad_lef.log 2>&1
	grep 'abstract: pin VDD has [0-9]* shapes on M9, and the database [0-9]* straps there' $(VIEW_WORK)/bad_lef.log

$(VIEWS)/sedge_iqm_func.sdc: $(FLOW_SDC_func)
$(VIEWS)/sedge_iqm_shift.sdc: $(FLOW_SDC_shift)
$(VIEWS)/sedge_iqm_%.sdc: $(FLOW_OUT)/12_final.odb flow/handoff_sdc.tcl flow/view_setup.tcl
	$(FLOW_STAGE) STAGE=13_sdc_$* SCRIPT=flow/handoff_sdc.tcl VIEW_MODE=$* VIEW_CONSTRAINTS=$(FLOW_SDC_$*)

# Worst slack and write_sdc of the project's constraints, then of the hand-off
# file, on the netlist and SPEF of the views
VIEW_CHECK_INPUTS = $(VIEWS)/sedge_iqm.v $(VIEWS)/sedge_iqm_slow.spef $(VIEWS)/sedge_iqm_fast.spef \
	flow/handoff_sdc_check.tcl flow/view_setup.tcl

$(VIEW_WORK)/sdc_check_%.txt: $(VIEWS)/sedge_iqm_%.sdc $(VIEW_CHECK_INPUTS)
	$(FLOW_STAGE) STAGE=13_sdc_check_$*_project SCRIPT=flow/handoff_sdc_check.tcl VIEW_MODE=$* \
		VIEW_SDC=$(FLOW_SDC_$*) VIEW_RESULT=$(VIEW_WORK)/sdc_project_$*.txt
	$(FLOW_STAGE) STAGE=13_sdc_check_$* SCRIPT=flow/handoff_sdc_check.tcl VIEW_MODE=$* \
		VIEW_SDC=$< VIEW_RESULT=$@ VIEW_REFERENCE=$(VIEW_WORK)/sdc_project_$*.txt

# A hand-off file without its case analysis on scan_en must fail the check
.PHONY: views-sdc-bad
views-sdc-bad: $(VIEW_WORK)/sdc_check_func.txt
	grep -v '^set_case_analysis 0 \[get_ports {scan_en}\]$$' $(VIEWS)/sedge_iqm_func.sdc > $(VIEW_WORK)/bad_func.sdc
	test `wc -l < $(VIEW_WORK)/bad_func.sdc` -eq `expr $$(wc -l < $(VIEWS)/sedge_iqm_func.sdc) - 1`
	! $(FLOW_STAGE) STAGE=13_sdc_check_bad SCRIPT=flow/handoff_sdc_check.tcl VIEW_MODE=func \
		VIEW_SDC=$(VIEW_WORK)/bad_func.sdc VIEW_RESULT=$(VIEW_WORK)/bad/sdc_check_func.txt \
		VIEW_REFERENCE=$(VIEW_WORK)/sdc_project_func.txt > $(VIEW_WORK)/bad_sdc.log 2>&1
	grep "^FAIL handoff_sdc_check: func: write_sdc of the project's constraints gives 'set_case_analysis 0 \\[get_ports {scan_en}\\]'" $(VIEW_WORK)/bad_sdc.log

$(VIEWS)/sedge_iqm_func_slow.lib $(VIEWS)/sedge_iqm_func_typical.lib $(VIEWS)/sedge_iqm_func_fast.lib: \
		$(VIEWS)/sedge_iqm_func_%.lib: $(VIEW_WORK)/sdc_check_func.txt $(VIEWS)/sedge_iqm_%.spef flow/views.tcl flow/view_setup.tcl
	$(FLOW_STAGE) STAGE=13_views_func_$* SCRIPT=flow/views.tcl VIEW_MODE=func VIEW_CORNER=$*

$(VIEWS)/sedge_iqm_shift_slow.lib $(VIEWS)/sedge_iqm_shift_fast.lib: \
		$(VIEWS)/sedge_iqm_shift_%.lib: $(VIEW_WORK)/sdc_check_shift.txt $(VIEWS)/sedge_iqm_%.spef flow/views.tcl flow/view_setup.tcl
	$(FLOW_STAGE) STAGE=13_views_shift_$* SCRIPT=flow/views.tcl VIEW_MODE=shift VIEW_CORNER=$*

$(VIEWS)/pin_order.cfg: flow/pin_order.cfg
	mkdir -p $(VIEWS)
	cp -p $< $@

# The Gray-bus report goes with the views whether the check passes or not
$(VIEWS)/gray_bus.txt: $(FLOW_OUT)/12_final.odb checks/gray_bus.tcl
	mkdir -p $(VIEWS)
	$(MAKE) --no-print-directory check-gray-bus CHECK_OUT=$(VIEW_WORK)/checks CHECK_THREADS=$(FLOW_THREADS) \
		CHECK_ODB=$(FLOW_OUT)/12_final.odb CHECK_SPEF=$(FLOW_OUT)/12_final.spef || \
		{ cp $(VIEW_WORK)/checks/gray_bus.txt $(VIEWS)/gray_bus_failed.txt; exit 1; }
	cp $(VIEW_WORK)/checks/gray_bus.txt $@

# Floorplan and scan targets on the globally placed design
flow-check: $(FLOW_OUT)/5_gpl.odb
	openroad -no_splash -exit -python flow/check_floorplan.py \
		--floorplan $(FLOW_OUT)/2_floorplan.odb --placed $< \
		--settings flow/config.mk --pins flow/pin_order.cfg

# The same check on the settings with signals up to M8 must fail, and say why
flow-check-bad: $(FLOW_OUT)/5_gpl.odb
	sed 's/^export MAX_ROUTING_LAYER = M7$$/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(FLOW_OUT)/bad_layer.mk
	grep -q '^export MAX_ROUTING_LAYER = M8$$' $(FLOW_OUT)/bad_layer.mk
	! openroad -no_splash -exit -python flow/check_floorplan.py \
		--floorplan $(FLOW_OUT)/2_floorplan.odb --placed $< \
		--settings $(FLOW_OUT)/bad_layer.mk --pins flow/pin_order.cfg > $(FLOW_OUT)/flow_check_bad.log 2>&1
	grep -q 'signals route on M2 to M8' $(FLOW_OUT)/flow_check_bad.log

FORCE:
