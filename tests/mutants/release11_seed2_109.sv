module mutant_invariants #(
  parameter int LANES = 3
);

  // the two power_base registers part only at a reset, and a pass start clears both
  // before the correlator can send a bin, so bin_first is never read while they differ
  wire power_base_differs = gold.u_correlator.power_base != gate.u_correlator.power_base;

  wire correlator_empty = !gold.u_correlator.issue_on
                       && gold.u_correlator.read_valid == '0
                       && !gold.u_correlator.word_valid
                       && gold.u_correlator.stage_run_last == '0
                       && gold.u_correlator.square_lane == '0
                       && !gold.u_correlator.operand_valid
                       && !gold.u_correlator.sum_valid
                       && !gold.u_correlator.bin_valid_q
                       && !gold.u_correlator.pass_end_q;

  always_comb
    power_base_cleared_before_read: assert (!power_base_differs || correlator_empty);

endmodule
