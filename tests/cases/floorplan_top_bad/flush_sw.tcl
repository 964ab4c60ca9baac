# SW group flush with the south die edge, as the floorplan stood before the
# strips: the check must fail on the strip and on the SW port buffers.
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set group [$block findInst u_group_sw]
lassign [$group getLocation] x y
$group setPlacementStatus PLACED
$group setLocation $x [[$block getDieArea] yMin]
$group setPlacementStatus FIRM
write_db $::env(CHECK_BAD_DB)
