module correlator_pass_rules #(
  parameter bit PROVE = 1'b1
) (
  input logic       pass_on,
  input logic       pass_start_q,
  input logic       issue_on,
  input logic [2:0] read_valid,
  input logic       word_valid,
  input logic [6:1] stage_valid,
  input logic [6:1] stage_run_first,
  input logic [8:1] stage_run_last,
  input logic       square_busy,
  input logic       operand_valid,
  input logic       sum_valid,
  input logic       bin_valid_q,
  input logic       pass_end_q
);

  wire busy = issue_on || read_valid != '0 || word_valid || stage_valid != '0 || stage_run_first != '0
           || stage_run_last != '0 || square_busy || operand_valid || sum_valid || bin_valid_q || pass_end_q;

  // the correlator's pipeline holds words only during a pass, and a pass starts on an empty pipeline
  always_comb begin
    if (PROVE) begin
      start_in_pass: assert (!pass_start_q || pass_on);
      pipeline_in_pass: assert (!busy || pass_on);
      start_on_empty: assert (!pass_start_q || !busy);
    end else begin
      start_in_pass_held: assume (!pass_start_q || pass_on);
      pipeline_in_pass_held: assume (!busy || pass_on);
      start_on_empty_held: assume (!pass_start_q || !busy);
    end
  end

endmodule

module correlator_pass #(
  parameter int LANES = 3
) (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         pass_req_valid,
  input logic [1:0]   pass_req_channel,
  input logic         bank_gnt,
  input logic [155:0] bank_rdata
);

  profile_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .pass_req_valid   (pass_req_valid),
    .pass_req_channel (pass_req_channel),
    .bank_req         (),
    .bank_sel         (),
    .bank_addr        (),
    .bank_gnt         (bank_gnt),
    .bank_rdata       (bank_rdata),
    .pass_start       (),
    .pass_channel     (),
    .bin_valid        (),
    .bin_first        (),
    .bin_power        (),
    .pass_end         (),
    .busy             ()
  );

  correlator_pass_rules rules (
    .pass_on         (u_correlator.pass_on),
    .pass_start_q    (u_correlator.pass_start_q),
    .issue_on        (u_correlator.issue_on),
    .read_valid      (u_correlator.read_valid),
    .word_valid      (u_correlator.word_valid),
    .stage_valid     (u_correlator.stage_valid),
    .stage_run_first (u_correlator.stage_run_first),
    .stage_run_last  (u_correlator.stage_run_last),
    .square_busy     (u_correlator.square_lane != '0),
    .operand_valid   (u_correlator.operand_valid),
    .sum_valid       (u_correlator.sum_valid),
    .bin_valid_q     (u_correlator.bin_valid_q),
    .pass_end_q      (u_correlator.pass_end_q)
  );

endmodule
