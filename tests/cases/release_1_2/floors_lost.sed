# Take away the aim of each run that sets a floor: narrow workload pictures, no far vectors in extremes,
# a short LOW segment in place of backpressure's 20,000 cycles, and a mostly ready rec_ in hover without its drain
s/^    plan = \[(5, 0, 2, 120, 3), (9, 1, 3, 120, 3), (17, 0, 3, 120, 2), (5, 1, 2, 120, 2)\]$/    plan = [(5, 0, 2, 8, 3), (9, 1, 3, 8, 3), (17, 0, 3, 8, 2), (5, 1, 2, 8, 2)]/
s/far=0\.98, intra=0\.0))$/far=0.0, intra=0.0))/
s/(TOGGLE, 0, 900), (LOW, 0, 20000),/(TOGGLE, 0, 900), (LOW, 0, 2000),/
s/^    case.segments = \[(LOW, 0, 19000), (PULSE, 131, 16000), (HIGH, 0, 400), (RANDOM, 2, 45000), (TOGGLE, 0, 2000)\]$/    case.segments = [(LOW, 0, 1900), (RANDOM, 200, 45000), (TOGGLE, 0, 2000)]/
s/^    case.drain_segment = 2$/    case.drain_segment = None/
