# GROUP ECO
# Fixes on the routed group, in an ORFS variant of its own: port buffer
# names that the timer cannot match to its SPEF, nets over the slew limit,
# and hold at the SRAM data inputs. The results are in
# build/flow/group/results/ihp-sg13g2/sde_group/eco.
GROUP_ECO_RESULTS := $(GROUP_WORK)/results/ihp-sg13g2/sde_group/eco
GROUP_ECO_LOGS := $(GROUP_WORK)/logs/ihp-sg13g2/sde_group/eco

# SIGN-OFF PARASITICS
# The repair reads the SPEFs that sign-off extracts from the base layout,
# in a run of that check alone with a folder of its own. The check itself
# fails there on the bracketed buffer names, which the ECO mends, so only
# the SPEFs are required of the run. They follow from
# 6_final.odb, which the key already holds through the final stamp, so
# they are not keyed themselves. eco.tcl stops when they are of another
# layout.
GROUP_BASE_SIGNOFF = $(SDE_TOP_DIR)/build/eco/base-signoff
GROUP_ECO_SPEF_DIR ?= $(GROUP_BASE_SIGNOFF)/parasitics
GROUP_ECO_SPEFS = slow $(GROUP_ECO_SPEF_DIR)/slow_1p08V_125C.spef \
  fast $(GROUP_ECO_SPEF_DIR)/fast_1p32V_m40C.spef \
  typ $(GROUP_ECO_SPEF_DIR)/typ_1p20V_25C.spef

# REPAIR MARGINS
# Over the extracted wires of the base layout; the new cells' own wires
# only add delay.
GROUP_ECO_HOLD_MARGIN = 0.05
GROUP_ECO_SETUP_MARGIN = 0.1

GROUP_ECO_INPUTS = $(GROUP_STAMPS)/final $(SDE_FLOW_DIR)/eco.mk \
  $(addprefix $(SDE_FLOW_DIR)/group/,eco.tcl eco_check.tcl) $(SDE_FLOW_DIR)/common/eco_repair.tcl
GROUP_ECO_TARGETS = FLOW_VARIANT=eco ECO_PREFIX=eco \
  ECO_BASE_ODB=$(GROUP_RESULTS)/6_final.odb ECO_BASE_SDC=$(GROUP_RESULTS)/6_final.sdc \
  'ECO_SPEFS=$(GROUP_ECO_SPEFS)' ECO_HOLD_MARGIN=$(GROUP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(GROUP_ECO_SETUP_MARGIN) \
  RUN_SCRIPT=$(SDE_FLOW_DIR)/group/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
  run do-6_report do-gds

.PHONY: group-base-parasitics group-eco group-eco-check group-eco-check-bad
group-base-parasitics: group-final
	$(SDE_FLOW_DIR)/top/stage.sh $(GROUP_STAMPS)/base-parasitics \
	  $(GROUP_STAMPS)/final $(SDE_TOP_DIR)/signoff/sde_group.toml -- \
	  $(addprefix $(GROUP_ECO_SPEF_DIR)/,slow_1p08V_125C.spef fast_1p32V_m40C.spef typ_1p20V_25C.spef) -- \
	  sh -c 'signoff run signoff/sde_group.toml -D layout=base --only parasitics -j $(SIGNOFF_CORES) \
	    --out $(GROUP_BASE_SIGNOFF) || echo "group-base-parasitics: the check fails on the base layout"'

group-eco: group-base-parasitics
	$(call group_stage,eco,$(GROUP_ECO_INPUTS),$(GROUP_ECO_TARGETS))

# CHECKS
# $(1) database, $(2) SPEF, $(3) log. The check's exit status is left in
# status.
define group_eco_check
mkdir -p $(dir $(3)) && \
ECO_CHECK_ODB=$(1) ECO_CHECK_SPEF=$(2) openroad -no_init -no_splash -threads 1 -exit \
  $(SDE_FLOW_DIR)/group/eco_check.tcl > $(3) 2>&1; \
status=$$?; grep -E '^(PASS|FAIL|eco_check)' $(3)
endef

group-eco-check: group-eco
	@$(call group_eco_check,$(GROUP_ECO_RESULTS)/6_final.odb,$(GROUP_ECO_RESULTS)/6_final.spef,$(GROUP_ECO_LOGS)/eco_check.log); \
	  exit $$status

# The base layout still holds the bracketed names, and the ECO's SPEF is
# not of it, so both rules must fail.
group-eco-check-bad: group-eco
	@$(call group_eco_check,$(GROUP_RESULTS)/6_final.odb,$(GROUP_ECO_RESULTS)/6_final.spef,$(GROUP_ECO_LOGS)/eco_check_bad.log); \
	  if [ $$status -eq 0 ]; then echo "group-eco-check-bad: the check passed the base layout"; exit 1; fi; \
	  for rule in names spef; do \
	    grep -q "^FAIL $$rule:" $(GROUP_ECO_LOGS)/eco_check_bad.log || \
	    { echo "group-eco-check-bad: rule $$rule did not fail"; exit 1; }; \
	  done; \
	  echo "group-eco-check-bad: the check failed the base layout on both rules, as expected"
