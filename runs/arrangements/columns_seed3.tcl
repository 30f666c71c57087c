set place_seed 3
