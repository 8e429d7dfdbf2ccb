  // Proof of the stalled-cycle invariant of consolidation, included at the end of a copy of ism_consolidate

  `include "schedule.svh"

  // Count the first cycles, which a reset must cover
  logic [1:0] proof_age = 2'd0;
  logic past_enable;
  logic past_record;
  logic past_reset;
  logic past_reset_2;

  always_ff @(posedge clk) begin
    if (proof_age != 2'd3) proof_age <= proof_age + 2'd1;
    past_enable <= score_en;
    past_record <= rec_valid;
    past_reset <= rst;
    past_reset_2 <= past_reset;
  end

  // Start in reset, as the block does
  always_comb begin
    if (proof_age == 2'd0) assume (rst);
  end

`ifndef DROP_SCHEDULE
  // Assume the issue schedule of the window store (proved on ism_window)
  always_comb begin
    if (!rst) assume (schedule_ok);
  end
`endif

`ifndef DROP_ENABLE
  // Assume that scoring stops only in the cycle after a record is written, outside a reset (proved on ism_format)
  always_comb begin
    if (proof_age >= 2'd2 && past_enable && !score_en && !past_reset_2) assume (past_record);
  end
`endif

`ifdef DECISION_INVARIANT
  // Check that no decision step waits in a stalled cycle. Counted from the first cycle of decide_valid, a stall
  // three cycles before it holds level1_valid of the last round or level2_last, one two cycles before it holds
  // level2_last, one in that cycle holds decide_valid, and one a cycle after it holds pair_cost_valid.
  always_comb begin
    if (!rst && !score_en) begin
`ifndef COST_ONLY
      assert (!(level1_valid && level1_round == 4'(ROUNDS - 1)));
      assert (!level2_last);
`endif
      assert (!decide_valid);
      assert (!pair_cost_valid);
    end
  end

  // The stall gate of pair_cost_valid makes a difference only here, and that of cost_sum only where
  // pair_cost_valid is high in a stalled cycle
  always_comb begin
    if (!rst && !score_en) assert (pair_cost_valid == decide_valid);
  end
`endif

`ifdef LEMMAS
  // Strengthen the invariant for induction: the decision pipeline, the pairs in flight and the pending
  // picture end follow the schedule counters
  localparam int DECIDE_DELAY = LANE_DEPTH + 3;
  localparam int DECIDED = SCHEDULE_LAST_END + DECIDE_DELAY;

  // Tell whether a round end (of the last round only, if asked) was taken delay unstalled cycles ago
  function automatic logic ended(input logic started, input logic [7:0] since, input logic previous_started,
                                 input logic [7:0] since_previous, input int delay, input logic last_only);
    logic hit;
    hit = 1'b0;
    for (int q = 0; q < SCHEDULE_ROUNDS; q++) begin
      if (!last_only || q == SCHEDULE_ROUNDS - 1) begin
        if (started && since == 8'(16 * q + 19 + delay)) hit = 1'b1;
        if (previous_started && since_previous == 8'(16 * q + 19 + delay)) hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic [3:0] ended_round(input logic started, input logic [7:0] since,
                                             input logic previous_started, input logic [7:0] since_previous,
                                             input int delay);
    logic [3:0] round;
    round = 4'd0;
    for (int q = 0; q < SCHEDULE_ROUNDS; q++) begin
      if ((started && since == 8'(16 * q + 19 + delay))
          || (previous_started && since_previous == 8'(16 * q + 19 + delay))) round = 4'(q);
    end
    return round;
  endfunction

  logic [1:0] undecided;
  logic young_current;
  logic young_previous;

  assign undecided = 2'(schedule_started && schedule_since_start <= 8'(DECIDED))
                     + 2'(schedule_previous_started && schedule_since_previous <= 8'(DECIDED));

  always_comb begin
    if (!rst) begin
      for (int i = 0; i < LANE_DEPTH; i++) begin
        assert (end_delay[i] == ended(schedule_started, schedule_since_start, schedule_previous_started,
                                      schedule_since_previous, i + 1, 1'b0));
        if (end_delay[i]) assert (round_delay[i] == ended_round(schedule_started, schedule_since_start,
                                                                  schedule_previous_started, schedule_since_previous,
                                                                  i + 1));
      end
      assert (level1_valid == ended(schedule_started, schedule_since_start, schedule_previous_started,
                                    schedule_since_previous, LANE_DEPTH + 1, 1'b0));
      if (level1_valid) assert (level1_round == ended_round(schedule_started, schedule_since_start,
                                                            schedule_previous_started, schedule_since_previous,
                                                            LANE_DEPTH + 1));
      assert (level2_last == ended(schedule_started, schedule_since_start, schedule_previous_started,
                                   schedule_since_previous, LANE_DEPTH + 2, 1'b1));
      assert (decide_valid == ended(schedule_started, schedule_since_start, schedule_previous_started,
                                    schedule_since_previous, LANE_DEPTH + 3, 1'b1));
      assert (pair_cost_valid == ended(schedule_started, schedule_since_start, schedule_previous_started,
                                       schedule_since_previous, LANE_DEPTH + 4, 1'b1));
      assert (pairs_in_flight == undecided);
      assert (!schedule_previous_started || schedule_started);
      if (schedule_started && schedule_previous_started)
        assert (schedule_since_previous == 8'd255 || 9'(schedule_since_previous) >= 9'(schedule_since_start) + 9'(16 * SCHEDULE_ROUNDS));
      if (pic_pending) assert (pic_wait <= pairs_in_flight);
      if (vote_step) assert (pic_pending && pic_wait == 2'd0);
    end
  end

  // Pairs still undecided while the picture end waits for no pair started after the picture end
  assign young_current = !schedule_started || schedule_since_start > 8'(DECIDED)
                         || schedule_since_start <= (vote_step ? 8'd12 : 8'd11);
  assign young_previous = !schedule_previous_started || schedule_since_previous > 8'(DECIDED)
                          || schedule_since_previous <= (vote_step ? 8'd12 : 8'd11);

  always_comb begin
    if (!rst && pic_pending && pic_wait == 2'd0) begin
      assert (young_current);
      assert (young_previous);
    end
  end
`endif

`ifdef COST_LOADED_ALWAYS
  // Pair cost as loaded in every cycle, which must equal the real one wherever the picture sum takes it
  logic [18:0] pair_cost_always;

  always_ff @(posedge clk) begin
    if (decide_field) begin
      pair_cost_always <= 19'(best_cost[1]) + 19'(best_cost[2]);
    end else begin
      pair_cost_always <= {best_cost[0], 1'b0};
    end
  end

  always_comb begin
    if (!rst && score_en && !pic_record && pair_cost_valid) assert (pair_cost_always == pair_cost);
  end
`endif
