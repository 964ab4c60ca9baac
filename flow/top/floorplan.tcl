# SCAN CELLS
# Flops are swapped before the power grid is built, because scan_replace
# fails on this kit once the grid is in. Their scan pins stay open until the
# chains are stitched after global placement.
scan_replace

# MACROS AND OUTER PINS
source [file join [file dirname [info script]] macro_place.tcl]
