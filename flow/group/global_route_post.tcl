# ANTENNAS
# A margin of 20% on the ratio leaves room for the detours of detailed
# routing. Diodes are placed next to the gates they protect.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# SUPPLY PINS OF NEW CELLS
global_connect
