# OWN SIGN-OFF CHECKS
# Each check prints a PASS or FAIL line per item and fails on any FAIL,
# a missing input included. Every part of a check runs before it fails.
OWN_DIR ?= build/own
OWN_GROUP_RESULTS ?= build/flow/group/results/ihp-sg13g2/sde_group/eco
# The top's final layout is its second ECO pass's; its placed database is the base's.
OWN_TOP_RESULTS ?= build/flowtop/work/results/ihp-sg13g2/sde_top/eco2
OWN_TOP_BASE_RESULTS ?= build/flowtop/work/results/ihp-sg13g2/sde_top/base
OWN_GROUP_NETLIST ?= $(OWN_GROUP_RESULTS)/6_final.v
OWN_GROUP_SPEF ?= $(OWN_GROUP_RESULTS)/6_final.spef
OWN_GROUP_DB ?= $(OWN_GROUP_RESULTS)/6_final.odb
OWN_TOP_NETLIST ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_TOP_SPEF ?= $(OWN_TOP_RESULTS)/6_final.spef
OWN_TOP_DB ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_TOP_REPORT ?= build/signoff/sde_top/report.json
OWN_GROUP_REPORT ?= build/signoff/sde_group/report.json
OWN_BENCH ?= build/bench
OWN_RTL ?= $(sort $(wildcard rtl/*.v))
OWN_GROUPS := u_group_nw u_group_ne u_group_sw u_group_se
OWN_CASES := tests/cases
export FLAT_THREADS ?= 2

.PHONY: own-checks own-scan-shift own-four-state own-flat-timing own-targets own-sram-wells \
  own-top-place-netlist
own-checks:
	@status=0; \
	for check in own-scan-shift own-four-state own-flat-timing own-targets own-sram-wells; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "own-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

own-scan-shift:
	@status=0; \
	python3 scripts/scan_shift.py --level sde_group --netlist $(OWN_GROUP_NETLIST) \
	  --work $(OWN_DIR)/scan/sde_group || status=1; \
	python3 scripts/scan_shift.py --level sde_top --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_GROUP_NETLIST) \
	  --work $(OWN_DIR)/scan/sde_top || status=1; \
	exit $$status

own-four-state:
	@status=0; \
	python3 scripts/four_state.py --label rtl --rtl $(OWN_RTL) --work $(OWN_DIR)/four_state/rtl || status=1; \
	python3 scripts/four_state.py --label netlist --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_GROUP_NETLIST) \
	  --work $(OWN_DIR)/four_state/netlist || status=1; \
	exit $$status

# Flat timing reads sign-off's own extraction of each level at each corner,
# from the folders where its runs write their SPEFs.
OWN_TOP_PARASITICS ?= build/signoff/sde_top/parasitics
OWN_GROUP_PARASITICS ?= build/signoff/sde_group/parasitics

# The netlists are the ones that the same sign-off runs write beside their
# SPEFs. They hold the antenna diodes, which the flow's 6_final.v leaves out.
# Without them the SPEF reader drops each diode node with its resistors,
# which on top-eco-4 hid 0.29 ns of the reset wire into u_group_sw.
OWN_FLAT_TOP_NETLIST ?= $(patsubst %/parasitics,%/layout/final.v,$(OWN_TOP_PARASITICS))
OWN_FLAT_GROUP_NETLIST ?= $(patsubst %/parasitics,%/layout/final.v,$(OWN_GROUP_PARASITICS))

own-flat-timing:
	@scripts/flat_timing.sh $(OWN_DIR)/flat sde_top "$(OWN_FLAT_TOP_NETLIST) $(OWN_FLAT_GROUP_NETLIST)" \
	  "- $(OWN_TOP_PARASITICS) $(foreach group,$(OWN_GROUPS),$(group) $(OWN_GROUP_PARASITICS))" "$(OWN_GROUPS)" \
	  constraints/sde_top.func.sdc constraints/sde_top.shift.sdc

# $(1) script, $(2) database, $(3) log
define own_layout_target
mkdir -p $(OWN_DIR)/targets; \
TARGETS_DB=$(2) timeout 1800 openroad -no_init -no_splash -exit scripts/$(1) > $(3) 2>&1; \
code=$$?; grep -E '^(PASS|FAIL|INFO) ' $(3); grep -q '^FAIL ' $(3) && status=1; \
grep -q '^TARGETS DONE' $(3) && [ $$code -eq 0 ] || \
  { echo "FAIL targets $(1): openroad exited with $$code before the end, see $(3)"; status=1; }
endef

# The partition's utilization is held at global placement, in the base run
# that the ECO repaired.
OWN_GROUP_BASE_RESULTS ?= build/flow/group/results/ihp-sg13g2/sde_group/base
own-targets: export TARGETS_NETLIST = $(OWN_GROUP_BASE_RESULTS)/1_2_yosys.v
own-targets: export TARGETS_GP_DB = $(OWN_GROUP_BASE_RESULTS)/3_3_place_gp.odb
own-targets:
	@status=0; \
	$(call own_layout_target,target_utilization.tcl,$(OWN_GROUP_DB),$(OWN_DIR)/targets/utilization.log); \
	$(call own_layout_target,target_channels.tcl,$(OWN_TOP_DB),$(OWN_DIR)/targets/channels.log); \
	python3 scripts/targets_report.py --top-report $(OWN_TOP_REPORT) --partition-report $(OWN_GROUP_REPORT) \
	  --bench $(OWN_BENCH) || status=1; \
	exit $$status

# HEADER SRAM WELLS
# Sign-off's layout of the top holds the header SRAMs' wells and Metal1
# but not their taps, so its well deck reads every well column as a net of
# its own (signoff/pending, sde_top:drc:rule/NW.b1). This runs the kit's
# well rules on the flow's GDS around each header SRAM instead.
OWN_TOP_GDS ?= $(OWN_TOP_RESULTS)/6_final.gds
OWN_HEADER_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

own-sram-wells:
	@$(PYTHON_EXE) scripts/sram_wells.py --gds $(OWN_TOP_GDS) --cell $(OWN_HEADER_SRAM) \
	  --work $(OWN_DIR)/sram_wells 2>&1 | grep -E '^(PASS|FAIL) '; exit $${PIPESTATUS[0]}

# STRICT ANTENNA
# The partition's abstract carries no antenna areas, so a net across its
# edge is judged only in the GDS. The script edits the kit's antenna deck
# into a stricter copy in the output folder at each run. It is left out of
# own-checks, since on the top's GDS it runs for more than 90 minutes.
OWN_ANTENNA_THREADS ?= 4

.PHONY: own-antenna own-antenna-bad
own-antenna:
	@ANTENNA_THREADS=$(OWN_ANTENNA_THREADS) scripts/strict_antenna.sh $(OWN_DIR)/antenna $(OWN_TOP_GDS) sde_top

# A netlist of the top's placed database, to try the top's machinery before
# its routed netlist exists: make own-scan-shift OWN_TOP_NETLIST=build/own/top/3_place.v
own-top-place-netlist:
	@mkdir -p $(OWN_DIR)/top
	echo 'read_db $(OWN_TOP_BASE_RESULTS)/3_place.odb; write_verilog $(OWN_DIR)/top/3_place.v' > $(OWN_DIR)/top/write.tcl
	openroad -no_init -no_splash -exit $(OWN_DIR)/top/write.tcl

# BAD INPUTS
# Each passes only when its check fails, and fails on every item named in
# the case's expected_failures (one extended regular expression a line).
# $(1) log, $(2) case folder, $(3) target name
define own_expect_failures
if [ $$status -eq 0 ]; then echo "$(3): the check passed a bad input"; exit 1; fi; \
while read -r pattern; do \
  grep -Eq "^FAIL $$pattern" $(1) || { echo "$(3): no FAIL line matches '$$pattern'"; exit 1; }; \
done < $(2)/expected_failures; \
echo "$(3): the check failed the bad input on every expected item"
endef

.PHONY: own-checks-bad own-scan-shift-bad own-four-state-bad own-flat-timing-bad own-targets-bad \
  own-sram-wells-bad
own-checks-bad:
	@status=0; \
	for check in own-scan-shift-bad own-four-state-bad own-flat-timing-bad own-targets-bad own-sram-wells-bad \
	    own-antenna-bad own-l-overlap-cases; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

own-scan-shift-bad:
	@mkdir -p $(OWN_DIR)/bad/scan
	@python3 $(OWN_CASES)/scan_shift_bad/break.py $(OWN_GROUP_NETLIST) $(OWN_DIR)/bad/scan/broken.v
	@python3 scripts/scan_shift.py --level sde_group --netlist $(OWN_DIR)/bad/scan/broken.v \
	  --work $(OWN_DIR)/bad/scan > $(OWN_DIR)/bad/scan/check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(OWN_DIR)/bad/scan/check.log; \
	$(call own_expect_failures,$(OWN_DIR)/bad/scan/check.log,$(OWN_CASES)/scan_shift_bad,$@)

# The bad case is rtl/sde_top.v with the link FIFO and the groups cut off
# from the core reset, written here by sed; five lines must change.
own-four-state-bad:
	@mkdir -p $(OWN_DIR)/bad/four_state
	@sed -f $(OWN_CASES)/four_state_bad/cut_resets.sed $(filter %/sde_top.v,$(OWN_RTL)) \
	  > $(OWN_DIR)/bad/four_state/sde_top.v
	@changed=$$(diff $(filter %/sde_top.v,$(OWN_RTL)) $(OWN_DIR)/bad/four_state/sde_top.v | grep -c '^>'); \
	test "$$changed" -eq 5 || { echo "$@: cut_resets.sed changed $$changed lines of sde_top.v, not 5"; exit 1; }
	@python3 scripts/four_state.py --label bad \
	  --rtl $(OWN_DIR)/bad/four_state/sde_top.v $(filter-out %/sde_top.v,$(OWN_RTL)) \
	  --work $(OWN_DIR)/bad/four_state > $(OWN_DIR)/bad/four_state/check.log 2>&1; \
	status=$$?; grep -E '^FAIL ' $(OWN_DIR)/bad/four_state/check.log; \
	$(call own_expect_failures,$(OWN_DIR)/bad/four_state/check.log,$(OWN_CASES)/four_state_bad,$@)

# A small netlist with SPEFs that miss loaded nets and a clock far too
# fast, then the same netlist without its fast corner's SPEF. Last, a
# stand-in timer on the path writes reports with a line cut short and no
# port groups.
OWN_FLAT_BAD := $(OWN_CASES)/flat_timing_bad
own-flat-timing-bad:
	@mkdir -p $(OWN_DIR)/bad/flat/spef $(OWN_DIR)/bad/flat/slow_only
	@for spef in spef/slow_1p08V_125C spef/fast_1p32V_m40C slow_only/slow_1p08V_125C; do \
	  $(OWN_FLAT_BAD)/write_spef.sh $(OWN_DIR)/bad/flat/$$spef.spef || exit 1; \
	done
	@status=0; \
	for folder in spef slow_only; do \
	  scripts/flat_timing.sh $(OWN_DIR)/bad/flat tiny $(OWN_FLAT_BAD)/tiny.v "- $(OWN_DIR)/bad/flat/$$folder" "" \
	    $(OWN_FLAT_BAD)/tiny.sdc $(OWN_FLAT_BAD)/tiny.sdc || status=1; \
	done > $(OWN_DIR)/bad/flat/check.log 2>&1; \
	grep -E '^FAIL flat-timing (input|[a-z]+_[a-z]+ (parasitics|setup clk))' $(OWN_DIR)/bad/flat/check.log; \
	$(call own_expect_failures,$(OWN_DIR)/bad/flat/check.log,$(OWN_FLAT_BAD),$@)
	@PATH=$(CURDIR)/$(OWN_FLAT_BAD)/report:$$PATH scripts/flat_timing.sh $(OWN_DIR)/bad/flat/report tiny \
	  $(OWN_FLAT_BAD)/tiny.v "- $(OWN_DIR)/bad/flat/spef" "" $(OWN_FLAT_BAD)/tiny.sdc $(OWN_FLAT_BAD)/tiny.sdc \
	  > $(OWN_DIR)/bad/flat/report.log 2>&1; \
	status=$$?; grep -E '^FAIL flat-timing slow_func report' $(OWN_DIR)/bad/flat/report.log | head -4; \
	$(call own_expect_failures,$(OWN_DIR)/bad/flat/report.log,$(OWN_FLAT_BAD)/report,$@)

# The top's placed database with u_group_ne moved east, and sign-off
# reports with a late and uneven start and too much drop in all.
OWN_TARGETS_BAD := $(OWN_CASES)/targets_bad
own-targets-bad:
	@mkdir -p $(OWN_DIR)/bad/targets
	@TARGETS_SOURCE=$(OWN_TOP_BASE_RESULTS)/3_place.odb TARGETS_MOVED=$(OWN_DIR)/bad/targets/moved.odb \
	  openroad -no_init -no_splash -exit $(OWN_TARGETS_BAD)/move.tcl > $(OWN_DIR)/bad/targets/move.log 2>&1 || \
	  { tail -5 $(OWN_DIR)/bad/targets/move.log; exit 1; }
	@status=0; \
	{ $(call own_layout_target,target_channels.tcl,$(OWN_DIR)/bad/targets/moved.odb,$(OWN_DIR)/bad/targets/channels.log); \
	  python3 scripts/targets_report.py --top-report $(OWN_TARGETS_BAD)/top_report.json \
	    --partition-report $(OWN_TARGETS_BAD)/partition_report.json --bench $(OWN_DIR)/bad/targets || status=1; \
	} > $(OWN_DIR)/bad/targets/check.log 2>&1; \
	grep -E '^FAIL ' $(OWN_DIR)/bad/targets/check.log; \
	$(call own_expect_failures,$(OWN_DIR)/bad/targets/check.log,$(OWN_TARGETS_BAD),$@)

# The same windows without Activ, so that no well has a tap.
own-sram-wells-bad:
	@mkdir -p $(OWN_DIR)/bad/sram_wells
	@$(PYTHON_EXE) scripts/sram_wells.py --gds $(OWN_TOP_GDS) --cell $(OWN_HEADER_SRAM) \
	  --work $(OWN_DIR)/bad/sram_wells --strip 1/0 > $(OWN_DIR)/bad/sram_wells/check.log 2>&1; \
	status=$$?; grep -E '^FAIL ' $(OWN_DIR)/bad/sram_wells/check.log; \
	$(call own_expect_failures,$(OWN_DIR)/bad/sram_wells/check.log,$(OWN_CASES)/sram_wells_bad,$@)

# A gate on 800 um of wire without a diode, the same gate with a diffusion
# joined on Metal2 alone, then the check's own failures: no kit deck, a
# kit deck that the edits miss, a time-out, a top cell not in the GDS, and
# reports cut short, without a category or without a ratio, or missing.
OWN_ANTENNA_BAD := $(OWN_CASES)/antenna_bad
OWN_ANTENNA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
own-antenna-bad: export ANTENNA_THREADS = $(OWN_ANTENNA_THREADS)
own-antenna-bad:
	@mkdir -p $(OWN_DIR)/bad/antenna/old_deck
	@for variant in antenna_bad late_diode; do \
	  $(PYTHON_EXE) $(OWN_ANTENNA_BAD)/write_gds.py $$variant $(OWN_DIR)/bad/antenna/$$variant.gds || exit 1; \
	done
	@sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(OWN_ANTENNA_KIT) > $(OWN_DIR)/bad/antenna/old_deck/antenna.drc
	@status=0; bad=$(OWN_DIR)/bad/antenna; \
	{ for variant in antenna_bad late_diode; do \
	    scripts/strict_antenna.sh $$bad/$$variant $$bad/$$variant.gds $$variant || status=1; \
	  done; \
	  ANTENNA_KIT_DECKS=$$bad/missing scripts/strict_antenna.sh $$bad/no_deck $$bad/antenna_bad.gds antenna_bad no_deck; \
	  ANTENNA_KIT_DECKS=$$bad/old_deck scripts/strict_antenna.sh $$bad/old_deck $$bad/antenna_bad.gds antenna_bad old_deck; \
	  ANTENNA_TIMEOUT=1 scripts/strict_antenna.sh $$bad/time_out $$bad/antenna_bad.gds antenna_bad time_out; \
	  scripts/strict_antenna.sh $$bad/no_cell $$bad/antenna_bad.gds missing_cell no_cell; \
	  python3 $(OWN_ANTENNA_BAD)/cut_report.py $$bad/antenna_bad/strict_antenna.lyrdb $$bad; \
	  for report in cut_short no_category no_ratio no_report; do \
	    python3 scripts/strict_antenna.py --report $$bad/$$report.lyrdb --label $$report; \
	  done; \
	} > $$bad/check.log 2>&1; \
	grep -E '^FAIL ' $$bad/check.log; \
	$(call own_expect_failures,$$bad/check.log,$(OWN_ANTENNA_BAD),$@)

# L OUTLINES
# Two stand-in groups (tests/cases/l_overlap/sde_group.lef), a header SRAM
# and a few cells, built on the kit's LEFs. Case good must pass. Every other
# case must fail, and its log must match each line of the case's .expected
# file (one extended regular expression a line). OWN_L_OVERLAP_SCRIPT runs
# the cases on another copy of the check.
OWN_L_OVERLAP := $(OWN_CASES)/l_overlap
OWN_L_OVERLAP_SCRIPT ?= scripts/check_l_overlap.tcl
OWN_L_OVERLAP_CASES := good sram_on_arm groups_overlap sram_unplaced

.PHONY: own-l-overlap-cases
own-l-overlap-cases:
	@mkdir -p $(OWN_DIR)/l_overlap
	@L_OVERLAP_DIR=$(OWN_DIR)/l_overlap timeout 300 openroad -no_init -no_splash -exit $(OWN_L_OVERLAP)/build.tcl \
	  > $(OWN_DIR)/l_overlap/build.log 2>&1 || { tail -5 $(OWN_DIR)/l_overlap/build.log; exit 1; }
	@status=0; \
	for case in $(OWN_L_OVERLAP_CASES); do \
	  log=$(OWN_DIR)/l_overlap/$$case.log; \
	  CHECK_DB=$(OWN_DIR)/l_overlap/$$case.odb timeout 300 openroad -no_init -no_splash -exit \
	    $(OWN_L_OVERLAP_SCRIPT) > $$log 2>&1; \
	  code=$$?; grep -E '^check_l_overlap: (PASS|FAIL)' $$log | sed "s/^/$$case: /"; \
	  if [ $$case = good ]; then \
	    [ $$code -eq 0 ] || { echo "$@: the check failed case good with exit $$code, see $$log"; status=1; }; \
	  elif [ $$code -eq 0 ]; then \
	    echo "$@: the check passed the bad case $$case"; status=1; \
	  fi; \
	  while read -r pattern; do \
	    grep -Eq "$$pattern" $$log || { echo "$@: no line of $$log matches '$$pattern'"; status=1; }; \
	  done < $(OWN_L_OVERLAP)/$$case.expected || status=1; \
	done; \
	echo "$@: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# REBUDGET
# The partition's port budgets from the flat run against the partition
# alone. OWN_REBUDGET_TRIAL=1 runs without the top's SPEF, marks every line
# of the table TRIAL and exits non-zero.
OWN_REBUDGET_TRIAL ?= 0

.PHONY: rebudget
rebudget:
	@scripts/rebudget.sh $(if $(filter 1,$(OWN_REBUDGET_TRIAL)),--trial) $(OWN_DIR)/rebudget \
	  $(OWN_TOP_NETLIST) $(OWN_TOP_SPEF) $(OWN_GROUP_NETLIST) $(OWN_GROUP_SPEF) "$(OWN_GROUPS)"
