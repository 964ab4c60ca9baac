SDE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SDE_ROOT := $(abspath $(SDE_FLOW)/..)
TOP_HOOKS := $(SDE_FLOW)/top
include $(SDE_FLOW)/common/platform.mk

# DESIGN
export DESIGN_NAME = sde_top
export DESIGN_NICKNAME = sde_top
export VERILOG_FILES = $(sort $(wildcard $(SDE_ROOT)/rtl/*.v))
export SDC_FILE = $(SDE_ROOT)/constraints/sde_top.sdc
export TOP_SDC = $(SDC_FILE)

# MACRO VIEWS
# The group comes from its abstract, one Liberty view per corner, each
# written in a session of its own. The header SRAMs' Liberty is read from
# run-time copies with the data outputs' max_capacitance in pF (top.mk).
export GROUP_VIEWS ?= $(SDE_ROOT)/build/flowtop/views
GROUP_GDS ?= $(SDE_ROOT)/build/flow/group/results/ihp-sg13g2/sde_group/eco/6_final.gds
SRAM_VIEWS ?= $(SDE_ROOT)/build/flowtop/lib
export HEADER_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export GROUP_MASTER = sde_group
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(HEADER_SRAM).lef $(GROUP_VIEWS)/sde_group.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(HEADER_SRAM).gds $(GROUP_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(HEADER_SRAM)_slow_1p08V_125C.lib $(GROUP_VIEWS)/sde_group_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(HEADER_SRAM)_fast_1p32V_m55C.lib $(GROUP_VIEWS)/sde_group_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(HEADER_SRAM)_typ_1p20V_25C.lib $(GROUP_VIEWS)/sde_group_typ.lib

# SYNTHESIS
# The group is a hardened macro here, so its RTL is left as a black box and
# the Liberty view stands in. ABC's area script maps faster logic on this
# kit than its speed script (signoff help closing, ihp-sg13g2 at size).
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_BLACKBOXES = sde_group
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export VERILOG_INCLUDE_DIRS = $(SDE_ROOT)/rtl

# FLOORPLAN
# The die is two group boxes wide and two high, with the channels between
# them, all taken from the group's LEF size. Channel widths are whole track
# pitches (0.48 in x, 0.42 in y) so that partition pins stay on the top's
# tracks in every orientation.
GROUP_SIZE = $(shell awk '/^MACRO sde_group/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(GROUP_VIEWS)/sde_group.lef 2>/dev/null)
export GROUP_WIDTH = $(word 1,$(GROUP_SIZE))
export GROUP_HEIGHT = $(word 2,$(GROUP_SIZE))
export NORTH_CHANNEL = 30.24
export WEST_SPINE = 100.38
export EAST_SHIFT = 34.02
# STRIPS
# Every outer-edge port of every group gets its top buffer in the first
# row outside the group's row halo, at the group pin (port_buffers.tcl), so
# the group pin sees the same load in all four contexts. The NW and SW
# groups therefore stand off the north and south die edges by a strip.
# The strips, the spine and the east pair's shift are set together by
# three rules:
# - The global router's gcells (7.2 um) start at the die's lower left
#   corner and take each group pin at the gcell of its centre. Every group
#   pin must keep a quarter of its gcell free of group outlines
#   (gcell_check.tcl). With the spine at 99.96 um and the east pair moved
#   in by 30.24 um, no south strip meets this for the outer and the notch
#   edges at once (best 0.21). A spine of 100.38 um and a shift of 34.02
#   um do, with a south strip of 19.32 um (least free fraction 0.28).
# - pdngen needs 14.28 um or more between a group's outer edge and the
#   core's edge. With less (strips of 11.34 to 13.44 um) it found no
#   TopMetal1 strap for the strip's rails and stopped with PDN-0179.
# - Rows stand on multiples of 3.78 um, so the buffer row lies 0.42 um
#   beyond the halo of the south pair and 1.26 um beyond that of the north
#   pair. No south strip between 15 and 40 um that meets the gcell rule
#   puts the two closer.
# The die grows by 33.60 um in y over the floorplan with NW flush with the
# north edge and SW 1.26 um above the south edge, and the east channel is
# 32.34 um.
export SOUTH_STRIP = 19.32
export NORTH_STRIP = 15.12
DIE_WIDTH = $(shell awk "BEGIN {printf \"%.2f\", 2 * $(GROUP_WIDTH) + $(NORTH_CHANNEL)}")
DIE_HEIGHT = $(shell awk "BEGIN {printf \"%.2f\", 2 * $(GROUP_HEIGHT) + $(WEST_SPINE) + $(SOUTH_STRIP) + $(NORTH_STRIP)}")
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0.84 $(DIE_WIDTH) $(shell awk "BEGIN {printf \"%.2f\", $(DIE_HEIGHT) - 0.84}")
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/floorplan.tcl

# MACROS
# floorplan.tcl places the groups and the header SRAMs, which face a shared
# band across the middle of the hub. The band is 32 rows. At 16 rows the
# pin edges of both SRAMs, their tie cells and the header logic filled it
# to 75%, and global routing overflowed there.
export HEADER_BAND = 120.96
export PRE_MACRO_PLACE_TCL = $(TOP_HOOKS)/macro_place_pre.tcl
export POST_MACRO_PLACE_TCL = $(TOP_HOOKS)/macro_place_post.tcl

# ROWS
export GROUP_ROW_HALO = 3.78
export SRAM_ROW_HALO = 7.56
export TAPCELL_TCL = $(TOP_HOOKS)/cut_rows.tcl

# POWER
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(TOP_HOOKS)/sram_rows.tcl

# PINS
# The west pins share the spine. Both horizontal layers are used, one track
# apart, since 250 pins meet 233 tracks a layer.
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 0.42
export PRE_IO_PLACEMENT_TCL = $(TOP_HOOKS)/io_constraints.tcl

# PLACEMENT
# The placers take each group as its bounding box. The hooks hide the group
# master from global placement and from the legality check, and the rows,
# which are cut to the L outlines, keep cells off the groups.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The outer-edge ports' buffers, one cell for all four contexts
# (port_buffers.tcl). It drives the strip's wire to the die edge, up to
# 48 um at SE, and the port's 10 fF.
export PORT_BUFFER_CELL = sg13g2_buf_2
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/global_place_pre.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/global_place_skip_io_post.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place_post.tcl
export PRE_RESIZE_TCL = $(TOP_HOOKS)/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_HOOKS)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_HOOKS)/detail_place_post.tcl

# DESIGN RULE MARGINS
# Sign-off reads the slow corner with wires 11% above the flow's nominal
# extraction. The routed top-route-7 then had 31 pins over the slew limit
# (3.65 ns against 2.51) and 29 over the capacitance limit (421 fF against
# 300), and two of those weak drivers alone put 4.3 ns into the worst
# setup path. The resizer therefore buffers to half the slew limit and to
# 70% of the capacitance limit.
export SLEW_MARGIN = 50
export CAP_MARGIN = 30

# ROUTING
# Top signals may use TopMetal1 in the hub and channels, where the grid
# leaves room.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# LATER STAGES
include $(TOP_HOOKS)/cts.mk
include $(TOP_HOOKS)/route.mk
