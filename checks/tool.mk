# A tool run of the checks, with the flow settings and platform lists in its environment

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

.PHONY: run
run:
	$(COMMAND)
