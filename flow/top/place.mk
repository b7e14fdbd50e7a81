# Top placement settings

export PLACE_DENSITY = 0.55
