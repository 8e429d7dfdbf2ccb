  // Proof that scoring stops only after a record, included at the end of a copy of ism_format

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

  always_comb begin
    if (proof_age == 2'd0) assume (rst);
  end

  // Check that score_en falls only in the cycle after rec_valid, unless a reset came two cycles earlier
  always_comb begin
    if (proof_age >= 2'd2 && past_enable && !score_en && !past_reset_2) assert (past_record);
  end
