// Number of register-held crossbar maps, 1 to 4, for the top and the groups.
localparam NUM_MAPS = 3;
