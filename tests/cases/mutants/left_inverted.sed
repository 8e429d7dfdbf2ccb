# A planted fault in ism_consolidate, under which the property proof of the left-neighbour flag must fail
# The left neighbour is taken for the first pair of a row and left out for every other pair.
s/^      next_has_left <= (pair_col != 7'd0);$/      next_has_left <= (pair_col == 7'd0);/
