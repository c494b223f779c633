module frequency_interpolator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         running,

  input  logic         eq_req_valid,
  output logic         eq_req_ready_q,
  input  logic [1:0]   eq_req_channel,
  input  logic [12:0]  eq_req_carrier,
  output logic         eq_est_valid_q,
  output logic [15:0]  eq_est_re_q,
  output logic [15:0]  eq_est_im_q,

  input  logic [287:0] coef,
  input  logic [39:0]  center,
  input  logic [7:0]   epoch,
  input  logic [143:0] epoch_pos,

  output logic [3:0]   bank_rd_en,
  output logic [43:0]  bank_rd_addr,
  input  logic [155:0] bank_rdata
);

  localparam logic signed [11:0] LAST_PILOT = 12'sd1872;

  function automatic logic [10:0] mirror(input logic signed [11:0] position);
    if (position < 0) begin
      return 11'(-position);
    end else if (position > LAST_PILOT) begin
      return 11'(13'sd3744 - 13'(position));
    end else begin
      return 11'(position);
    end
  endfunction

  function automatic logic signed [17:0] narrow_derotated(input logic signed [30:0] sum);
    logic signed [19:0] rounded;
    rounded = 20'((sum + 31'sd1024) >>> 11);
    if (rounded > 20'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -20'sd131072) begin
      return -18'sd131072;
    end else begin
      return 18'(rounded);
    end
  endfunction

  function automatic logic signed [17:0] saturate_filtered(input logic signed [22:0] rounded);
    if (rounded > 23'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -23'sd131072) begin
      return -18'sd131072;
    end else begin
      return 18'(rounded);
    end
  endfunction

  function automatic logic signed [15:0] saturate_estimate(input logic signed [17:0] rounded);
    if (rounded > 18'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return 16'(rounded);
    end
  endfunction

  // clock gate
  logic        request_valid;
  logic [15:1] stage_valid;
  logic        pipeline_enable;
  logic        pipeline_clk;

  assign pipeline_enable = rst || request_valid || (|stage_valid) || eq_est_valid_q;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // request port register
  logic [1:0]  request_channel;
  logic [12:0] request_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= eq_req_valid && eq_req_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (eq_req_valid && eq_req_ready_q) begin
      request_channel <= eq_req_channel;
      request_carrier <= eq_req_carrier;
    end
  end

  // pilot index and phase
  logic [10:0] request_q;
  logic [1:0]  request_r;

  // k / 3 equals (k * 2731) >> 13 for every 13-bit k, which avoids a divider
  assign request_q = 11'((25'(request_carrier) * 25'd2731) >> 13);
  assign request_r = 2'(request_carrier[1:0] - 2'(request_q[1:0] * 2'd3));

  // jump detection
  logic        last_valid;
  logic [1:0]  last_channel;
  logic [12:0] last_carrier;
  logic [1:0]  last_r;
  logic [13:0] carrier_step;
  logic        request_continues;
  logic        request_jump;
  logic        request_new_pilot;
  logic        request_delayed;
  logic        current_ring;
  logic        request_ring;

  // k - 3 q_last, taken from the carriers so that it does not wait for the division
  assign carrier_step = 14'(request_carrier) - 14'(last_carrier) + 14'(last_r);
  assign request_continues = last_valid && request_channel == last_channel && carrier_step <= 14'd5;
  assign request_jump = !request_continues;
  assign request_new_pilot = carrier_step >= 14'd3;
  assign request_ring = current_ring ^ request_jump;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      current_ring <= 1'b0;
    end else if (request_valid) begin
      last_valid <= 1'b1;
      current_ring <= request_ring;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (request_valid) begin
      last_channel <= request_channel;
      last_carrier <= request_carrier;
      last_r <= request_r;
    end
  end

  // ready
  logic [2:1] stage_jump;

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_req_ready_q <= 1'b0;
    end else begin
      eq_req_ready_q <= running && !(request_valid && request_jump) && !(stage_valid[1] && stage_jump[1]);
    end
  end

  // window sources
  logic signed [11:0] window_position [6];
  logic [10:0]        window_source [6];
  logic [2:0]         request_base;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      window_position[j] = $signed({1'b0, request_q}) + 12'(j) - 12'sd2;
      window_source[j] = mirror(window_position[j]);
    end
  end

  assign request_base = 3'(request_q - 11'd2);

  // run reference
  logic signed [9:0] run_center;
  logic [1:0]        run_epoch;

  always_ff @(posedge pipeline_clk) begin
    if (request_valid && request_jump) begin
      run_center <= center[10 * request_channel +: 10];
      run_epoch <= epoch[2 * request_channel +: 2];
    end
  end

  // request pipeline
  logic [2:1]  stage_delayed;
  logic [1:0]  stage_channel [1:2];
  logic [10:0] stage_upper [1:2][3];
  logic [10:0] stage_lower [3];
  logic        stage_new_pilot;
  logic [8:0]  stage_q;
  logic [35:0] stage_positions;
  logic [1:0]  stage_r [1:8];
  logic [2:0]  stage_base [1:8];
  logic        stage_ring [1:8];

  assign request_delayed = stage_valid[1] && stage_jump[1];

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[14:1], request_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_jump[1] <= request_jump;
    stage_delayed[1] <= request_delayed;
    stage_channel[1] <= request_channel;
    stage_new_pilot <= request_new_pilot;
    stage_q <= request_q[8:0] + 9'd88;
    stage_positions <= epoch_pos[36 * request_channel +: 36];
    stage_r[1] <= request_r;
    stage_base[1] <= request_base;
    stage_ring[1] <= request_ring;
    for (int i = 0; i < 3; i++) begin
      stage_lower[i] <= window_source[i];
      stage_upper[1][i] <= window_source[i + 3];
    end

    stage_jump[2] <= stage_jump[1];
    stage_delayed[2] <= stage_delayed[1];
    stage_channel[2] <= stage_channel[1];
    stage_upper[2] <= stage_upper[1];

    for (int n = 2; n <= 8; n++) begin
      stage_r[n] <= stage_r[n - 1];
      stage_base[n] <= stage_base[n - 1];
      stage_ring[n] <= stage_ring[n - 1];
    end
  end

  // epoch weights
  logic [8:0] reference_position;
  logic [8:0] weight [4];
  logic [8:0] stage_weight [2:5][4];

  // the run keeps c and R, but every request weighs the pilots it reads with the window positions of its own stage 1
  assign reference_position = stage_positions[9 * run_epoch +: 9];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      weight[e] = 9'(run_center[8:0] + 9'd3 * (reference_position - stage_positions[9 * e +: 9]));
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_weight[2] <= weight;
    for (int n = 3; n <= 5; n++) begin
      stage_weight[n] <= stage_weight[n - 1];
    end
  end

  // rerotation angle
  // phases count from carrier 2808, the engine's DC, so stage_q holds q + 88 = q - 936 mod 512
  logic [8:0]  center_product;
  logic [9:0]  center_offset;
  logic [8:0]  stage2_center_product;
  logic [9:0]  stage2_center_offset;
  logic [8:0]  offset_third;
  logic [1:0]  offset_residue;
  logic [8:0]  stage3_center_product;
  logic [8:0]  stage3_third;
  logic [1:0]  stage3_residue;
  logic [8:0]  phase_term;
  logic [8:0]  stage_rho [4:11];

  // floor(c / 3) is taken as floor((c + 1536) / 3), which keeps the dividend positive, and 1536 / 3 = 512 drops out mod 512
  assign center_product = 9'(stage_q * run_center[8:0]);
  assign center_offset = 10'(run_center) + 10'd512;
  assign offset_third = 9'(((22'd1024 + 22'(stage2_center_offset)) * 22'd683) >> 11);
  assign offset_residue = 2'(stage2_center_offset[1:0] - 2'(offset_third[1:0] * 2'd3));

  always_comb begin
    case (stage_r[3])
      2'd1: phase_term = 9'(stage3_third + 9'(stage3_residue == 2'd2));
      2'd2: phase_term = 9'({stage3_third, 1'b0} + 10'(stage3_residue != 2'd0));
      default: phase_term = 9'd0;
    endcase
  end

  always_ff @(posedge pipeline_clk) begin
    stage2_center_product <= center_product;
    stage2_center_offset <= center_offset;
    stage3_center_product <= stage2_center_product;
    stage3_third <= offset_third;
    stage3_residue <= offset_residue;
    stage_rho[4] <= stage3_center_product + phase_term;
    for (int n = 5; n <= 11; n++) begin
      stage_rho[n] <= stage_rho[n - 1];
    end
  end

  // read slot
  logic [2:0]  slot_next_valid;
  logic [10:0] slot_next_source [3];
  logic [2:0]  slot_next_entry;
  logic        slot_next_ring;
  logic [1:0]  slot_next_channel;
  logic [1:0]  slot_next_lag;
  logic [2:0]  slot_valid;
  logic [3:0]  slot_select [3];
  logic [10:0] slot_source [3];
  logic [2:0]  slot_entry;
  logic        slot_ring;
  logic [1:0]  slot_channel;
  logic [1:0]  slot_lag;

  // a request reads two edges after acceptance, or three behind a jump, and a jump reads again one edge later
  always_comb begin
    slot_next_valid = 3'b000;
    slot_next_ring = request_ring;
    slot_next_channel = request_channel;
    slot_next_lag = 2'd0;
    slot_next_entry = 3'(request_base + 3'd3);
    for (int i = 0; i < 3; i++) begin
      slot_next_source[i] = window_source[i + 3];
    end

    if (request_valid && !request_delayed) begin
      if (request_jump) begin
        slot_next_valid = 3'b111;
        slot_next_entry = request_base;
        for (int i = 0; i < 3; i++) begin
          slot_next_source[i] = window_source[i];
        end
      end else begin
        slot_next_valid = {request_new_pilot, 2'b00};
      end
    end else if (stage_valid[1] && (stage_delayed[1] || stage_jump[1])) begin
      slot_next_valid = stage_jump[1] ? 3'b111 : {stage_new_pilot, 2'b00};
      slot_next_ring = stage_ring[1];
      slot_next_channel = stage_channel[1];
      slot_next_lag = 2'd1;
      if (stage_delayed[1] && stage_jump[1]) begin
        slot_next_source = stage_lower;
        slot_next_entry = stage_base[1];
      end else begin
        slot_next_source = stage_upper[1];
        slot_next_entry = 3'(stage_base[1] + 3'd3);
      end
    end else if (stage_valid[2] && stage_jump[2] && stage_delayed[2]) begin
      slot_next_valid = 3'b111;
      slot_next_ring = stage_ring[2];
      slot_next_channel = stage_channel[2];
      slot_next_lag = 2'd2;
      slot_next_source = stage_upper[2];
      slot_next_entry = 3'(stage_base[2] + 3'd3);
    end
  end

  // one-hot bank of each lane, decoded ahead so that the bank requests leave almost straight from registers
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      slot_valid <= 3'b000;
      for (int i = 0; i < 3; i++) begin
        slot_select[i] <= 4'b0000;
      end
    end else begin
      slot_valid <= slot_next_valid;
      for (int i = 0; i < 3; i++) begin
        slot_select[i] <= slot_next_valid[i] ? 4'(1 << slot_next_source[i][1:0]) : 4'b0000;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    slot_source <= slot_next_source;
    slot_entry <= slot_next_entry;
    slot_ring <= slot_next_ring;
    slot_channel <= slot_next_channel;
    slot_lag <= slot_next_lag;
  end

  // bank requests
  always_comb begin
    bank_rd_en = 4'b0000;
    bank_rd_addr = '0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 3; i++) begin
        if (slot_select[i][b]) begin
          bank_rd_en[b] = 1'b1;
          bank_rd_addr[11 * b +: 11] = bank_rd_addr[11 * b +: 11] | {slot_channel, slot_source[i][10:2]};
        end
      end
    end
  end

  // lane control
  logic [2:0] lane_valid [1:5];
  logic [2:0] lane_entry [1:5];
  logic       lane_ring [1:5];
  logic [8:0] lane_source [1:2][3];
  logic [1:0] lane_lag [1:2];
  logic [8:0] lane_weight [4];
  logic [8:0] lane_angle [3][4];
  logic [1:0] lane_bank [3];

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      for (int n = 1; n <= 5; n++) begin
        lane_valid[n] <= 3'b000;
      end
    end else begin
      lane_valid[1] <= slot_valid;
      for (int n = 2; n <= 5; n++) begin
        lane_valid[n] <= lane_valid[n - 1];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    lane_entry[1] <= slot_entry;
    lane_ring[1] <= slot_ring;
    lane_lag[1] <= slot_lag;
    lane_lag[2] <= lane_lag[1];
    for (int i = 0; i < 3; i++) begin
      lane_source[1][i] <= slot_source[i][8:0];
    end
    for (int i = 0; i < 3; i++) begin
      lane_source[2][i] <= lane_source[1][i] + 9'd88;
    end
    for (int n = 2; n <= 5; n++) begin
      lane_entry[n] <= lane_entry[n - 1];
      lane_ring[n] <= lane_ring[n - 1];
    end
  end

  // weights of the request that owns the slot
  always_comb begin
    case (lane_lag[2])
      2'd0: lane_weight = stage_weight[3];
      2'd1: lane_weight = stage_weight[4];
      default: lane_weight = stage_weight[5];
    endcase
  end

  // derotation angles, one per possible word epoch
  // lane_source[2] holds u = m + 88, so that a word of an older epoch turns about carrier 2808;
  // 88 is a multiple of four, so its low bits still name the bank
  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < 3; i++) begin
      lane_bank[i] <= lane_source[2][i][1:0];
      for (int e = 0; e < 4; e++) begin
        lane_angle[i][e] <= 9'(lane_source[2][i] * lane_weight[e]);
      end
    end
  end

  // derotators
  logic [38:0]        lane_word [3];
  logic [1:0]         lane_epoch [3];
  logic signed [11:0] lane_cos [3];
  logic signed [11:0] lane_sin [3];
  logic signed [17:0] derot_word_re [3];
  logic signed [17:0] derot_word_im [3];
  logic signed [11:0] derot_twiddle_re [3];
  logic signed [11:0] derot_twiddle_im [3];
  logic signed [29:0] derot_term_re [3][2];
  logic signed [29:0] derot_term_im [3][2];
  logic signed [17:0] derotated_re [3];
  logic signed [17:0] derotated_im [3];

  for (genvar i = 0; i < 3; i++) begin : g_derotator
    assign lane_word[i] = bank_rdata[39 * lane_bank[i] +: 39];
    assign lane_epoch[i] = lane_word[i][38:37];

    twiddle_rom u_twiddle (
      .angle     (lane_angle[i][lane_epoch[i]]),
      .cos_value (lane_cos[i]),
      .sin_value (lane_sin[i])
    );
  end

  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (lane_word[i][36]) begin
        derot_word_re[i] <= lane_word[i][35:18];
        derot_word_im[i] <= lane_word[i][17:0];
      end else begin
        derot_word_re[i] <= 18'sd0;
        derot_word_im[i] <= 18'sd0;
      end
      derot_twiddle_re[i] <= lane_cos[i];
      derot_twiddle_im[i] <= lane_sin[i];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < 3; i++) begin
      derot_term_re[i][0] <= derot_word_re[i] * derot_twiddle_re[i];
      derot_term_re[i][1] <= derot_word_im[i] * derot_twiddle_im[i];
      derot_term_im[i][0] <= derot_word_re[i] * derot_twiddle_im[i];
      derot_term_im[i][1] <= derot_word_im[i] * derot_twiddle_re[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      derotated_re[i] = narrow_derotated(31'(derot_term_re[i][0]) - 31'(derot_term_re[i][1]));
      derotated_im[i] = narrow_derotated(31'(derot_term_im[i][0]) + 31'(derot_term_im[i][1]));
    end
  end

  // window rings
  logic signed [17:0] fir_ring_re [2][8];
  logic signed [17:0] fir_ring_im [2][8];

  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (lane_valid[5][i]) begin
        fir_ring_re[lane_ring[5]][3'(lane_entry[5] + 3'(i))] <= derotated_re[i];
        fir_ring_im[lane_ring[5]][3'(lane_entry[5] + 3'(i))] <= derotated_im[i];
      end
    end
  end

  // filter coefficients of the request's phase
  logic signed [15:0] fir_coef [6];

  always_ff @(posedge pipeline_clk) begin
    for (int j = 0; j < 6; j++) begin
      case (stage_r[8])
        2'd1: fir_coef[j] <= coef[16 * (6 + j) +: 16];
        2'd2: fir_coef[j] <= coef[16 * (12 + j) +: 16];
        default: fir_coef[j] <= coef[16 * j +: 16];
      endcase
    end
  end

  // filter taps, taking this edge's ring writes directly from the derotators
  logic signed [17:0] window_re [8];
  logic signed [17:0] window_im [8];
  logic signed [17:0] fir_tap_re [6];
  logic signed [17:0] fir_tap_im [6];
  logic signed [33:0] fir_product_re [6];
  logic signed [33:0] fir_product_im [6];

  always_comb begin
    window_re = fir_ring_re[stage_ring[8]];
    window_im = fir_ring_im[stage_ring[8]];
    for (int i = 0; i < 3; i++) begin
      if (lane_valid[5][i] && lane_ring[5] == stage_ring[8]) begin
        window_re[3'(lane_entry[5] + 3'(i))] = derotated_re[i];
        window_im[3'(lane_entry[5] + 3'(i))] = derotated_im[i];
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int j = 0; j < 6; j++) begin
      fir_tap_re[j] <= window_re[3'(stage_base[8] + 3'(j))];
      fir_tap_im[j] <= window_im[3'(stage_base[8] + 3'(j))];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int j = 0; j < 6; j++) begin
      fir_product_re[j] <= fir_coef[j] * fir_tap_re[j];
      fir_product_im[j] <= fir_coef[j] * fir_tap_im[j];
    end
  end

  // filter sum and rounding
  logic signed [36:0] filter_sum_re;
  logic signed [36:0] filter_sum_im;
  logic signed [22:0] fir_sum_re;
  logic signed [22:0] fir_sum_im;
  logic signed [17:0] fir_value_re;
  logic signed [17:0] fir_value_im;

  always_comb begin
    filter_sum_re = 37'sd8192;
    filter_sum_im = 37'sd8192;
    for (int j = 0; j < 6; j++) begin
      filter_sum_re = filter_sum_re + 37'(fir_product_re[j]);
      filter_sum_im = filter_sum_im + 37'(fir_product_im[j]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    fir_sum_re <= 23'(filter_sum_re >>> 14);
    fir_sum_im <= 23'(filter_sum_im >>> 14);
  end

  always_ff @(posedge pipeline_clk) begin
    fir_value_re <= saturate_filtered(fir_sum_re);
    fir_value_im <= saturate_filtered(fir_sum_im);
  end

  // rerotator
  logic signed [11:0] rerot_cos;
  logic signed [11:0] rerot_sin;
  logic signed [11:0] rerot_twiddle_re;
  logic signed [11:0] rerot_twiddle_im;
  logic signed [29:0] rerot_term_re [2];
  logic signed [29:0] rerot_term_im [2];
  logic signed [17:0] rerot_sum_re;
  logic signed [17:0] rerot_sum_im;
  logic signed [15:0] rerot_value_re;
  logic signed [15:0] rerot_value_im;

  twiddle_rom u_rerot_twiddle (
    .angle     (stage_rho[11]),
    .cos_value (rerot_cos),
    .sin_value (rerot_sin)
  );

  always_ff @(posedge pipeline_clk) begin
    rerot_twiddle_re <= rerot_cos;
    rerot_twiddle_im <= rerot_sin;
  end

  // turn by -rho
  always_ff @(posedge pipeline_clk) begin
    rerot_term_re[0] <= fir_value_re * rerot_twiddle_re;
    rerot_term_re[1] <= fir_value_im * rerot_twiddle_im;
    rerot_term_im[0] <= fir_value_im * rerot_twiddle_re;
    rerot_term_im[1] <= fir_value_re * rerot_twiddle_im;
  end

  always_ff @(posedge pipeline_clk) begin
    rerot_sum_re <= 18'((31'(rerot_term_re[0]) + 31'(rerot_term_re[1]) + 31'sd4096) >>> 13);
    rerot_sum_im <= 18'((31'(rerot_term_im[0]) - 31'(rerot_term_im[1]) + 31'sd4096) >>> 13);
  end

  always_ff @(posedge pipeline_clk) begin
    rerot_value_re <= saturate_estimate(rerot_sum_re);
    rerot_value_im <= saturate_estimate(rerot_sum_im);
  end

  // estimate port register
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      eq_est_valid_q <= 1'b0;
      eq_est_re_q <= 16'd0;
      eq_est_im_q <= 16'd0;
    end else begin
      eq_est_valid_q <= stage_valid[15];
      if (stage_valid[15]) begin
        eq_est_re_q <= rerot_value_re;
        eq_est_im_q <= rerot_value_im;
      end
    end
  end

endmodule
