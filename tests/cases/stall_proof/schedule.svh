  // Issue schedule of pairs and rounds, counted in unstalled cycles
  // A pair starts with its first position (pair_start), and the end of its round q reaches consolidation
  // 16q + 19 unstalled cycles later: 16 positions a round, then four broadcast stages. The next pair starts
  // at least 16 * ROUNDS unstalled cycles after the one before it.
  localparam int SCHEDULE_ROUNDS = (CANDIDATES + LANES - 1) / LANES;
  localparam int SCHEDULE_LAST_END = 16 * (SCHEDULE_ROUNDS - 1) + 19;

  logic schedule_started;
  logic schedule_previous_started;
  logic [7:0] schedule_since_start;
  logic [7:0] schedule_since_previous;
  logic schedule_end;
  logic [3:0] schedule_round;
  logic schedule_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_started <= 1'b0;
      schedule_previous_started <= 1'b0;
      schedule_since_start <= '0;
      schedule_since_previous <= '0;
    end else if (score_en) begin
      if (pair_start) begin
        schedule_previous_started <= schedule_started;
        schedule_since_previous <= (schedule_since_start == 8'd255) ? 8'd255 : schedule_since_start + 8'd1;
        schedule_started <= 1'b1;
        schedule_since_start <= 8'd1;
      end else begin
        schedule_since_start <= (schedule_since_start == 8'd255) ? 8'd255 : schedule_since_start + 8'd1;
        schedule_since_previous <= (schedule_since_previous == 8'd255) ? 8'd255 : schedule_since_previous + 8'd1;
      end
    end
  end

  // Name the round end that the schedule expects now
  always_comb begin
    schedule_end = 1'b0;
    schedule_round = 4'd0;
    for (int q = 0; q < SCHEDULE_ROUNDS; q++) begin
      if (schedule_started && schedule_since_start == 8'(16 * q + 19)) begin
        schedule_end = 1'b1;
        schedule_round = 4'(q);
      end
    end
    if (schedule_previous_started && schedule_since_previous == 8'(SCHEDULE_LAST_END)) begin
      schedule_end = 1'b1;
      schedule_round = 4'(SCHEDULE_ROUNDS - 1);
    end
  end

  assign schedule_ok = !score_en
                       || ((!pair_start || !schedule_started || schedule_since_start >= 8'(16 * SCHEDULE_ROUNDS))
                           && bc_round_end == schedule_end && (!bc_round_end || bc_round == schedule_round));
