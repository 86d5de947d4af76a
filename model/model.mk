# Murphi models of the queue protocol and the state pipeline (rumur)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

export MODEL_THREADS MODEL_TIMEOUT

.PHONY: model model-faults

# Each run must end clean within MODEL_TIMEOUT seconds, release 1.2's
# pipeline model must find the lost request word under release 1.1's rule,
# and release 1.3's pipeline model runs its scan rule
model: $(MODEL_BUILD)/state_pipeline_pressure.m eco12-model eco12-model-l1 r13-model
	sh $(MODEL_SOURCE)/check_model.sh $(MODEL_SOURCE)/queue_messages.m $(MODEL_BUILD)
	sh $(MODEL_SOURCE)/check_model.sh $(MODEL_SOURCE)/state_pipeline.m $(MODEL_BUILD)
	sh $(MODEL_SOURCE)/check_model.sh $(MODEL_BUILD)/state_pipeline_pressure.m $(MODEL_BUILD)

# Generated from state_pipeline.m by pressure.sed
$(MODEL_BUILD)/state_pipeline_pressure.m: $(MODEL_SOURCE)/state_pipeline.m $(MODEL_SOURCE)/pressure.sed
	mkdir -p $(MODEL_BUILD)
	sed -f $(MODEL_SOURCE)/pressure.sed $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $$(grep -c '^s/' $(MODEL_SOURCE)/pressure.sed)

# Each broken copy under faults/ must be caught by the check that it names
model-faults:
	sh $(MODEL_SOURCE)/check_faults.sh $(MODEL_BUILD)
