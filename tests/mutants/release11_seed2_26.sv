module mutant_invariants #(
  parameter int LANES = 3
);

  wire correlator_empty = !gold.u_correlator.issue_on
                       && gold.u_correlator.read_valid == '0
                       && !gold.u_correlator.word_valid
                       && gold.u_correlator.stage_run_last == '0
                       && gold.u_correlator.square_lane == '0
                       && !gold.u_correlator.operand_valid
                       && !gold.u_correlator.sum_valid
                       && !gold.u_correlator.bin_valid_q
                       && !gold.u_correlator.pass_end_q;

  wire low_idle = !gold.u_detector.low_any_q && !gate.u_detector.low_any_q;
  wire high_idle = !gold.u_detector.high_any_q && !gate.u_detector.high_any_q;

  // group_valid_q parts only in the cycle after a reset, while the correlator is reset too
  always_comb
    group_valid_after_reset: assert (gold.u_detector.group_valid_q == gate.u_detector.group_valid_q || correlator_empty);

  // the flags and the maximum can differ only until the next pass start clears them
  always_comb
    trackers_cleared_at_start: assert (gold.u_detector.low_any_q == gate.u_detector.low_any_q
                                       && gold.u_detector.high_any_q == gate.u_detector.high_any_q
                                       && gold.u_detector.max_q == gate.u_detector.max_q || correlator_empty);

  // a first or last position is read only after a mark of the current pass has set its flag
  always_comb
    low_positions_unread: assert (gold.u_detector.low_first_q == gate.u_detector.low_first_q
                                  && gold.u_detector.low_last_q == gate.u_detector.low_last_q || low_idle || correlator_empty);

  always_comb
    high_positions_unread: assert (gold.u_detector.high_first_q == gate.u_detector.high_first_q
                                   && gold.u_detector.high_last_q == gate.u_detector.high_last_q || high_idle || correlator_empty);

  // the divider stages load at every open edge of the state gate, which the reset value of
  // the mutated group_valid_q opens once more, and both copies load them in the cycle that
  // sets their valid bit
  always_comb
    divider_taken_when_valid: assert (!gold.u_detector.divide_valid_q
                                      || gold.u_detector.divide_channel_q == gate.u_detector.divide_channel_q
                                      && gold.u_detector.divide_error_q == gate.u_detector.divide_error_q);

  always_comb
    quotient_taken_when_valid: assert (!gold.u_detector.quotient_valid_q
                                       || gold.u_detector.quotient_channel_q == gate.u_detector.quotient_channel_q
                                       && gold.u_detector.quotient_q == gate.u_detector.quotient_q);

endmodule
