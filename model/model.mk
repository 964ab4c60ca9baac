MODEL_PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-test cases

model-test:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r -q tests/cases $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/test_model.py

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases
