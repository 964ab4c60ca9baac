# TOPMETAL1 SAME-NET SPACING
# The kit's technology LEF gives TopMetal1 only "SPACING 1.64", and the
# detailed router checks a spacing between shapes of one net only under a
# SAMENET rule. So it took two TopVia1 landings of one net 1.82 um apart
# (a jog down to Metal5 and back up) as clean, while the kit's deck
# (TM1.b) measures the 0.18 um between them as a space: top-eco-4 left
# one such notch on _05520_ over the upper header SRAM, seen only by
# sign-off's DRC. The rule below makes the router hold same-net TopMetal1
# shapes 1.64 um apart too. It goes into the database's technology here,
# so the later stages and both ECO passes route under it.
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
if {$layer eq "NULL"} {
  error "detail_route_pre: no TopMetal1 in the technology"
}
set present 0
foreach rule [$layer getV54SpacingRules] {
  if {[$rule getCutSameNet] && [$rule getSpacing] >= [$layer getSpacing]} {
    set present 1
  }
}
if {!$present} {
  set rule [odb::dbTechLayerSpacingRule_create $layer]
  $rule setSpacing [$layer getSpacing]
  $rule setCutSameNet 1
  $rule setSameNetPgOnly 0
}
utl::info FLW 965 "TopMetal1 same-net spacing [ord::dbu_to_microns [$layer getSpacing]] um in the technology"
