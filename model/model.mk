MODEL_PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-test cases

model-test:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	for case in $$(ls $(MODEL_BUILD)/cases); do diff -r -q tests/cases/$$case $(MODEL_BUILD)/cases/$$case || exit 1; done
	$(MODEL_PYTHON) model/test_model.py

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases
