# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 crosses the whole die. TopMetal1 straps are cut back wherever a
# group's abstract obstructs TopMetal1, which leaves them in the hub and the
# channels. Their offset puts one strap down the middle of the 30 um
# channels between the north and the south pairs.
# TopMetal2 straps of 8 um every 50.4 um left the strips and the east
# channel without a strap of one net, and pdngen's channel repair then put
# narrower stripes there, 4.18 to 4.78 um from the 8 um straps, against
# the 5.0 um that TM2.bR asks beside a line wider than 2.5 um (top-route-12).
# Straps of 2.2 um with one of each net every 9 um stay under that width,
# 2.3 um apart, and cross every strip and channel, so none is repaired
# (grid_check.tcl).
set pitch 37.8
set strap_width 2.2
set die [[ord::get_db_block] getDieArea]
set middle [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set offset [expr {fmod($middle, $pitch) - $strap_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 9.0 -offset 2.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# GROUP GRID
# The groups' supply pins are their TopMetal1 straps. The top reaches them
# from its TopMetal2 straps with vias alone.
define_pdn_grid -macro -name group -cells $::env(GROUP_MASTER) -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid group -layers {TopMetal1 TopMetal2}

# HEADER SRAM GRID
# The SRAMs' supply pins are upright Metal4 stripes, so horizontal Metal5
# straps cross them and carry the supply up to the TopMetal1 straps.
define_pdn_grid -macro -name header -cells $::env(HEADER_SRAM) -grid_over_pg_pins \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid header -layer Metal5 -width 2.4 -pitch 15.12 -offset 3.0 -spacing 5.16
add_pdn_connect -grid header -layers {Metal4 Metal5}
add_pdn_connect -grid header -layers {Metal5 TopMetal1}
