module mutant_invariants #(
  parameter int LANES = 3
);

  correlator_pass_rules #(
    .PROVE (1'b0)
  ) pass_rules (
    .pass_on         (gold.u_correlator.pass_on),
    .pass_start_q    (gold.u_correlator.pass_start_q),
    .issue_on        (gold.u_correlator.issue_on),
    .read_valid      (gold.u_correlator.read_valid),
    .word_valid      (gold.u_correlator.word_valid),
    .stage_valid     (gold.u_correlator.stage_valid),
    .stage_run_first (gold.u_correlator.stage_run_first),
    .stage_run_last  (gold.u_correlator.stage_run_last),
    .square_busy     (gold.u_correlator.square_lane != '0),
    .operand_valid   (gold.u_correlator.operand_valid),
    .sum_valid       (gold.u_correlator.sum_valid),
    .bin_valid_q     (gold.u_correlator.bin_valid_q),
    .pass_end_q      (gold.u_correlator.pass_end_q)
  );

  wire [6:1] stage_valid = gold.u_correlator.stage_valid;

  // a word is in the lane's product pipeline only during a pass, when the gate is open in
  // both copies, so every stage that holds a word holds the same one in both
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      angle_with_word: assert (!stage_valid[3]
                               || gold.u_correlator.g_lane[l].u_lane.angle == gate.u_correlator.g_lane[l].u_lane.angle);
      operands_with_word: assert (!stage_valid[4]
                                  || gold.u_correlator.g_lane[l].u_lane.cos_q == gate.u_correlator.g_lane[l].u_lane.cos_q
                                  && gold.u_correlator.g_lane[l].u_lane.sin_q == gate.u_correlator.g_lane[l].u_lane.sin_q
                                  && gold.u_correlator.g_lane[l].u_lane.re_q == gate.u_correlator.g_lane[l].u_lane.re_q
                                  && gold.u_correlator.g_lane[l].u_lane.im_q == gate.u_correlator.g_lane[l].u_lane.im_q);
      products_with_word: assert (!stage_valid[5]
                                  || gold.u_correlator.g_lane[l].u_lane.re_cos == gate.u_correlator.g_lane[l].u_lane.re_cos
                                  && gold.u_correlator.g_lane[l].u_lane.im_sin == gate.u_correlator.g_lane[l].u_lane.im_sin
                                  && gold.u_correlator.g_lane[l].u_lane.re_sin == gate.u_correlator.g_lane[l].u_lane.re_sin
                                  && gold.u_correlator.g_lane[l].u_lane.im_cos == gate.u_correlator.g_lane[l].u_lane.im_cos);
      rotation_with_word: assert (!stage_valid[6]
                                  || gold.u_correlator.g_lane[l].u_lane.prod_re == gate.u_correlator.g_lane[l].u_lane.prod_re
                                  && gold.u_correlator.g_lane[l].u_lane.prod_im == gate.u_correlator.g_lane[l].u_lane.prod_im);
    end
  end

endmodule
