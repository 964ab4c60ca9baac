# DESIGN PARAMETERS
# Both levels are synthesized with the same number of crossbar maps: the
# top checks a header's map selects against it and the hardened groups
# hold that many maps.
export NUM_MAPS = 3
