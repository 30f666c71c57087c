# Arrangement 1 with the placement density raised from 0.65 to 0.75 (probe)
set place_density 0.75
