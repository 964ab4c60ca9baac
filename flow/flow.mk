SDE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SDE_TOP_DIR := $(abspath $(SDE_FLOW_DIR)/..)
include $(SDE_FLOW_DIR)/group/modules.mk
include $(SDE_FLOW_DIR)/common/views.mk

FLOW_HOME ?= /opt/orfs/flow

# GROUP RUN
# One ORFS job at a time, at a fixed thread count, so that runs repeat.
# The flow's own make runs with -j1: a caller's -j2 reaches it otherwise,
# and its do-5_3_fillcell then starts beside do-5_2_route and stops on the
# missing 5_2_route.odb.
GROUP_WORK := $(SDE_TOP_DIR)/build/flow/group
GROUP_RESULTS := $(GROUP_WORK)/results/ihp-sg13g2/sde_group/base
GROUP_LOGS := $(GROUP_WORK)/logs/ihp-sg13g2/sde_group/base
GROUP_STAMPS := $(GROUP_WORK)/stamps

# The layout that the top, the hand-off and sign-off take is the ECO's.
GROUP_FINAL_RESULTS := $(GROUP_WORK)/results/ihp-sg13g2/sde_group/eco
GROUP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SDE_FLOW_DIR)/group/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(GROUP_WORK) NUM_CORES=8

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each key holds
# the tool versions, the stage's own files and the result of the stage
# before it.
GROUP_TOOLS = openroad -version; yosys -V
GROUP_SRAM_VIEWS = $(addprefix $(SDE_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_, \
  slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)
GROUP_SYNTH_INPUTS = $(foreach module,$(GROUP_MODULES),$(SDE_TOP_DIR)/rtl/$(module).v) \
  $(SDE_TOP_DIR)/constraints/sde_group.sdc \
  $(GROUP_SRAM_VIEWS) \
  $(SDE_TOP_DIR)/rtl/sde_config.vh \
  $(addprefix $(SDE_FLOW_DIR)/common/,platform.mk views.mk) \
  $(addprefix $(SDE_FLOW_DIR)/group/,config.mk modules.mk synth.mk)
GROUP_FLOORPLAN_INPUTS = $(GROUP_RESULTS)/1_2_yosys.v $(GROUP_RESULTS)/1_synth.sdc \
  $(addprefix $(SDE_FLOW_DIR)/common/,platform.mk views.mk make_tracks.tcl) \
  $(addprefix $(SDE_FLOW_DIR)/group/,config.mk floorplan.mk floorplan.tcl pins.tcl fastroute.tcl \
    scan_replace.tcl macro_place.tcl tapcell.tcl pdn.tcl supply_pins.tcl)
GROUP_PLACE_INPUTS = $(GROUP_STAMPS)/floorplan \
  $(addprefix $(SDE_FLOW_DIR)/group/,place.mk scan_stitch.tcl resize.tcl repair_place.tcl)
GROUP_CTS_INPUTS = $(GROUP_STAMPS)/place \
  $(addprefix $(SDE_FLOW_DIR)/group/,cts.mk cts_repair.tcl)
GROUP_GRT_INPUTS = $(GROUP_STAMPS)/cts \
  $(addprefix $(SDE_FLOW_DIR)/group/,route.mk global_route_pre.tcl global_route_post.tcl)
GROUP_ROUTE_INPUTS = $(GROUP_STAMPS)/grt
GROUP_FINAL_INPUTS = $(GROUP_STAMPS)/route

# $(1) stage, $(2) files that key it, $(3) ORFS targets
define group_stage
	@mkdir -p $(GROUP_STAMPS)
	@cat $(2) > /dev/null && \
	key=$$( { $(GROUP_TOOLS); cat $(2); } | sha256sum | cut -c1-16) && \
	if [ -f $(GROUP_STAMPS)/$(1) ] && [ "$$(cat $(GROUP_STAMPS)/$(1))" = "$$key" ]; then \
	  echo "group $(1): inputs unchanged ($$key), kept"; \
	else \
	  rm -f $(GROUP_STAMPS)/$(1) && \
	  $(GROUP_ORFS) $(3) && \
	  echo "$$key" > $(GROUP_STAMPS)/$(1); \
	fi
endef

.PHONY: group-synth group-floorplan group-place group-cts group-grt group-route group-final
group-synth: $(GROUP_SRAM_VIEWS)
	$(call group_stage,synth,$(GROUP_SYNTH_INPUTS),clean_synth synth)

group-floorplan: group-synth
	$(call group_stage,floorplan,$(GROUP_FLOORPLAN_INPUTS),do-floorplan)

group-place: group-floorplan
	$(call group_stage,place,$(GROUP_PLACE_INPUTS),do-place)

group-cts: group-place
	$(call group_stage,cts,$(GROUP_CTS_INPUTS),do-cts)

group-grt: group-cts
	$(call group_stage,grt,$(GROUP_GRT_INPUTS),do-5_1_grt)

group-route: group-grt
	$(call group_stage,route,$(GROUP_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

group-final: group-route
	$(call group_stage,final,$(GROUP_FINAL_INPUTS),do-finish do-gds)

# WORST PATHS
# Slack summary at both corners and the worst setup endpoints at the slow
# corner, read against the flow SDC as written.
.PHONY: group-timing
group-timing: group-place
	@$(GROUP_ORFS) -s run RUN_SCRIPT=$(SDE_FLOW_DIR)/group/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_place REPORT_ODB=$(GROUP_RESULTS)/3_place.odb REPORT_PATHS=40 \
	  > /dev/null 2>&1 || { echo "group-timing: report failed, see $(GROUP_LOGS)/timing_place.log"; exit 1; }
	@sed -n '/^worst slack/p;/^tns/p;/^slack_ns/,/^Startpoint/p' $(GROUP_LOGS)/timing_place.log | grep -v '^Startpoint'

.PHONY: group-timing-cts
group-timing-cts: group-cts
	@$(GROUP_ORFS) -s run RUN_SCRIPT=$(SDE_FLOW_DIR)/group/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_cts REPORT_ODB=$(GROUP_RESULTS)/4_cts.odb \
	  REPORT_SDC=$(GROUP_RESULTS)/4_cts.sdc REPORT_PATHS=40 \
	  > /dev/null 2>&1 || { echo "group-timing-cts: report failed, see $(GROUP_LOGS)/timing_cts.log"; exit 1; }
	@sed -n '/^worst slack/p;/^tns/p;/latency$$/p;/skew$$/p;/^slack_ns/,/^Startpoint/p' $(GROUP_LOGS)/timing_cts.log | grep -v '^Startpoint'

# SLACK AT THE PORTS
# Worst slack of each port group on the final layout, with the parasitics
# that the final report extracted.
.PHONY: group-ports
group-ports: group-final
	@$(GROUP_ORFS) -s run RUN_SCRIPT=$(SDE_FLOW_DIR)/group/report_ports.tcl \
	  RUN_LOG_NAME_STEM=ports_final REPORT_ODB=$(GROUP_RESULTS)/6_final.odb \
	  REPORT_SDC=$(GROUP_RESULTS)/6_final.sdc REPORT_SPEF=$(GROUP_RESULTS)/6_final.spef \
	  > /dev/null 2>&1 || { echo "group-ports: report failed, see $(GROUP_LOGS)/ports_final.log"; exit 1; }
	@sed -n '/^port_group/,$$p' $(GROUP_LOGS)/ports_final.log

# PICTURES
# Small PNGs of the placed and the routed group, drawn by KLayout from a
# DEF in build/.
GROUP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# $(1) database, $(2) picture
define group_image
	@IMAGE_ODB=$(1) IMAGE_DEF=$(GROUP_WORK)/image.def \
	  openroad -no_init -no_splash -exit $(SDE_FLOW_DIR)/group/image.tcl > $(GROUP_WORK)/image.log 2>&1
	klayout -zz -r $(SDE_FLOW_DIR)/group/image.py -rd def_file=$(GROUP_WORK)/image.def \
	  -rd lef_files="$(addprefix $(GROUP_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)" \
	  -rd map_file=$(GROUP_PLATFORM)/sg13g2.map -rd layer_props=$(GROUP_PLATFORM)/sg13g2.lyp \
	  -rd png_file=$(2) >> $(GROUP_WORK)/image.log 2>&1
endef

.PHONY: group-image group-image-route
group-image: group-place
	$(call group_image,$(GROUP_RESULTS)/3_place.odb,$(SDE_TOP_DIR)/build/flow/sde_group_place.png)

group-image-route: group-final
	$(call group_image,$(GROUP_RESULTS)/6_final.odb,$(SDE_TOP_DIR)/build/flow/sde_group_route.png)

# CHECKS
# The floorplan check takes the flow's own settings from ORFS.
GROUP_CHECK_SETTINGS = NOTCH_WIDTH NOTCH_HEIGHT SRAM_HALO MAX_ROUTING_LAYER SLOW_LIB_FILES

# Folder of the floorplan check's logs
GROUP_CHECK_LOGS ?= $(GROUP_LOGS)

# $(1) database, $(2) stage, $(3) log, $(4) global placement database if
# not the flow's. The check's exit status is left in status. Utilization is
# held at global placement, and the placed and routed figures are reported.
define group_run_check
mkdir -p $(dir $(3)) && \
$(GROUP_ORFS) -s $(addprefix print-,$(GROUP_CHECK_SETTINGS)) | \
  sed -e 's/^SLOW_LIB_FILES:/CHECK_LIBS:/' -e 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/' > $(3).env && \
. $(3).env && CHECK_ODB=$(1) CHECK_STAGE=$(2) \
  CHECK_NETLIST=$(GROUP_RESULTS)/1_2_yosys.v CHECK_GP_ODB=$(or $(4),$(GROUP_RESULTS)/3_3_place_gp.odb) \
  CHECK_PLACED_ODB=$(GROUP_RESULTS)/3_place.odb CHECK_ROUTED_ODB=$(GROUP_FINAL_RESULTS)/6_final.odb \
  openroad -no_init -no_splash -exit $(SDE_TOP_DIR)/scripts/check_floorplan.tcl > $(3) 2>&1; \
status=$$?; grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(3)
endef

.PHONY: group-check-floorplan group-check-place ci-group-place group-floorplan-bad \
  group-place-bad group-chain-bad group-utilization-bad
group-check-floorplan: group-floorplan
	@$(call group_run_check,$(GROUP_RESULTS)/2_floorplan.odb,floorplan,$(GROUP_CHECK_LOGS)/check_floorplan.log); \
	  exit $$status

group-check-place: group-place
	@$(call group_run_check,$(GROUP_RESULTS)/3_place.odb,place,$(GROUP_CHECK_LOGS)/check_floorplan_place.log); \
	  exit $$status

# $(1) log name, $(2) further ORFS variables. Leaves 0 in status when every
# rule passed.
define group_run_check_place
$(GROUP_ORFS) -s run RUN_SCRIPT=$(SDE_FLOW_DIR)/group/check_place.tcl \
  CHECK_ODB=$(GROUP_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=$(1) $(2) > /dev/null 2>&1; \
grep -E '^(PASS|FAIL|check_place)' $(GROUP_LOGS)/$(1).log; \
grep -q '^check_place: 0 rules failed' $(GROUP_LOGS)/$(1).log; status=$$?
endef

# CI also proves that both checks still fail on their bad cases.
ci-group-place: group-check-place group-floorplan-bad group-place-bad group-chain-bad \
  group-utilization-bad
	@$(call group_run_check_place,check_place,); exit $$status

# The bad constraints name a port that the group lacks and leave every
# output without a delay, and the check must fail on both.
GROUP_PLACE_BAD_CASE := $(SDE_TOP_DIR)/tests/cases/place_bad
group-place-bad: group-place
	@$(call group_run_check_place,check_place_bad,GROUP_SDC=$(GROUP_PLACE_BAD_CASE)/bad.sdc); \
	  if [ $$status -eq 0 ]; then echo "group-place-bad: the check passed bad constraints"; exit 1; fi; \
	  for rule in $$(cat $(GROUP_PLACE_BAD_CASE)/expected_failures); do \
	    grep -q "^FAIL $$rule:" $(GROUP_LOGS)/check_place_bad.log || \
	    { echo "group-place-bad: rule $$rule did not fail"; exit 1; }; \
	  done; \
	  echo "group-place-bad: the check failed the bad constraints on every broken rule, as expected"

# The bad case breaks floorplan rules in a copy of the floorplan, and the
# check must fail on each of them.
GROUP_BAD := $(GROUP_WORK)/floorplan_bad
GROUP_BAD_CASE := $(SDE_TOP_DIR)/tests/cases/floorplan_bad
group-floorplan-bad: group-floorplan
	@mkdir -p $(GROUP_BAD)
	@$(GROUP_ORFS) -s print-NOTCH_WIDTH print-NOTCH_HEIGHT | \
	  sed -e 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/' > $(GROUP_BAD)/break.env && \
	  . $(GROUP_BAD)/break.env && CHECK_ODB=$(GROUP_RESULTS)/2_floorplan.odb BAD_ODB=$(GROUP_BAD)/bad.odb \
	  openroad -no_init -no_splash -exit $(GROUP_BAD_CASE)/break.tcl > $(GROUP_BAD)/break.log 2>&1 || \
	  { cat $(GROUP_BAD)/break.log; exit 1; }
	@$(call group_run_check,$(GROUP_BAD)/bad.odb,floorplan,$(GROUP_BAD)/check.log); \
	  if [ $$status -eq 0 ]; then echo "group-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	  for rule in $$(cat $(GROUP_BAD_CASE)/expected_failures); do \
	    grep -q "^FAIL $$rule:" $(GROUP_BAD)/check.log || \
	    { echo "group-floorplan-bad: rule $$rule did not fail"; exit 1; }; \
	  done; \
	  echo "group-floorplan-bad: the check failed the bad floorplan on every broken rule, as expected"

# The bad chains bypass a lockup latch and open one chain in a copy of the
# placed layout, and the chain rule must fail.
GROUP_CHAIN_BAD := $(GROUP_WORK)/chain_bad
GROUP_CHAIN_BAD_CASE := $(SDE_TOP_DIR)/tests/cases/chain_bad
group-chain-bad: group-place
	@mkdir -p $(GROUP_CHAIN_BAD)
	@CHECK_ODB=$(GROUP_RESULTS)/3_place.odb BAD_ODB=$(GROUP_CHAIN_BAD)/bad.odb \
	  openroad -no_init -no_splash -exit $(GROUP_CHAIN_BAD_CASE)/break.tcl > $(GROUP_CHAIN_BAD)/break.log 2>&1 || \
	  { cat $(GROUP_CHAIN_BAD)/break.log; exit 1; }
	@$(call group_run_check,$(GROUP_CHAIN_BAD)/bad.odb,place,$(GROUP_CHAIN_BAD)/check.log); \
	  if [ $$status -eq 0 ]; then echo "group-chain-bad: the check passed broken chains"; exit 1; fi; \
	  for rule in $$(cat $(GROUP_CHAIN_BAD_CASE)/expected_failures); do \
	    grep -q "^FAIL $$rule:" $(GROUP_CHAIN_BAD)/check.log || \
	    { echo "group-chain-bad: rule $$rule did not fail"; exit 1; }; \
	  done; \
	  grep -q "without a lockup latch" $(GROUP_CHAIN_BAD)/check.log || \
	    { echo "group-chain-bad: the bypassed lockup latch was not found"; exit 1; }; \
	  echo "group-chain-bad: the check failed the broken chains, as expected"

# The utilization rule must fail on a copy of the global placement with the
# box 100 um taller, and on a global placement database that is absent.
GROUP_UTILIZATION_BAD ?= $(GROUP_WORK)/utilization_bad
GROUP_UTILIZATION_BAD_CASE := $(SDE_TOP_DIR)/tests/cases/utilization_bad
group-utilization-bad: group-place
	@mkdir -p $(GROUP_UTILIZATION_BAD)
	@rm -f $(GROUP_UTILIZATION_BAD)/absent.odb
	@CHECK_ODB=$(GROUP_RESULTS)/3_3_place_gp.odb BAD_ODB=$(GROUP_UTILIZATION_BAD)/taller.odb \
	  openroad -no_init -no_splash -exit $(GROUP_UTILIZATION_BAD_CASE)/break.tcl \
	  > $(GROUP_UTILIZATION_BAD)/break.log 2>&1 || { cat $(GROUP_UTILIZATION_BAD)/break.log; exit 1; }
	@for case in taller absent; do \
	  $(call group_run_check,$(GROUP_RESULTS)/3_place.odb,place,$(GROUP_UTILIZATION_BAD)/$$case.log,$(GROUP_UTILIZATION_BAD)/$$case.odb); \
	  if [ $$status -eq 0 ]; then echo "group-utilization-bad: the check passed the $$case database"; exit 1; fi; \
	  for rule in $$(cat $(GROUP_UTILIZATION_BAD_CASE)/expected_failures); do \
	    grep -q "^FAIL $$rule:" $(GROUP_UTILIZATION_BAD)/$$case.log || \
	    { echo "group-utilization-bad: rule $$rule did not fail on the $$case database"; exit 1; }; \
	  done; \
	done; \
	echo "group-utilization-bad: the check failed the taller box and the absent database, as expected"
