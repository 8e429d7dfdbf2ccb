# Load the pair cost in every cycle, not only with a decision
/^      pair_cost_valid <= decide_valid;$/,/^    if (score_en && decide_valid) begin$/s/^    if (score_en && decide_valid) begin$/    begin/
