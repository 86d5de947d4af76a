# One openroad stage with the flow settings and the platform's lists in its
# environment

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export FLOW_OUT
export STAGE
export VIEW_CORNER
export PICTURE_STAGE
export ECO_INPUT
export ECO_OUTPUT

.PHONY: stage picture
stage:
	mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
		-log $(FLOW_OUT)/logs/$(STAGE).log $(SCRIPT)

picture:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
		-log $(FLOW_OUT)/logs/$(STAGE).log $(SCRIPT) < /dev/null
	test -s $(FLOW_OUT)/reports/$(PICTURE_STAGE).png

# GDS from the final DEF and the cells' layouts. The layout technology's LEF
# paths are made relative to the DEF's folder, so that KLayout finds the vias.
.PHONY: gds
gds:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(KLAYOUT_TECH_FILE) --output $(FLOW_OUT)/klayout.lyt \
		--lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(FLOW_OUT)
	klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(FLOW_OUT)/12_final.def \
		-rd in_files="$(GDS_FILES)" -rd seal_file="" \
		-rd out_file=$(FLOW_OUT)/12_final.gds \
		-rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/logs/10_gds.log 2>&1
	test -s $(FLOW_OUT)/12_final.gds
