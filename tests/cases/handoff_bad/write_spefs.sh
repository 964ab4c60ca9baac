#!/bin/sh
# Writes into folder $1 one SPEF for each of sign-off's extraction
# corners, each cut short inside its first net, for make handoff-bad. The
# corners differ only in their capacitance unit, the scale that sign-off
# gives each corner.
set -eu
mkdir -p "$1"
for corner in slow_1p08V_125C:1.12 fast_1p32V_m40C:0.88 typ_1p20V_25C:1; do
  name=${corner%%:*}
  unit=${corner##*:}
  cat > "$1/$name.spef" <<SPEF
*SPEF "ieee 1481-1999"
*DESIGN "sde_top"
*DATE "cut short"
*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*VERSION "26Q2"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT $unit PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk

*PORTS
clk I

*D_NET *1 0.0123
*CONN
*P clk I
*CAP
1 clk 0.0
SPEF
done
