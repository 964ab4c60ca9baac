# HAND-OFF VIEWS
# Both levels' views for chip integration, from each level's database of
# record and sign-off's extraction, with a manifest that gives each file's
# sha256 and the run and commit that made it. The views are gathered in
# HANDOFF_WORK and replace HANDOFF_DIR only when every one was written.
HANDOFF_DIR ?= $(SDE_TOP_DIR)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_THREADS ?= 2

# SOURCES
# The target builds neither level. A rebuild would replace the layout that
# the views are named after, so each source is taken as it stands and must
# be the file that its level's sign-off run read.
HANDOFF_GROUP_RESULTS ?= $(GROUP_FINAL_RESULTS)
HANDOFF_GROUP_VIEWS ?= $(GROUP_VIEWS)
HANDOFF_GROUP_SIGNOFF ?= $(SDE_TOP_DIR)/build/signoff/sde_group
HANDOFF_GROUP_SPEF_DIR ?= $(HANDOFF_GROUP_SIGNOFF)/parasitics
HANDOFF_TOP_RESULTS ?= $(TOP_WORK)/results/ihp-sg13g2/sde_top/eco2
HANDOFF_TOP_SIGNOFF ?= $(SDE_TOP_DIR)/build/signoff/sde_top
HANDOFF_TOP_SPEF_DIR ?= $(HANDOFF_TOP_SIGNOFF)/parasitics
HANDOFF_SRAM_VIEWS ?= $(SRAM_VIEWS)
HANDOFF_CONSTRAINTS ?= $(SDE_TOP_DIR)/constraints
HANDOFF_FLAT_DIR ?= $(abspath $(OWN_DIR))/flat
HANDOFF_FLAT_REPORTS ?= slow_func slow_shift fast_func fast_shift

# RUNS
# The run records name these. They follow the sources above and must be
# changed with them. An empty HANDOFF_FLAT_COMMIT takes the commit that was
# current when each flat report was written.
HANDOFF_GROUP_RUN ?= group-eco-5
HANDOFF_GROUP_COMMIT ?= 036e614
HANDOFF_GROUP_SIGNOFF_COMMIT ?= 036e614
HANDOFF_TOP_RUN ?= top-eco-5
HANDOFF_TOP_COMMIT ?= 1d27da1
HANDOFF_TOP_SIGNOFF_COMMIT ?= 793c799
HANDOFF_FLAT_RUN ?= own-flat-timing on $(HANDOFF_TOP_RUN) and $(HANDOFF_GROUP_RUN)
HANDOFF_FLAT_COMMIT ?=

HANDOFF_EXPORTS = HANDOFF_DIR HANDOFF_WORK HANDOFF_PLATFORM HANDOFF_THREADS HANDOFF_GROUP_RESULTS \
  HANDOFF_GROUP_VIEWS HANDOFF_GROUP_SIGNOFF HANDOFF_GROUP_SPEF_DIR HANDOFF_TOP_RESULTS HANDOFF_TOP_SIGNOFF \
  HANDOFF_TOP_SPEF_DIR HANDOFF_SRAM_VIEWS HANDOFF_CONSTRAINTS HANDOFF_FLAT_DIR HANDOFF_FLAT_REPORTS \
  HANDOFF_GROUP_RUN HANDOFF_GROUP_COMMIT HANDOFF_GROUP_SIGNOFF_COMMIT HANDOFF_TOP_RUN HANDOFF_TOP_COMMIT \
  HANDOFF_TOP_SIGNOFF_COMMIT HANDOFF_FLAT_RUN HANDOFF_FLAT_COMMIT

.PHONY: handoff handoff-bad
handoff:
	@$(foreach name,$(HANDOFF_EXPORTS),$(name)='$($(name))') $(SDE_FLOW_DIR)/handoff/collect.sh

# BAD INPUTS
# Passes only when the hand-off stops on each case with its message: a
# missing SPEF folder, and SPEFs that OpenROAD cannot read, written at run
# time by the case's generator.
HANDOFF_BAD_DIR ?= $(HANDOFF_DIR)-bad
HANDOFF_BAD_CASE := $(SDE_TOP_DIR)/tests/cases/handoff_bad

# $(1) case, $(2) variables, $(3) expected line
define handoff_expect_failure
mkdir -p $(HANDOFF_BAD_DIR); \
$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_BAD_DIR)/$(1) $(2) > $(HANDOFF_BAD_DIR)/$(1).log 2>&1; \
if [ $$? -eq 0 ]; then echo "handoff-bad $(1): the hand-off passed a bad input"; status=1; \
elif grep -q '$(3)' $(HANDOFF_BAD_DIR)/$(1).log; then echo "handoff-bad $(1): stopped as expected"; \
  grep -E '^(handoff: (missing|FAIL)|\[ERROR)' $(HANDOFF_BAD_DIR)/$(1).log; \
else echo "handoff-bad $(1): stopped without '$(3)', see $(HANDOFF_BAD_DIR)/$(1).log"; status=1; fi
endef

handoff-bad:
	@status=0; \
	$(call handoff_expect_failure,missing_spef,HANDOFF_TOP_SPEF_DIR=$(HANDOFF_BAD_DIR)/no_parasitics,missing sde_top SPEF folder); \
	$(HANDOFF_BAD_CASE)/write_spefs.sh $(HANDOFF_BAD_DIR)/cut_spefs || exit 1; \
	$(call handoff_expect_failure,unreadable_spef,HANDOFF_TOP_SPEF_DIR=$(HANDOFF_BAD_DIR)/cut_spefs,sde_top Liberty (slow) not written); \
	exit $$status
