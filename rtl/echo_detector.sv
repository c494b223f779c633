module echo_detector #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [7:0]          threshold,
  input  logic [7:0]          pre_span,
  input  logic [7:0]          target,
  input  logic [3:0]          tolerance,
  input  logic                offset_hold,
  input  logic                bus_reset,

  input  logic                carrier0_valid,
  input  logic [1:0]          carrier0_channel,
  input  logic                sym_start_valid,
  input  logic [1:0]          sym_start_channel,
  input  logic                sym_end_valid,
  input  logic [1:0]          sym_end_channel,
  input  logic [1:0]          sym_end_phase,

  input  logic                pass_start,
  input  logic [1:0]          pass_channel,
  input  logic                bin_valid,
  input  logic [7:0]          bin_first,
  input  logic [LANES*36-1:0] bin_power,
  input  logic                pass_end,

  output logic [7:0]          epoch,
  output logic [3:0]          switch_due,
  output logic [143:0]        epoch_pos,
  output logic [39:0]         center,

  output logic                offset_valid_q,
  output logic [1:0]          offset_channel_q,
  output logic [13:0]         offset_value_q,

  output logic [15:0]         mask,
  output logic [3:0]          pending,
  output logic [31:0]         passes
);

  // symbol events, registered after their trip from the extractor
  logic       event_start_valid;
  logic [1:0] event_start_channel;
  logic       event_end_valid;
  logic [1:0] event_end_channel;
  logic [1:0] event_end_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_start_valid <= 1'b0;
      event_end_valid <= 1'b0;
    end else begin
      event_start_valid <= sym_start_valid;
      event_end_valid <= sym_end_valid;
    end
    event_start_channel <= sym_start_channel;
    event_end_channel <= sym_end_channel;
    event_end_phase <= sym_end_phase;
  end

  logic [1:0]        epoch_q [4];
  logic [8:0]        position_q [4][4];
  logic signed [9:0] center_q [4];
  logic [3:0]        mask_q [4];
  logic [35:0]       peak_q [4];
  logic [3:0]        peak_valid_q;
  logic [3:0]        pending_q;
  logic [3:0]        sent_q;
  logic [7:0]        passes_q [4];
  logic signed [8:0] shift_q [4];
  logic [1:0]        start_count_q [4];
  logic [3:0]        result_valid_q;
  logic signed [9:0] result_center_q [4];
  logic signed [8:0] result_earliest_q [4];

  logic        pass_full_q;
  logic [1:0]  pass_channel_q;
  logic [1:0]  pass_epoch_q;
  logic        pass_peak_valid_q;
  logic [35:0] multiplicand_q;
  logic [7:0]  multiplier_q;
  logic [3:0]  multiply_count;
  logic [35:0] limit;

  logic [8:0]       cut;
  logic [8:0]       bin_index [LANES];
  logic [35:0]      bin_value [LANES];
  logic [LANES-1:0] bin_inside;
  logic [LANES-1:0] bin_mark;
  logic [LANES-1:0] bin_high;
  logic [LANES-1:0] bin_largest;
  logic [35:0]      group_max;

  logic             group_valid_q;
  logic [7:0]       group_base_q;
  logic [LANES-1:0] group_mark_q;
  logic [LANES-1:0] group_high_q;
  logic [35:0]      group_max_q;

  logic        low_any_q;
  logic [7:0]  low_first_q;
  logic [7:0]  low_last_q;
  logic        high_any_q;
  logic [7:0]  high_first_q;
  logic [7:0]  high_last_q;
  logic [35:0] max_q;

  logic [LANES-1:0] low_marks;
  logic [LANES-1:0] high_marks;
  logic [7:0]       low_first_lane;
  logic [7:0]       low_last_lane;
  logic [7:0]       high_first_lane;
  logic [7:0]       high_last_lane;
  logic             low_any_next;
  logic [7:0]       low_first_next;
  logic [7:0]       low_last_next;
  logic             high_any_next;
  logic [7:0]       high_first_next;
  logic [7:0]       high_last_next;
  logic [35:0]      max_next;
  logic signed [8:0] earliest;
  logic signed [8:0] latest;
  logic signed [9:0] pass_center;
  logic              pass_valid;
  logic              pass_result;

  logic [1:0]        start_channel;
  logic              start_switch;
  logic              start_apply;
  logic signed [9:0] start_error;
  logic              start_offset;
  logic [3:0]        pending_set;

  logic              divide_valid_q;
  logic [1:0]        divide_channel_q;
  logic signed [9:0] divide_error_q;
  logic              quotient_valid_q;
  logic [1:0]        quotient_channel_q;
  logic [10:0]       divide_value;
  logic [8:0]        quotient_q;
  logic signed [8:0] offset_shift;
  logic [9:0]        offset_samples_q;

  // clock gate
  // the detector acts only on symbol and pass events and for a few cycles after them.
  // The event registers, the carrier 0 decisions that are registered a cycle ahead, the
  // result wait and the offset port register stay on the free clock.
  logic state_enable;
  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // threshold, one multiplier bit per cycle from the lsb
  // each step drops the bit that falls below the divide by 256, so limit ends as the floor of the quotient
  always_ff @(posedge state_clk) begin
    if (rst) begin
      multiply_count <= '0;
    end else if (pass_start) begin
      multiplicand_q <= peak_q[pass_channel];
      multiplier_q <= threshold;
      limit <= '0;
      multiply_count <= 4'd8;
    end else if (multiply_count != 4'd0) begin
      limit <= 36'((37'(limit) + (multiplier_q[0] ? 37'(multiplicand_q) : 37'd0)) >> 1);
      multiplier_q <= {1'b0, multiplier_q[7:1]};
      multiply_count <= multiply_count - 4'd1;
    end
  end

  // pass start record
  always_ff @(posedge state_clk) begin
    if (pass_start) begin
      pass_channel_q <= pass_channel;
      pass_full_q <= &mask_q[pass_channel];
      pass_epoch_q <= epoch_q[pass_channel];
      pass_peak_valid_q <= peak_valid_q[pass_channel];
    end
  end

  // bin marks and group maximum
  assign cut = 9'd256 - 9'(pre_span);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bin_index[l] = 9'(bin_first) + 9'(l);
      bin_value[l] = bin_power[36 * l +: 36];
      bin_inside[l] = !bin_index[l][8];
      bin_mark[l] = bin_inside[l] && bin_value[l] > limit;
      bin_high[l] = bin_index[l] >= cut;
    end
  end

  always_comb begin
    group_max = '0;
    for (int l = 0; l < LANES; l++) begin
      bin_largest[l] = bin_inside[l];
      for (int k = 0; k < LANES; k++) begin
        if (k != l && bin_inside[k] && bin_value[k] > bin_value[l])
          bin_largest[l] = 1'b0;
      end
      if (bin_largest[l])
        group_max = group_max | bin_value[l];
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst)
      group_valid_q <= 1'b0;
    else
      group_valid_q <= bin_valid;
  end

  always_ff @(posedge state_clk) begin
    if (bin_valid) begin
      group_base_q <= bin_first;
      group_mark_q <= bin_mark;
      group_high_q <= bin_high;
      group_max_q <= group_max;
    end
  end

  // bins come in ascending order, so the first and last marked bin on each side of the cut
  // are tracked as they arrive and no map is scanned after the pass
  always_comb begin
    low_marks = group_valid_q ? group_mark_q & ~group_high_q : '0;
    high_marks = group_valid_q ? group_mark_q & group_high_q : '0;
    low_first_lane = '0;
    low_last_lane = '0;
    high_first_lane = '0;
    high_last_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (low_marks[l])
        low_first_lane = 8'(l);
      if (high_marks[l])
        high_first_lane = 8'(l);
    end
    for (int l = 0; l < LANES; l++) begin
      if (low_marks[l])
        low_last_lane = 8'(l);
      if (high_marks[l])
        high_last_lane = 8'(l);
    end

    low_any_next = low_any_q || low_marks != '0;
    low_first_next = low_any_q ? low_first_q : group_base_q + low_first_lane;
    low_last_next = low_marks != '0 ? group_base_q + low_last_lane : low_last_q;
    high_any_next = high_any_q || high_marks != '0;
    high_first_next = high_any_q ? high_first_q : group_base_q + high_first_lane;
    high_last_next = high_marks != '0 ? group_base_q + high_last_lane : high_last_q;
    max_next = group_valid_q && group_max_q > max_q ? group_max_q : max_q;
  end

  always_ff @(posedge state_clk) begin
    if (pass_start) begin
      low_any_q <= 1'b0;
      high_any_q <= 1'b0;
      max_q <= '0;
    end else begin
      low_any_q <= low_any_next;
      low_first_q <= low_first_next;
      low_last_q <= low_last_next;
      high_any_q <= high_any_next;
      high_first_q <= high_first_next;
      high_last_q <= high_last_next;
      max_q <= max_next;
    end
  end

  // pass result
  assign earliest = high_any_next ? {1'b1, high_first_next} : {1'b0, low_first_next};
  assign latest = low_any_next ? {1'b0, low_last_next} : {1'b1, high_last_next};
  assign pass_center = 10'(earliest) + 10'(latest);
  assign pass_valid = pass_full_q && &mask_q[pass_channel_q] && epoch_q[pass_channel_q] == pass_epoch_q;
  assign pass_result = pass_peak_valid_q && (low_any_next || high_any_next) && !pending_q[pass_channel_q] && !pending_set[pass_channel_q];

  // carrier 0 actions
  // the switch targets, the due flags and the offset decision are registered a cycle
  // ahead, because the state behind them stands still for a whole symbol before its
  // carrier 0 and the decoded update would not fit one cycle after the event
  logic [3:0]        switch_due_q;
  logic [3:0]        offset_due_q;
  logic signed [9:0] error_q [4];
  logic [8:0]        switched_position_q [4];
  logic signed [9:0] switched_center_q [4];

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      if (rst)
        switch_due_q[ch] <= 1'b0;
      else
        switch_due_q[ch] <= pending_q[ch] && start_count_q[ch] == 2'd2;
      error_q[ch] <= 10'(result_earliest_q[ch]) - 10'(signed'(target));
      offset_due_q[ch] <= distance(error_q[ch]) > 10'(tolerance);
      switched_position_q[ch] <= position_q[ch][epoch_q[ch]] + shift_q[ch];
      switched_center_q[ch] <= moved_center(center_q[ch], shift_q[ch]);
    end
  end

  assign switch_due = switch_due_q;
  assign start_channel = event_start_channel;
  assign start_switch = event_start_valid && switch_due_q[start_channel];
  // a result waits two cycles after it is stored, until its offset decision is registered;
  // a store over an unapplied result starts the wait again, so the center and the decision
  // that a carrier 0 applies always come from one result
  logic [3:0] result_seen_q;
  logic [3:0] result_ready_q;
  logic [3:0] result_store;

  assign result_store = pass_end && pass_valid && pass_result ? 4'b0001 << pass_channel_q : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_seen_q <= '0;
      result_ready_q <= '0;
    end else begin
      result_seen_q <= result_valid_q & ~result_store;
      result_ready_q <= result_valid_q & result_seen_q & ~result_store;
    end
  end

  assign start_apply = event_start_valid && !switch_due_q[start_channel] && result_valid_q[start_channel] && result_ready_q[start_channel];
  assign start_error = error_q[start_channel];
  // while the core's copy of OFFSET_HOLD is set, an applied result drops its offset decision
  assign start_offset = offset_due_q[start_channel] && !offset_hold;
  assign pending_set = start_apply && start_offset ? 4'b0001 << start_channel : 4'b0000;

  // offsets that have left the block
  // the engine is not reset with the core, so a core reset keeps a sent offset and still counts
  // the carriers 0 that were accepted before it but had not reached the detector; a third one
  // completes the switch, since the sweep removes every word of the old window
  logic [3:0] flight_start;
  logic [3:0] sent_kept;

  always_comb begin
    flight_start = '0;
    if (carrier0_valid)
      flight_start[carrier0_channel] = 1'b1;
    if (sym_start_valid)
      flight_start[sym_start_channel] = 1'b1;
    if (event_start_valid)
      flight_start[event_start_channel] = 1'b1;
    for (int ch = 0; ch < 4; ch++)
      sent_kept[ch] = sent_q[ch] && !bus_reset && !(flight_start[ch] && start_count_q[ch] == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_q <= sent_kept;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        if (offset_valid_q && offset_channel_q == 2'(ch))
          sent_q[ch] <= 1'b1;
        else if (start_switch && start_channel == 2'(ch))
          sent_q[ch] <= 1'b0;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      for (int ch = 0; ch < 4; ch++) begin
        epoch_q[ch] <= '0;
        center_q[ch] <= '0;
        mask_q[ch] <= '0;
        peak_q[ch] <= '0;
        passes_q[ch] <= '0;
        if (!sent_kept[ch])
          start_count_q[ch] <= '0;
        else if (flight_start[ch])
          start_count_q[ch] <= start_count_q[ch] + 2'd1;
        for (int e = 0; e < 4; e++)
          position_q[ch][e] <= '0;
      end
      peak_valid_q <= '0;
      pending_q <= sent_kept;
      result_valid_q <= '0;
    end else begin
      // offset switch
      if (start_switch) begin
        epoch_q[start_channel] <= epoch_q[start_channel] + 2'd1;
        position_q[start_channel][epoch_q[start_channel] + 2'd1] <= switched_position_q[start_channel];
        center_q[start_channel] <= switched_center_q[start_channel];
        mask_q[start_channel] <= '0;
        pending_q[start_channel] <= 1'b0;
      end

      // stored result
      if (start_apply) begin
        center_q[start_channel] <= result_center_q[start_channel];
        result_valid_q[start_channel] <= 1'b0;
        if (start_offset) begin
          pending_q[start_channel] <= 1'b1;
          start_count_q[start_channel] <= '0;
        end
      end

      // carrier 0 count
      if (event_start_valid && !start_switch && !start_apply && pending_q[start_channel])
        start_count_q[start_channel] <= start_count_q[start_channel] + 2'd1;

      // phase written
      if (event_end_valid)
        mask_q[event_end_channel][event_end_phase] <= 1'b1;

      // pass end, with the last group merged in the same cycle
      if (pass_end && pass_valid) begin
        peak_q[pass_channel_q] <= max_next;
        peak_valid_q[pass_channel_q] <= 1'b1;
        passes_q[pass_channel_q] <= passes_q[pass_channel_q] + 8'd1;
        if (pass_result)
          result_valid_q[pass_channel_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (pass_end && pass_valid && pass_result) begin
      result_center_q[pass_channel_q] <= pass_center;
      result_earliest_q[pass_channel_q] <= earliest;
    end
    if (quotient_valid_q)
      shift_q[quotient_channel_q] <= offset_shift;
  end

  assign state_enable = rst || event_start_valid || event_end_valid || pass_start || bin_valid || group_valid_q
                      || multiply_count != 4'd0 || pass_end || divide_valid_q || quotient_valid_q;

  // s = floor((2 (e - TARGET) + 1) / 3) is found as floor(v / 3) - 256 with v = 2 (e - TARGET) + 769,
  // which lies in 5 to 1535. The divide by 3 is a multiply by 683 / 2048, exact for v below 2048.
  assign divide_value = {divide_error_q, 1'b0} + 11'd769;
  assign offset_shift = quotient_q - 9'd256;

  always_ff @(posedge state_clk) begin
    if (rst) begin
      divide_valid_q <= 1'b0;
      quotient_valid_q <= 1'b0;
    end else begin
      divide_valid_q <= start_apply && start_offset;
      quotient_valid_q <= divide_valid_q;
    end
  end

  always_ff @(posedge state_clk) begin
    divide_channel_q <= start_channel;
    divide_error_q <= start_error;
    quotient_channel_q <= divide_channel_q;
    quotient_q <= 9'((20'(divide_value) * 20'd683) >> 11);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid_q <= 1'b0;
      offset_channel_q <= '0;
      offset_samples_q <= '0;
    end else begin
      offset_valid_q <= quotient_valid_q;
      if (quotient_valid_q) begin
        offset_channel_q <= quotient_channel_q;
        offset_samples_q <= {offset_shift[8], offset_shift};
      end
    end
  end

  assign offset_value_q = {offset_samples_q, 4'b0000};

  function automatic logic [9:0] distance(input logic signed [9:0] value);
    return value < 0 ? 10'(-value) : 10'(value);
  endfunction

  function automatic logic signed [9:0] moved_center(input logic signed [9:0] value, input logic signed [8:0] shift);
    logic signed [11:0] moved;
    moved = 12'(value) - 12'(shift) - 12'(shift) - 12'(shift);
    if (moved > 12'sd511)
      return 10'sd511;
    if (moved < -12'sd512)
      return -10'sd512;
    return moved[9:0];
  endfunction

  // state ports
  for (genvar ch = 0; ch < 4; ch++) begin : g_ports
    assign epoch[2 * ch +: 2] = epoch_q[ch];
    assign center[10 * ch +: 10] = center_q[ch];
    assign mask[4 * ch +: 4] = mask_q[ch];
    assign passes[8 * ch +: 8] = passes_q[ch];
    for (genvar e = 0; e < 4; e++) begin : g_position
      assign epoch_pos[9 * (4 * ch + e) +: 9] = position_q[ch][e];
    end
  end

  assign pending = pending_q;

endmodule
