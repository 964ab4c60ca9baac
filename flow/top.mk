# TOP FLOW
# Each target runs its stage when the content of the stage's inputs has
# changed since its last successful run, whatever the files' dates.
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(TOP_ROOT)/build/flowtop
# Every stage of the recorded runs ran at 12 threads. The router's result
# depends on the thread count, so a rebuild keeps it.
TOP_CORES ?= 12
TOP_WORK = $(TOP_BUILD)/work
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sde_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_HOOKS = $(TOP_ROOT)/flow/top
TOP_STAGE = $(TOP_HOOKS)/stage.sh
TOP_CONFIG = $(TOP_HOOKS)/config.mk $(TOP_ROOT)/flow/common/platform.mk
TOP_RTL = $(sort $(wildcard $(TOP_ROOT)/rtl/*.v)) $(TOP_ROOT)/rtl/sde_config.vh

# PARTITION VIEWS
# The group's views are written from its final database, the ECO's, with
# the parasitics of its final report. GROUP_ABSTRACT_SOURCE=3_place with
# TOP_GROUP_RESULTS at the base variant gives estimated views where no
# routed group exists yet, for the stages up to global routing. The GDS
# merge takes the final group's GDS in any case.
TOP_GROUP_RESULTS ?= $(GROUP_FINAL_RESULTS)
GROUP_ABSTRACT_SOURCE ?= 6_final
GROUP_VIEWS ?= $(TOP_BUILD)/views
GROUP_GDS = $(GROUP_FINAL_RESULTS)/6_final.gds
# Every stage that times the top, from the floorplan's repair on, is keyed
# on the views as well, so a re-implemented group rebuilds them.
TOP_GROUP_DB = $(TOP_GROUP_RESULTS)/$(GROUP_ABSTRACT_SOURCE).odb
TOP_GROUP_SDC = $(TOP_GROUP_RESULTS)/$(GROUP_ABSTRACT_SOURCE).sdc
TOP_GROUP_SPEF = $(wildcard $(TOP_GROUP_RESULTS)/$(GROUP_ABSTRACT_SOURCE).spef)
GROUP_VIEW_FILES = $(GROUP_VIEWS)/sde_group.lef \
  $(foreach corner,slow fast typ,$(GROUP_VIEWS)/sde_group_$(corner).lib)

# HEADER SRAM VIEWS
# The kit gives the SRAM data outputs a max_capacitance of 6.4e-14 in a
# library whose unit is 1 pF, and the resizer stops on it (RSZ-0169). The
# flow reads copies with the limit as 0.064 pF.
SRAM_VIEWS = $(TOP_BUILD)/lib
HEADER_SRAM_VIEWS = $(addprefix $(SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_, \
  slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)

$(SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	! grep -q '6.4e-14' $@.tmp
	mv $@.tmp $@

# ORFS
# The parent make's flags and variables are kept out of the ORFS run.
TOP_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES TMPDIR=/tmp \
  make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_HOOKS)/config.mk FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) GROUP_VIEWS=$(GROUP_VIEWS) \
  SRAM_VIEWS=$(SRAM_VIEWS) GROUP_GDS=$(GROUP_GDS)

.PHONY: group-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-route-antenna top-final \
  top-image-route

group-abstract:
	$(TOP_STAGE) $(TOP_STAMPS)/group-abstract \
	  $(TOP_GROUP_DB) $(TOP_GROUP_SDC) $(TOP_GROUP_SPEF) $(wildcard $(TOP_ROOT)/flow/abstract/*) -- \
	  $(GROUP_VIEW_FILES) -- \
	  $(TOP_ROOT)/flow/abstract/write_views.sh $(TOP_GROUP_DB) $(TOP_GROUP_SDC) $(GROUP_VIEWS)

top-synth: group-abstract $(HEADER_SRAM_VIEWS)
	$(TOP_STAGE) $(TOP_STAMPS)/top-synth \
	  $(TOP_RTL) $(TOP_ROOT)/constraints/sde_top.sdc $(TOP_CONFIG) $(GROUP_VIEW_FILES) \
	  $(HEADER_SRAM_VIEWS) -- \
	  $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc -- \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/top-floorplan \
	  $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) $(GROUP_VIEW_FILES) \
	  $(TOP_ROOT)/flow/common/make_tracks.tcl $(TOP_ROOT)/flow/common/fastroute.tcl \
	  $(addprefix $(TOP_HOOKS)/,floorplan.tcl macro_place.tcl macro_place_pre.tcl macro_place_post.tcl \
	    pins.tcl outline.tcl cut_rows.tcl pdn.tcl sram_rows.tcl rail_check.tcl grid_check.tcl) -- \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc -- \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/top-place \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(GROUP_VIEW_FILES) \
	  $(addprefix $(TOP_HOOKS)/,io_constraints.tcl outline.tcl scan_stitch.tcl resize_pre.tcl buffer_chains.tcl \
	    port_buffers.tcl constant_ports.tcl word_registers.tcl) \
	  $(wildcard $(TOP_HOOKS)/*_place_*.tcl) $(TOP_ROOT)/scripts/check_l_overlap.tcl -- \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc -- \
	  $(TOP_ORFS) do-place
	$(TOP_STAGE) $(TOP_STAMPS)/top-place-report \
	  $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/constraints/sde_top.sdc \
	  $(TOP_HOOKS)/report_place.tcl $(GROUP_VIEWS)/sde_group_slow.lib -- \
	  $(TOP_BUILD)/reports/place_slow.rpt -- \
	  env TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_ROOT)/constraints/sde_top.sdc \
	  TOP_REPORTS=$(TOP_BUILD)/reports GROUP_VIEWS=$(GROUP_VIEWS) SRAM_VIEWS=$(SRAM_VIEWS) \
	  openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_HOOKS)/report_place.tcl
	$(TOP_STAGE) $(TOP_STAMPS)/top-place-image \
	  $(TOP_RESULTS)/3_place.odb $(addprefix $(TOP_HOOKS)/,image.tcl image.py outline.tcl) -- \
	  $(TOP_BUILD)/reports/place.png -- \
	  sh -c 'IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_BOXES=$(TOP_BUILD)/reports/place_boxes.txt \
	    openroad -no_init -no_splash -exit $(TOP_HOOKS)/image.tcl && \
	    klayout -zz -r $(TOP_HOOKS)/image.py -rd boxes=$(TOP_BUILD)/reports/place_boxes.txt \
	      -rd png=$(TOP_BUILD)/reports/place.png'

# CLOCK TREE, ROUTING AND GDS
# Detailed routing starts only from a global route without overflow and
# with setup and hold at or above the limits below, worst over both
# corners on global-route parasitics. Both limits are below zero because
# the routed top is timed and repaired again on sign-off's parasitics,
# which read the hub's long wires differently from global route (-0.597
# ns at global route against -1.229 ns at sign-off on top-grt-6). The
# word order's select (u_router.u_order.fresh to value[13][14], 40 cells
# of single-size gates on 25 to 75 fF of wire) reads -0.783 to -1.071 ns
# at global route on three placements of one netlist, where the repair
# stalls, and the routed ECO buffers it (-2.010 to +0.103 ns at sign-off
# on top-route-12). The setup limit is -1.2 ns.
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/sde_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/sde_top/base
TOP_GRT_SETUP_LIMIT ?= -1.2
TOP_GRT_HOLD_LIMIT ?= -0.1

# FLOORPLAN CHECK
# Pin sides, channel widths, strips and the outer-edge port buffers, on the
# placed database. tests/cases/floorplan_top_bad moves the SW group flush
# with the die edge, which the check must fail.
# The halo, the group's master and the buffer cell are read from the
# configuration. The limits are the plan's: the spine at least its planned
# 100 um (238 tracks of 0.42 um, 99.96 um), the plain channels at most 40 um.
top_config = $(shell awk '$$1 == "export" && $$2 == "$(1)" && $$3 == "=" {print $$4; exit}' $(TOP_HOOKS)/config.mk)
TOP_FLOORPLAN_CHECK_ENV = GROUP_ROW_HALO=$(call top_config,GROUP_ROW_HALO) \
  GROUP_MASTER=$(call top_config,GROUP_MASTER) PORT_BUFFER_CELL=$(call top_config,PORT_BUFFER_CELL) \
  WEST_SPINE=99.96 CHANNEL_LIMIT=40
.PHONY: top-floorplan-check top-floorplan-check-bad
top-floorplan-check: top-place
	$(TOP_STAGE) $(TOP_STAMPS)/top-floorplan-check \
	  $(TOP_RESULTS)/3_place.odb $(TOP_ROOT)/scripts/check_floorplan_top.tcl -- \
	  $(TOP_BUILD)/reports/floorplan_check.txt -- \
	  sh -c 'env $(TOP_FLOORPLAN_CHECK_ENV) CHECK_DB=$(TOP_RESULTS)/3_place.odb \
	    openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/check_floorplan_top.tcl > $(TOP_BUILD)/reports/floorplan_check.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|check_floorplan_top)" $(TOP_BUILD)/reports/floorplan_check.log; \
	    [ $$status -eq 0 ] && cp $(TOP_BUILD)/reports/floorplan_check.log $(TOP_BUILD)/reports/floorplan_check.txt'

top-floorplan-check-bad: top-place
	@mkdir -p $(TOP_BUILD)/reports
	@CHECK_SOURCE_DB=$(TOP_RESULTS)/3_place.odb CHECK_BAD_DB=$(TOP_BUILD)/reports/floorplan_bad.odb \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/tests/cases/floorplan_top_bad/flush_sw.tcl \
	  > $(TOP_BUILD)/reports/floorplan_bad_make.log 2>&1 || { echo "top-floorplan-check-bad: no bad database"; exit 1; }
	@if env $(TOP_FLOORPLAN_CHECK_ENV) CHECK_DB=$(TOP_BUILD)/reports/floorplan_bad.odb \
	  openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/check_floorplan_top.tcl > $(TOP_BUILD)/reports/floorplan_bad.log 2>&1; then \
	  grep -E "^(PASS|FAIL)" $(TOP_BUILD)/reports/floorplan_bad.log; echo "top-floorplan-check-bad: passed, but must fail"; exit 1; \
	else \
	  grep -E "^FAIL" $(TOP_BUILD)/reports/floorplan_bad.log; echo "top-floorplan-check-bad: failed, as expected"; \
	fi

top-cts: top-floorplan-check
	$(TOP_STAGE) $(TOP_STAMPS)/top-cts \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) $(GROUP_VIEW_FILES) \
	  $(TOP_ROOT)/constraints/sde_top.sdc $(TOP_ROOT)/scripts/check_l_overlap.tcl \
	  $(addprefix $(TOP_HOOKS)/,cts.mk cts_pre.tcl cts_repair.tcl clock_branches.tcl clock_balance.tcl \
	    outline.tcl buffer_chains.tcl) -- \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc -- \
	  $(TOP_ORFS) do-cts

top-grt: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/top-grt \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) $(GROUP_VIEW_FILES) \
	  $(TOP_ROOT)/flow/common/fastroute.tcl $(TOP_ROOT)/scripts/check_l_overlap.tcl \
	  $(addprefix $(TOP_HOOKS)/,route.mk global_route_pre.tcl gcell_check.tcl global_route_post.tcl outline.tcl) -- \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_REPORTS)/grt_summary.txt -- \
	  $(TOP_ORFS) do-5_1_grt
	$(TOP_HOOKS)/check_grt.sh $(TOP_LOGS)/5_1_grt.log $(TOP_REPORTS)/grt_summary.txt \
	  $(TOP_GRT_SETUP_LIMIT) $(TOP_GRT_HOLD_LIMIT)

# DETAILED ROUTE
# The detailed route and the antenna repair that follows it are stages of
# their own, so that the routed database is kept ahead of the repair's
# reroutes. The route stage skips the stock repair loop and keeps its
# result as 5_2_route_main.odb.
top-route: top-grt
	$(TOP_STAGE) $(TOP_STAMPS)/top-route \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG) \
	  $(addprefix $(TOP_HOOKS)/,route.mk detail_route_pre.tcl detail_route_post.tcl) -- \
	  $(TOP_RESULTS)/5_2_route_main.odb -- \
	  sh -c '$(TOP_ORFS) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route && \
	    cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_main.odb'

# ANTENNA REPAIR AND FILL
# The repair loop on the routed database (antenna_repair.tcl), then the
# flow's fill and the route's result.
top-route-antenna: top-route
	$(TOP_STAGE) $(TOP_STAMPS)/top-route-antenna \
	  $(TOP_RESULTS)/5_2_route_main.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG) \
	  $(addprefix $(TOP_HOOKS)/,route.mk antenna_repair.tcl detail_route_post.tcl fillcell_pre.tcl \
	    fillcell_post.tcl outline.tcl) \
	  $(TOP_ROOT)/scripts/check_l_overlap.tcl -- \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc -- \
	  $(TOP_ORFS) RUN_SCRIPT=$(TOP_HOOKS)/antenna_repair.tcl RUN_LOG_NAME_STEM=5_2_route_antenna \
	    run do-5_3_fillcell do-5_route do-5_route.sdc

# The merged GDS holds the routed group, so the views must come from the
# same routed database.
top-final: top-route-antenna
	@test "$(GROUP_ABSTRACT_SOURCE)" = 6_final || \
	  { echo "top-final: the group views come from $(GROUP_ABSTRACT_SOURCE), not 6_final"; exit 1; }
	$(TOP_STAGE) $(TOP_STAMPS)/top-final \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(GROUP_GDS) $(GROUP_VIEW_FILES) \
	  $(TOP_HOOKS)/final_pre.tcl $(TOP_HOOKS)/outline.tcl -- \
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.gds -- \
	  $(TOP_ORFS) do-finish do-gds

TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
top-image-route: top-eco
	$(TOP_STAGE) $(TOP_STAMPS)/top-image-route \
	  $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_HOOKS)/image_route.py -- \
	  $(TOP_BUILD)/reports/route.png -- \
	  sh -c 'echo "read_db $(TOP_FINAL_RESULTS)/6_final.odb; write_def $(TOP_BUILD)/reports/route.def" | \
	    openroad -no_init -no_splash -exit && \
	    klayout -zz -r $(TOP_HOOKS)/image_route.py -rd def_file=$(TOP_BUILD)/reports/route.def \
	      -rd lef_files="$(addprefix $(TOP_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) $(GROUP_VIEWS)/sde_group.lef" \
	      -rd map_file=$(TOP_PLATFORM)/sg13g2.map -rd layer_props=$(TOP_PLATFORM)/sg13g2.lyp \
	      -rd png_file=$(TOP_BUILD)/reports/route.png'

# TOP ECO
# Timing repair of the routed top on the parasitics that sign-off extracts
# from it (eco.tcl), in two passes, each an ORFS variant of its own: eco on
# the base layout, then eco2 on eco's result. The repair times the nets
# that it changes on their placement estimate, and each pass ends by
# extracting and timing its routed result as sign-off does
# (flow/common/eco_repair.tcl, TIMING OF THE RESULT). The second pass
# starts again from sign-off's extraction of the first. Sign-off, the hand-off and the own checks take
# the second pass's layout.
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sde_top/eco
TOP_ECO2_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/sde_top/eco2
TOP_FINAL_RESULTS = $(TOP_ECO2_RESULTS)
TOP_BASE_SIGNOFF = $(TOP_ROOT)/build/eco/top-base-signoff
TOP_ECO1_SIGNOFF = $(TOP_ROOT)/build/eco/top-eco1-signoff
TOP_SPEF_NAMES = slow_1p08V_125C.spef fast_1p32V_m40C.spef

# REPAIR MARGINS
# As in the partition's ECO: over the extracted wires of the base layout,
# which the new cells' own wires only lengthen. Hold takes 0.1 ns: on
# top-eco-1 the flat run read hold at link_data[86] into the link FIFO
# 0.05 ns or more below the top's own run, whose worst hold was +0.012 ns
# (the flat run -0.038 ns), since the group's fast view is read there in
# place of its extracted wires.
TOP_ECO_SETUP_MARGIN = 0.1
TOP_ECO_HOLD_MARGIN = 0.1

.PHONY: top-base-parasitics top-eco1 top-eco1-parasitics top-eco2 top-eco

# PARASITICS
# A run of the extraction alone, in a folder of its own. Only its SPEFs
# are required of it. $(1) stamp, $(2) variant, $(3) folder.
define top_parasitics
$(TOP_STAGE) $(TOP_STAMPS)/$(1) \
  $(TOP_WORK)/results/ihp-sg13g2/sde_top/$(2)/6_final.odb $(TOP_ROOT)/signoff/sde_top.toml -- \
  $(addprefix $(3)/parasitics/,$(TOP_SPEF_NAMES)) -- \
  sh -c 'signoff run signoff/sde_top.toml -D layout=$(2) --only parasitics -j $(SIGNOFF_CORES) \
    --out $(3) || echo "$(1): the check fails on layout $(2)"'
endef

# PASS
# $(1) variant, which also names the pass's new cells and nets, $(2) the
# results of the layout that it repairs, $(3) the sign-off folder with
# that layout's SPEFs, $(4) the stamp.
define top_eco_pass
$(TOP_STAGE) $(TOP_STAMPS)/$(4) \
  $(2)/6_final.odb $(2)/6_final.sdc $(addprefix $(3)/parasitics/,$(TOP_SPEF_NAMES)) \
  $(TOP_CONFIG) $(GROUP_GDS) $(GROUP_VIEW_FILES) $(TOP_ROOT)/constraints/sde_top.sdc \
  $(addprefix $(TOP_HOOKS)/,eco.tcl outline.tcl final_pre.tcl) \
  $(TOP_ROOT)/flow/group/eco_check.tcl $(TOP_ROOT)/flow/common/eco_repair.tcl $(TOP_ROOT)/scripts/check_l_overlap.tcl -- \
  $(addprefix $(TOP_WORK)/results/ihp-sg13g2/sde_top/$(1)/,6_final.odb 6_final.spef 6_final.gds) -- \
  $(TOP_ORFS) FLOW_VARIANT=$(1) ECO_PREFIX=$(1) \
    ECO_BASE_ODB=$(2)/6_final.odb ECO_BASE_SDC=$(2)/6_final.sdc \
    'ECO_SPEFS=slow $(3)/parasitics/$(word 1,$(TOP_SPEF_NAMES)) fast $(3)/parasitics/$(word 2,$(TOP_SPEF_NAMES))' \
    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
    RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run do-6_report do-gds
endef

top-base-parasitics: top-final
	$(call top_parasitics,top-base-parasitics,base,$(TOP_BASE_SIGNOFF))

top-eco1: top-base-parasitics
	$(call top_eco_pass,eco,$(TOP_RESULTS),$(TOP_BASE_SIGNOFF),top-eco1)

top-eco1-parasitics: top-eco1
	$(call top_parasitics,top-eco1-parasitics,eco,$(TOP_ECO1_SIGNOFF))

top-eco2: top-eco1-parasitics
	$(call top_eco_pass,eco2,$(TOP_ECO_RESULTS),$(TOP_ECO1_SIGNOFF),top-eco2)

# ROUTE FIX
# The nets that the second pass's last route leaves in violation are
# routed again alone (eco_route_fix.tcl), in the pass's own variant, and
# its report and GDS are written again. The stage is keyed on the pass's
# stamp, since it rewrites the pass's database.
TOP_ECO2_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/sde_top/eco2
.PHONY: top-eco-route-fix top-final-drc
top-eco-route-fix: top-eco2
	$(TOP_STAGE) $(TOP_STAMPS)/top-eco2-route-fix \
	  $(TOP_STAMPS)/top-eco2 $(TOP_HOOKS)/eco_route_fix.tcl $(TOP_CONFIG) -- \
	  $(addprefix $(TOP_ECO2_RESULTS)/,6_final.odb 6_final.spef 6_final.gds) \
	  $(TOP_ECO2_REPORTS)/eco_route_fix_drc.rpt -- \
	  $(TOP_ORFS) FLOW_VARIANT=eco2 RUN_SCRIPT=$(TOP_HOOKS)/eco_route_fix.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_fix run do-6_report do-gds

# DRC GATES
# The route stage and the ECO end with sign-off's DRC on their GDS, each in
# a folder of its own, so that a violation that the router does not count
# stops the build ahead of a whole run. The base layout's gate runs beside
# the ECO passes at TOP_DRC_CORES, since only the ECO's layout is signed
# off. $(1) stamp, $(2) variant, $(3) folder, $(4) cores.
TOP_BASE_DRC = $(TOP_ROOT)/build/eco/top-base-drc
TOP_ECO_DRC = $(TOP_ROOT)/build/eco/top-eco2-drc
TOP_DRC_CORES ?= 3
define top_drc_gate
$(TOP_STAGE) $(TOP_STAMPS)/$(1) \
  $(TOP_WORK)/results/ihp-sg13g2/sde_top/$(2)/6_final.gds $(TOP_ROOT)/signoff/sde_top.toml \
  $(TOP_ROOT)/scripts/drc_verdict.py -- \
  $(3)/drc_verdict.txt -- \
  sh -c 'signoff run signoff/sde_top.toml -D layout=$(2) --only drc -j $(4) --out $(3); \
    python3 scripts/drc_verdict.py $(3)/report.json > $(3)/drc_verdict.log; status=$$?; \
    cat $(3)/drc_verdict.log; [ $$status -eq 0 ] && mv $(3)/drc_verdict.log $(3)/drc_verdict.txt'
endef

top-final-drc: top-final
	$(call top_drc_gate,top-final-drc,base,$(TOP_BASE_DRC),$(TOP_DRC_CORES))

top-eco: top-eco-route-fix top-final-drc
	$(call top_drc_gate,top-eco2-drc,eco2,$(TOP_ECO_DRC),$(SIGNOFF_CORES))

# Each bad report must stop the route fix, run as an ORFS variant of its
# own on a link to the final database.
.PHONY: top-eco-route-fix-bad
top-eco-route-fix-bad: top-eco
	@status=0; \
	for case in unknown_net unparsed_line; do \
	  variant=route_fix_bad_$$case; \
	  results=$(TOP_WORK)/results/ihp-sg13g2/sde_top/$$variant; reports=$(TOP_WORK)/reports/ihp-sg13g2/sde_top/$$variant; \
	  rm -rf $$results $$reports; mkdir -p $$results $$reports; \
	  ln -s $(TOP_ECO2_RESULTS)/6_1_fill.odb $$results/6_1_fill.odb; \
	  cp $(TOP_ROOT)/tests/cases/eco_route_fix_bad/$$case.rpt $$reports/eco_route_drc.rpt; \
	  if $(TOP_ORFS) FLOW_VARIANT=$$variant RUN_SCRIPT=$(TOP_HOOKS)/eco_route_fix.tcl \
	     RUN_LOG_NAME_STEM=route_fix_bad run > $$reports/run.log 2>&1; then \
	    echo "top-eco-route-fix-bad: $$case passed, but must fail"; status=1; \
	  elif grep -q "top eco route fix:" $$reports/run.log; then \
	    echo "top-eco-route-fix-bad: $$case failed, as expected: $$(grep -o 'top eco route fix:.*' $$reports/run.log | head -1)"; \
	  else \
	    echo "top-eco-route-fix-bad: $$case failed for another reason (see $$reports/run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each bad sign-off report must fail the DRC verdict.
.PHONY: top-drc-verdict-bad
top-drc-verdict-bad:
	@status=0; \
	for case in tests/cases/drc_verdict_bad/*.json; do \
	  if python3 scripts/drc_verdict.py $$case; then \
	    echo "top-drc-verdict-bad: $$case passed, but must fail"; status=1; \
	  else \
	    echo "top-drc-verdict-bad: $$case failed, as expected"; \
	  fi; \
	done; \
	exit $$status
