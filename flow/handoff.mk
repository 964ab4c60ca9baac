# HAND-OFF VIEWS
# Both levels' views for chip integration, collected under build/handoff
# from the final databases. The partition's LEF and Liberty are the views
# that the top was built with. The top's Liberty is written one corner a
# session, like the partition's.
HANDOFF_DIR := $(SDE_TOP_DIR)/build/handoff
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_GROUP = $(HANDOFF_DIR)/sde_group
HANDOFF_TOP = $(HANDOFF_DIR)/sde_top

# $(1) corner, $(2) stdcell corner, $(3) SRAM corner
define handoff_top_lib
	HANDOFF_DB=$(TOP_FINAL_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(SDE_TOP_DIR)/constraints/sde_top.func.sdc HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_TOP) \
	  HANDOFF_LIBS="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(2).lib $(SRAM_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(3).lib $(GROUP_VIEWS)/sde_group_$(1).lib" \
	  openroad -no_init -no_splash -exit $(SDE_FLOW_DIR)/handoff/top_views.tcl > $(HANDOFF_TOP)/views_$(1).log 2>&1 || \
	  { tail -20 $(HANDOFF_TOP)/views_$(1).log; exit 1; }
endef

.PHONY: handoff
handoff: group-eco top-eco
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_GROUP) $(HANDOFF_TOP)
	cp $(GROUP_FINAL_RESULTS)/6_final.gds $(GROUP_FINAL_RESULTS)/6_final.v $(GROUP_FINAL_RESULTS)/6_final.spef $(HANDOFF_GROUP)/
	cp $(GROUP_VIEWS)/sde_group.lef $(GROUP_VIEWS)/sde_group_slow.lib $(GROUP_VIEWS)/sde_group_typ.lib \
	  $(GROUP_VIEWS)/sde_group_fast.lib $(HANDOFF_GROUP)/
	cp $(addprefix $(SDE_TOP_DIR)/constraints/sde_group,.func.sdc .shift.sdc) $(HANDOFF_GROUP)/
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.spef $(HANDOFF_TOP)/
	cp $(addprefix $(SDE_TOP_DIR)/constraints/sde_top,.func.sdc .shift.sdc) $(HANDOFF_TOP)/
	$(call handoff_top_lib,slow,slow_1p08V_125C,slow_1p08V_125C)
	$(call handoff_top_lib,typ,typ_1p20V_25C,typ_1p20V_25C)
	$(call handoff_top_lib,fast,fast_1p32V_m40C,fast_1p32V_m55C)
	rm -f $(HANDOFF_TOP)/views_*.log
	cd $(HANDOFF_DIR) && for level in sde_group sde_top; do \
	  for file in $$level/6_final.*; do mv $$file $$level/$$level.$${file##*.}; done; \
	done
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST
