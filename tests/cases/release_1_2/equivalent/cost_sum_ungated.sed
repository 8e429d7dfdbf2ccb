# Let the picture's cost sum update in stalled cycles too
/^      cost_sum <= '0;$/{n;s/^    end else if (score_en) begin$/    end else begin/}
