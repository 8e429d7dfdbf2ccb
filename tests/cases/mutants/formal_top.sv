// Block with free inputs for the property proofs

module formal_top (
  input logic clk,
  input logic core_rst_n,
  input logic dec_rst_n,
  input logic [127:0] side_tdata,
  input logic side_tlast,
  input logic side_tvalid,
  input logic [255:0] ref_tdata,
  input logic ref_tlast,
  input logic ref_tvalid,
  input logic rec_tready
);

  // Hold both resets for six cycles, then leave them free
  logic [3:0] steps = 4'd0;

  always_ff @(posedge clk) begin
    if (steps != 4'd15) steps <= steps + 4'd1;
  end

  always_comb begin
    if (steps < 4'd6) assume (!core_rst_n && !dec_rst_n);
  end

  // Both clock pins take one clock, because the decoder side is cut off at the FIFO
  mesarthim_ism dut (
    .core_clk(clk), .core_rst_n(core_rst_n), .dec_clk(clk), .dec_rst_n(dec_rst_n),
    .side_tdata(side_tdata), .side_tlast(side_tlast), .side_tvalid(side_tvalid), .side_tready(),
    .ref_tdata(ref_tdata), .ref_tlast(ref_tlast), .ref_tvalid(ref_tvalid), .ref_tready(),
    .rec_tdata(), .rec_tlast(), .rec_tvalid(), .rec_tready(rec_tready),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out()
  );

  // Properties, tied to the design's own nets after flattening
  // LANES must equal the top's default, which scripts/mutant_props.sh checks.
  localparam int LANES = 14;
  localparam int ROUNDS = (96 + LANES - 1) / LANES;
  localparam int SOURCE_ROUNDS = (15 - 1) / LANES + 1;

  logic [7:0] position;
  logic write_ahead;
  logic stage1_valid;
  logic [1:0] stage1_block;

  prop_schedule #(.ROUNDS(ROUNDS)) u_prop_schedule (
    .clk(clk), .enable(steps >= 4'd6), .rst(), .score_en(), .issue_active(), .issue_round(), .issue_slot(), .stage(),
    .end_delay(), .round_delay(), .level1_valid(), .level1_round(), .level2_last(), .decide_valid(), .left_valid(),
    .pairs_in_flight(), .pic_pending(), .pic_wait(), .vote_step(), .rec_valid(), .wp(), .rp(), .wr_valid(),
    .format_score_en(), .position(position), .write_ahead(write_ahead), .stage1_block(stage1_block),
    .stage1_valid(stage1_valid)
  );
  prop_own_first #(.SOURCE_ROUNDS(SOURCE_ROUNDS)) u_prop_own_first (
    .clk(clk), .enable(steps >= 4'd6), .rst(), .scaled_count(), .own_done(), .own_valid(), .own_pending(),
    .plan_state(), .slot_full(), .read_count(), .read_valid(), .scale_stage_valid(), .scale_out_valid(), .score_en(),
    .issue_active(), .issue_slot(), .position(position), .stage1_valid(stage1_valid), .stage1_block(stage1_block)
  );
  prop_head_ended u_prop_head_ended (.clk(clk), .enable(steps >= 4'd6), .rst_q(), .pic_end(), .ingest_valid(), .ingest_index(),
                                     .head_ended());
  prop_left_flag u_prop_left_flag (
    .clk(clk), .enable(steps >= 4'd6), .rst(), .push(), .pair_col(), .median_fire(), .next_has_left(), .pred_pending(),
    .read_phase(), .capture_valid(), .raw_fresh(), .issue_active(), .position(position), .write_ahead(write_ahead)
  );

endmodule
