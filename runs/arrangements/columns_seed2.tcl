set place_seed 2
