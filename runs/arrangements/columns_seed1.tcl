set place_seed 1
