# Protocol models and reference model

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

.PHONY: model model-selftest

# Run the Murphi models and their counterexample variants (outside CI)
model:
	python3 model/run_models.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS)

# Run the reference model on the traces in tests/cases/model
model-selftest:
	python3 model/selftest.py
