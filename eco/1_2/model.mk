# Release 1.2's state pipeline model, run from the patched copy of the sources

ECO12_MODEL = $(ECO12_OUT)/src/model/murphi
ECO12_MODEL_BUILD := build/model12

.PHONY: eco12-model eco12-model-l1

# Release 1.2's lane rule: no error and every cover reached
eco12-model: eco12-src
	sh $(ECO12_MODEL)/check_model.sh $(ECO12_MODEL)/state_pipeline.m $(ECO12_MODEL_BUILD)

# Release 1.1's lane rule must lose the merged read's request word. One
# thread, so that the counterexample is always the same one.
eco12-model-l1: eco12-src
	mkdir -p $(ECO12_MODEL_BUILD)
	sed -f $(ECO12_MODEL)/lanes_1_1.sed $(ECO12_MODEL)/state_pipeline.m > $(ECO12_MODEL_BUILD)/state_pipeline_1_1.m
	test $$(diff $(ECO12_MODEL)/state_pipeline.m $(ECO12_MODEL_BUILD)/state_pipeline_1_1.m | grep -c '^>') \
		-eq $$(grep -c '^s/' $(ECO12_MODEL)/lanes_1_1.sed)
	MODEL_THREADS=1 sh $(ECO12_MODEL)/check_model.sh $(ECO12_MODEL_BUILD)/state_pipeline_1_1.m $(ECO12_MODEL_BUILD) \
		"request FIFO words differ from the words decided at U and C"
