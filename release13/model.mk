# Release 1.3's reference model and state pipeline model, run on the patched
# copy of the sources

R13_MODEL = $(R13_SRC)/model/murphi
R13_MODEL_BUILD := $(R13_OUT)/model

.PHONY: r13-refmodel r13-model

r13-refmodel: r13-src
	python3 -m pytest -q $(R13_SRC)/model

# Release 1.3's scan rule: no error and every cover reached. Its state space
# is the largest of the models (1,462,284 states), so it runs at four threads;
# the count of states does not depend on the thread count.
R13_MODEL_THREADS := 4

r13-model: r13-src
	MODEL_THREADS=$(R13_MODEL_THREADS) sh $(R13_MODEL)/check_model.sh $(R13_MODEL)/state_pipeline.m $(R13_MODEL_BUILD)
