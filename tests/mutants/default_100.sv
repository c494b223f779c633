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

  // run_re of lane 0 is squared only after a run_done edge, at which both copies load it
  always_comb
    run_re_at_square: assert (!gold.u_correlator.stage_run_last[8]
                              || gold.u_correlator.g_lane[0].u_lane.run_re == gate.u_correlator.g_lane[0].u_lane.run_re);

  always_comb
    byte_products_at_square: assert (!gold.u_correlator.operand_valid && gold.u_correlator.operand_lane == '0
                                     || gold.u_correlator.byte_squares_re == gate.u_correlator.byte_squares_re
                                        && gold.u_correlator.byte_cross_re == gate.u_correlator.byte_cross_re);

  always_comb
    square_re_at_sum: assert (!gold.u_correlator.sum_valid && gold.u_correlator.sum_lane == '0
                              || gold.u_correlator.square_re == gate.u_correlator.square_re);

endmodule
