# Functional ECO settings

# placement of the new cells by their neighbours
set patch(placement_fanout) 24
set patch(placement_rounds) 4

# repair and routing rounds on extracted wires
set patch(rounds) 3

# repair only what misses, since the base is met at every corner
set patch(setup_margin) 0
set patch(hold_margin) 0
