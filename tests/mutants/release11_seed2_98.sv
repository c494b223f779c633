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

  wire [1:0] channel = gold.u_correlator.pass_channel_q;

  wire words_in_flight = gold.u_correlator.read_valid != '0
                      || gold.u_correlator.word_valid
                      || gold.u_correlator.stage_valid != '0
                      || gold.u_correlator.stage_run_first != '0
                      || gold.u_correlator.stage_run_last != '0
                      || gold.u_correlator.square_lane != '0
                      || gold.u_correlator.operand_valid
                      || gold.u_correlator.sum_valid
                      || gold.u_correlator.bin_valid_q
                      || gold.u_correlator.pass_end_q;

  // the correlator's channel is stable from the edge after pass_start until the next start,
  // and both copies have taken it before the first word comes back, so long before pass_end
  always_comb
    channel_taken_while_reading: assert (!gold.u_correlator.issue_on
                                         || gold.u_detector.pass_channel_q == channel && !gold.u_correlator.pass_start_q);

  // the mutated copy takes the channel at the next open edge of the state gate, which the
  // threshold multiply opens in the cycle after the start
  always_comb
    channel_taken_after_start: assert (!gold.u_correlator.issue_on || gold.u_detector.multiply_count == 4'd8
                                       || gate.u_detector.pass_channel_q == channel);

  always_comb
    channel_taken_before_words: assert (!words_in_flight
                                        || gold.u_detector.pass_channel_q == channel && gate.u_detector.pass_channel_q == channel);

endmodule
