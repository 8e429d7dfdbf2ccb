# Let the pair cost's valid follow the decision in stalled cycles too
/^      pair_cost_valid <= 1'b0;$/{n;s/^    end else if (score_en) begin$/    end else begin/}
