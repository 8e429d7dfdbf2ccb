# Add field_bias to the cost of every field decision, so that the picture cost carries it, which the bench must refuse
s/pair_cost <= 19'(best_cost\[1\]) + 19'(best_cost\[2\]);/pair_cost <= 19'(best_cost[1]) + 19'(best_cost[2]) + 19'(pair_info[0].field_bias);/
