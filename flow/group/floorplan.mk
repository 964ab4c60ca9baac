# OUTLINE
# Bounding box and SE notch in um. The box is on the site grid (0.48) and
# the row grid (3.78). Rows keep one row height from the bottom and top
# edges, and the notch's top edge lies 0.84 um below a row boundary, so that
# no Metal1 rail reaches past the outline.
export GROUP_WIDTH = 1687.68
export GROUP_HEIGHT = 1640.52
export NOTCH_WIDTH = 777.60
export NOTCH_HEIGHT = 819.42
export DIE_AREA = 0 0 $(GROUP_WIDTH) $(GROUP_HEIGHT)
export CORE_AREA = 0 3.78 $(GROUP_WIDTH) 1636.74
export POST_FLOORPLAN_TCL = $(SDE_FLOW)/group/floorplan.tcl

# SYNTHESIS BUFFERS
# The buffers that ABC leaves on high-fanout nets are chains, which the
# placer cannot undo. They are removed, and placement buffers the nets.
export REMOVE_ABC_BUFFERS = 1

# ROUTING LAYERS
# The group reads its own capacity settings, which the placer and the
# global router share.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(SDE_FLOW)/group/fastroute.tcl

# MACROS
export SRAM_HALO = 7.56
export MACRO_PLACEMENT_TCL = $(SDE_FLOW)/group/macro_place.tcl
export TAPCELL_TCL = $(SDE_FLOW)/group/tapcell.tcl

# POWER
export PDN_TCL = $(SDE_FLOW)/group/pdn.tcl
export POST_PDN_TCL = $(SDE_FLOW)/group/supply_pins.tcl
