  // Proof of the issue schedule, included at the end of a copy of ism_window

  `include "schedule.svh"

  logic [1:0] proof_age = 2'd0;

  always_ff @(posedge clk) begin
    if (proof_age != 2'd3) proof_age <= proof_age + 2'd1;
  end

  always_comb begin
    if (proof_age == 2'd0) assume (rst);
  end

  // Check the pair starts and round ends against the schedule in every unstalled cycle
  always_comb begin
    if (!rst) assert (schedule_ok);
  end
