# Sandflat-SDE build: models, bench, both levels of the flow and sign-off.
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci signoff
all: signoff

include model/model.mk
include tb/bench.mk
include model/murphi/murphi.mk
include flow/flow.mk
include flow/top.mk

# SIGN-OFF WHILE WORKING
# Each partial run gets its own folder, since a run empties its folder.
CI_OUT := build/ci
SIGNOFF_CORES ?= 8

.PHONY: ci-function ci-early
ci-function:
	signoff run signoff/sde_group.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_group-function
	signoff run signoff/sde_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_top-function

ci-early: group-place top-synth
	signoff run signoff/sde_group.toml --early $(GROUP_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_group-early
	signoff run signoff/sde_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_top-early

# CONTINUOUS INTEGRATION
ci: model-test ci-function ci-group-place ci-early
