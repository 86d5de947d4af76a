# Physical flow, from synthesis to the final database and GDS

FLOW_OUT := build/flow
FLOW_THREADS := 6
FLOW_ORFS_HOME = $(abspath $(FLOW_OUT))/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS_HOME)/results/asap7/sedge_iqm/base
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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
eco: $(FLOW_OUT)/11_eco.odb
final: $(FLOW_OUT)/12_final.odb
gds: $(FLOW_OUT)/12_final.gds
views: $(FLOW_OUT)/views/sedge_iqm_fast.lib

# Synthesis by ORFS, which keeps its own dependencies. The result is copied
# only when the netlist changed, so that later stages rerun only then.
$(FLOW_OUT)/1_synth.odb: FORCE
	mkdir -p $(FLOW_OUT)
	$(FLOW_ORFS) synth
	if ! cmp -s $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_OUT)/1_synth.v || [ ! -f $@ ]; then \
		cp -p $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_OUT)/1_synth.v; \
		cp -p $(FLOW_ORFS_RESULTS)/1_synth.odb $@; \
	fi

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.odb flow/floorplan.tcl flow/pins.tcl flow/pin_order.cfg flow/load.tcl flow/config.mk
	$(FLOW_STAGE) STAGE=2_floorplan SCRIPT=flow/floorplan.tcl

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl flow/power_sources.tcl
	$(FLOW_STAGE) STAGE=3_pdn SCRIPT=flow/pdn.tcl

$(FLOW_OUT)/4_scan.odb: $(FLOW_OUT)/3_pdn.odb flow/scan.tcl
	$(FLOW_STAGE) STAGE=4_scan SCRIPT=flow/scan.tcl

$(FLOW_OUT)/5_gpl.odb: $(FLOW_OUT)/4_scan.odb flow/gpl.tcl flow/stitch.tcl constraints/func.sdc
	$(FLOW_STAGE) STAGE=5_gpl SCRIPT=flow/gpl.tcl

$(FLOW_OUT)/6_place.odb: $(FLOW_OUT)/5_gpl.odb flow/place.tcl constraints/func.sdc
	$(FLOW_STAGE) STAGE=6_place SCRIPT=flow/place.tcl
	$(FLOW_STAGE) picture STAGE=6_place_picture SCRIPT=flow/picture.tcl PICTURE_STAGE=6_place

$(FLOW_OUT)/7_cts.odb: $(FLOW_OUT)/6_place.odb flow/cts.tcl
	$(FLOW_STAGE) STAGE=7_cts SCRIPT=flow/cts.tcl

$(FLOW_OUT)/8_repair.odb: $(FLOW_OUT)/7_cts.odb flow/repair.tcl flow/timing_report.tcl constraints/func.sdc
	$(FLOW_STAGE) STAGE=8_repair SCRIPT=flow/repair.tcl

$(FLOW_OUT)/9_grt.odb: $(FLOW_OUT)/8_repair.odb flow/grt.tcl constraints/func.sdc
	$(FLOW_STAGE) STAGE=9_grt SCRIPT=flow/grt.tcl

$(FLOW_OUT)/10_route.odb: $(FLOW_OUT)/9_grt.odb flow/route.tcl
	$(FLOW_STAGE) STAGE=10_route SCRIPT=flow/route.tcl

$(FLOW_OUT)/11_eco.odb: $(FLOW_OUT)/10_route.odb flow/eco.tcl constraints/func.sdc
	$(FLOW_STAGE) STAGE=11_eco SCRIPT=flow/eco.tcl

$(FLOW_OUT)/12_final.odb: $(FLOW_OUT)/11_eco.odb flow/final.tcl constraints/func.sdc
	$(FLOW_STAGE) STAGE=12_final SCRIPT=flow/final.tcl

$(FLOW_OUT)/12_final.gds: $(FLOW_OUT)/12_final.odb
	$(FLOW_STAGE) gds
	$(FLOW_STAGE) picture STAGE=12_final_picture SCRIPT=flow/picture.tcl PICTURE_STAGE=12_final

# Hand-off views, one session for each corner
$(FLOW_OUT)/views/sedge_iqm_fast.lib: $(FLOW_OUT)/12_final.gds flow/views.tcl
	$(FLOW_STAGE) STAGE=13_views_slow SCRIPT=flow/views.tcl VIEW_CORNER=slow
	$(FLOW_STAGE) STAGE=13_views_fast SCRIPT=flow/views.tcl VIEW_CORNER=fast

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
