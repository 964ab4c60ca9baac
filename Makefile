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
include flow/handoff.mk
include flow/eco.mk
include scripts/own.mk
include tb/formal/formal.mk

# SIGN-OFF WHILE WORKING
# Each partial run gets its own folder, since a run empties its folder.
CI_OUT := build/ci
SIGNOFF_CORES ?= 8

.PHONY: ci-function ci-early
ci-function:
	signoff run signoff/sde_group.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_group-function
	signoff run signoff/sde_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_top-function

# CI has no routed partition, so the top is synthesized on the placed one's
# views.
ci-early: group-place
	$(MAKE) top-synth GROUP_ABSTRACT_SOURCE=3_place TOP_GROUP_RESULTS=$(GROUP_RESULTS)
	signoff run signoff/sde_group.toml --early $(GROUP_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_group-early
	signoff run signoff/sde_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/sde_top-early

# CONTINUOUS INTEGRATION
ci: model-test bench-random-start bench-num-maps ci-function ci-group-place ci-early top-drc-verdict-bad own-l-overlap-cases

# SIGN-OFF
# Both levels from their sources to GDS, each with its ECO, one after the
# other since the top reads the partition's final views, then
# the command on the partition, whose report the top reads, then on the
# top, then the project's own checks.
# Every part runs, and the target fails if any failed.
signoff:
	$(MAKE) group-eco
	$(MAKE) top-eco
	@status=0; \
	signoff run signoff/sde_group.toml -j $(SIGNOFF_CORES) --out build/signoff/sde_group || status=1; \
	signoff run signoff/sde_top.toml -j $(SIGNOFF_CORES) --out build/signoff/sde_top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
