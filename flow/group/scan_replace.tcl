# SCAN CELLS
# Flops are swapped here, before the power grid is built, because
# scan_replace fails on this kit once the grid is in.
scan_replace
