# Claim that row 5, whose last beat was only just accepted, is surely parsed when the decoder reset falls
s/^        case.reset(DEC, trigger, 5, after_taken=True, delay=delay)$/        case.reset(DEC, trigger, 6, after_taken=True, delay=delay)/
