# The flow's check that follows writes no database when it fails, so the
# routed database is kept here first.
write_db $::env(RESULTS_DIR)/5_2_route-before-check.odb
