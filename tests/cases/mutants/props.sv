// Properties under which three mutants change nothing

// Pair schedule facts that the own and left proofs rest on
// Mark m follows a pair's last position by m + 1 scoring cycles (stages, lane delay, reduction, decision, then
// the decided-row write), so the next pair has issued at most m positions when mark m is seen.
module prop_schedule #(
  parameter int ROUNDS = 7
) (
  input logic clk,
  input logic enable,
  input logic rst,
  input logic score_en,
  input logic issue_active,
  input logic [3:0] issue_round,
  input logic [3:0] issue_slot,
  input logic [43:0] stage,
  input logic [2:0] end_delay,
  input logic [11:0] round_delay,
  input logic level1_valid,
  input logic [3:0] level1_round,
  input logic level2_last,
  input logic decide_valid,
  input logic left_valid,
  input logic [1:0] pairs_in_flight,
  input logic pic_pending,
  input logic [1:0] pic_wait,
  input logic vote_step,
  input logic rec_valid,
  input logic [7:0] wp,
  input logic [7:0] rp,
  input logic wr_valid,
  input logic format_score_en,
  output logic [7:0] position,
  output logic write_ahead,
  output logic [1:0] stage1_block,
  output logic stage1_valid
);
  localparam logic [3:0] LAST = 4'(ROUNDS - 1);

  logic [10:0] marks;
  logic [10:0] early;
  logic [3:0] undecided;
  logic [7:0] waiting;
  logic [8:0] stored;

  assign position = {issue_round, issue_slot};
  assign stage1_valid = stage[10];
  assign stage1_block = stage[9:8];
  assign waiting = wp - rp;
  assign stored = {1'b0, waiting} + 9'(wr_valid);

  // Mark the last position of a pair on its way to the decision and the decided-row write
  assign marks[0] = stage[10] && stage[4] && stage[3:0] == LAST;
  assign marks[1] = stage[21] && stage[15] && stage[14:11] == LAST;
  assign marks[2] = stage[32] && stage[26] && stage[25:22] == LAST;
  assign marks[3] = stage[43] && stage[37] && stage[36:33] == LAST;
  assign marks[4] = end_delay[0] && round_delay[3:0] == LAST;
  assign marks[5] = end_delay[1] && round_delay[7:4] == LAST;
  assign marks[6] = end_delay[2] && round_delay[11:8] == LAST;
  assign marks[7] = level1_valid && level1_round == LAST;
  assign marks[8] = level2_last;
  assign marks[9] = decide_valid;
  assign marks[10] = left_valid;

  for (genvar m = 0; m < 11; m++) begin : g_early
    assign early[m] = !issue_active || position <= 8'(m);
  end

  assign undecided = 4'($countones(marks[9:0]));
  assign write_ahead = (marks != '0);

  always_ff @(posedge clk) begin
    if (enable && !rst) begin
`ifdef LEMMAS
      round_in_range: assert (!issue_active || issue_round <= LAST);
      one_mark: assert ($countones(marks) <= 1);
      marks_early: assert ((marks & ~early) == '0);
      in_flight: assert (4'(pairs_in_flight) == 4'(issue_active && position != 8'd0) + undecided);
      vote_wait: assert (!(pic_pending && pic_wait == 2'd0 && !vote_step) || !issue_active || position <= 8'd10);
      vote_early: assert (!(pic_pending && vote_step) || (pic_wait == 2'd0 && (!issue_active || position <= 8'd11)));
      record_early: assert (!rec_valid || !issue_active || position <= 8'd12);
`endif
    end
`ifdef LEMMAS
    if (enable) begin
      room_kept: assert (!format_score_en || stored <= 9'd120);
    end
`endif
  end
endmodule

// ism_candgen: the own vectors are always in before the last scaled reference vector
module prop_own_first #(
  parameter int SOURCE_ROUNDS = 2
) (
  input logic clk,
  input logic enable,
  input logic rst,
  input logic [2:0] scaled_count,
  input logic own_done,
  input logic own_valid,
  input logic own_pending,
  input logic [2:0] plan_state,
  input logic slot_full,
  input logic [2:0] read_count,
  input logic [1:0] read_valid,
  input logic scale_stage_valid,
  input logic scale_out_valid,
  input logic score_en,
  input logic issue_active,
  input logic [3:0] issue_slot,
  input logic [7:0] position,
  input logic stage1_valid,
  input logic [1:0] stage1_block
);
  localparam logic [2:0] PLAN_FETCH = 3'd4;

  logic [3:0] in_pipe;

  assign in_pipe = 4'(scaled_count) + 4'(read_valid[0]) + 4'(read_valid[1]) + 4'(scale_stage_valid)
                   + 4'(scale_out_valid);

  always_ff @(posedge clk) begin
    if (enable && !rst) begin
`ifdef PROP_OWN
      own_in_time: assert (!(scaled_count == 3'd6 && !own_done));
`ifdef LEMMAS
      // Reads of the scaled reference vectors
      reads_counted: assert (read_count <= 3'd6 && 4'(read_count) == in_pipe);
      reads_idle: assert (plan_state == PLAN_FETCH || (read_count == 3'd6 && scaled_count == 3'd6));

      // Own read of a fetched pair
      own_fetching: assert (!own_pending || (plan_state == PLAN_FETCH && !slot_full && !own_done && !own_valid));
      own_late_in_pair: assert (!own_pending || !issue_active || position >= 8'(16 * SOURCE_ROUNDS + 11));
      own_not_held: assert (!own_pending || score_en || !(stage1_valid && stage1_block == 2'd2));
      own_soon: assert (!own_pending || read_count <= 3'd1);
      own_second: assert (!(own_pending && read_count == 3'd1)
                          || (issue_active && issue_slot[1:0] == 2'd3 && stage1_valid && stage1_block == 2'd2));
      own_arrives: assert (!own_valid || (plan_state == PLAN_FETCH && (read_count == 3'd1 || read_count == 3'd2)));
      own_counted: assert (own_done || own_pending || own_valid);
`endif
`endif
    end
  end
endmodule

// ism_context: a picture that ends above entry 0 finds entry 0 already ended
module prop_head_ended (
  input logic clk,
  input logic enable,
  input logic rst_q,
  input logic pic_end,
  input logic ingest_valid,
  input logic [1:0] ingest_index,
  input logic head_ended
);
  always_ff @(posedge clk) begin
    if (enable && !rst_q) begin
`ifdef PROP_ENDED
      entry_ended: assert (!(pic_end && ingest_valid && ingest_index != 2'd0 && !head_ended));
`endif
    end
  end
endmodule

// ism_consolidate: the left-neighbour flag read by the median equals the one taken outside push cycles
module prop_left_flag (
  input logic clk,
  input logic enable,
  input logic rst,
  input logic push,
  input logic [6:0] pair_col,
  input logic median_fire,
  input logic next_has_left,
  input logic pred_pending,
  input logic [1:0] read_phase,
  input logic capture_valid,
  input logic [1:0] raw_fresh,
  input logic issue_active,
  input logic [7:0] position,
  input logic write_ahead
);
  logic shadow;
  logic pushed;

  // Load the flag as the mutant does, in every cycle without a push
  always_ff @(posedge clk) begin
    if (!push) begin
      shadow <= (pair_col != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    pushed <= push && !rst;
  end

  always_ff @(posedge clk) begin
    if (enable && !rst) begin
`ifdef PROP_LEFT
      left_same: assert (!median_fire || shadow == next_has_left);
`ifdef LEMMAS
      // Median of the pair being issued, within its first eleven positions
      median_early: assert (!pred_pending || (issue_active && position >= 8'd1 && position <= 8'd10));
      flag_kept: assert (!pred_pending || next_has_left == (pair_col != 7'd0));
      shadow_kept: assert (!pred_pending || pushed || shadow == (pair_col != 7'd0));
      pushed_phase: assert (!pushed || (pred_pending && read_phase == 2'd0));

      // Reads of the decided row above, which the one decided-row write can hold back once
      phase_range: assert (read_phase != 2'd3);
      phase_first: assert (!(pred_pending && position == 8'd1) || read_phase == 2'd0);
      phase_second: assert (!(pred_pending && position == 8'd2 && read_phase == 2'd0) || !write_ahead);
      phase_third: assert (!(pred_pending && position == 8'd3) || read_phase == 2'd2
                           || (read_phase == 2'd1 && !write_ahead));
      phase_done: assert (!(pred_pending && position >= 8'd4) || read_phase == 2'd2);
      capture_done: assert (!(pred_pending && position >= 8'd5) || !capture_valid);
      fresh_done: assert (!(pred_pending && position >= 8'd6) || raw_fresh == 2'b00);
`endif
`endif
    end
  end
endmodule
