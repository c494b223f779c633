module profile_correlator #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                pass_req_valid,
  input  logic [1:0]          pass_req_channel,

  output logic                bank_req,
  output logic [1:0]          bank_sel,
  output logic [10:0]         bank_addr,
  input  logic                bank_gnt,
  input  logic [155:0]        bank_rdata,

  output logic                pass_start,
  output logic [1:0]          pass_channel,
  output logic                bin_valid,
  output logic [7:0]          bin_first,
  output logic [LANES*36-1:0] bin_power,
  output logic                pass_end,
  output logic                busy
);

  // pass requests, registered after their trip from the extractor
  logic       request_valid;
  logic [1:0] request_channel;

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= pass_req_valid;
    request_channel <= pass_req_channel;
  end

  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [6:0] LAST_GROUP = 7'(GROUPS - 1);
  localparam logic [7:0] LAST_BASE = 8'((GROUPS - 1) * LANES);
  localparam logic [10:0] LAST_PILOT = 11'd1872;

  logic [1:0]  queue_channel [4];
  logic [2:0]  queue_count;
  logic [3:0]  queued;
  logic        start;
  logic [3:0]  leaving;
  logic        push;
  logic [1:0]  push_slot;

  logic        pass_on;
  logic        pass_start_q;
  logic [1:0]  pass_channel_q;
  logic        bin_valid_q;
  logic        pass_end_q;

  logic        issue_on;
  logic [10:0] issue_pilot;
  logic [6:0]  issue_group;
  logic        take;
  logic [2:0]  read_valid;
  logic [1:0]  read_bank [3];

  logic [38:0] read_word;
  logic [7:0]  receive_count;
  logic [2:0]  receive_run;
  logic        receive_run_last;
  logic        receive_group_last;

  logic               word_valid;
  logic signed [17:0] word_re;
  logic signed [17:0] word_im;
  logic               word_first;
  logic               word_run_first;
  logic               word_run_last;
  logic               word_group_last;

  logic               phase_first;
  logic               phase_group_last;
  logic               shift_first;
  logic               shift_group_last;
  logic [7:0]         lane_base;

  logic signed [17:0] delay_re [3];
  logic signed [17:0] delay_im [3];
  logic [6:1]         stage_valid;
  logic [6:1]         stage_run_first;
  logic [8:1]         stage_run_last;

  logic               lane_enable;
  logic               lane_clk;
  logic signed [15:0] run_re [LANES];
  logic signed [15:0] run_im [LANES];

  logic                 square_go;
  logic [LANE_BITS-1:0] square_lane;
  logic                 sum_valid;
  logic [LANE_BITS-1:0] sum_lane;
  logic [30:0]          square_re;
  logic [30:0]          square_im;
  logic [35:0]          power [LANES];
  logic [2:0]           power_run;
  logic [7:0]           power_base;

  // pass queue
  assign start = !pass_on && queue_count != 3'd0;
  assign leaving = start ? 4'b0001 << queue_channel[0] : 4'b0000;
  assign push = request_valid && !(queued[request_channel] && !leaving[request_channel]);
  assign push_slot = 2'(queue_count - 3'(start));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queued <= '0;
    end else begin
      if (start) begin
        for (int i = 0; i < 3; i++)
          queue_channel[i] <= queue_channel[i + 1];
      end
      if (push)
        queue_channel[push_slot] <= request_channel;
      queue_count <= queue_count + 3'(push) - 3'(start);
      queued <= (queued & ~leaving) | (push ? 4'b0001 << request_channel : 4'b0000);
    end
  end

  // pass control
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_on <= 1'b0;
      pass_start_q <= 1'b0;
      pass_channel_q <= '0;
    end else begin
      pass_start_q <= start;
      if (start) begin
        pass_on <= 1'b1;
        pass_channel_q <= queue_channel[0];
      end else if (pass_end_q) begin
        pass_on <= 1'b0;
      end
    end
  end

  assign pass_start = pass_start_q;
  assign pass_channel = pass_channel_q;
  assign busy = pass_on || queue_count != 3'd0;

  // pilot reads
  assign bank_req = issue_on;
  assign bank_sel = issue_pilot[1:0];
  assign bank_addr = {pass_channel_q, issue_pilot[10:2]};
  assign take = issue_on && bank_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_on <= 1'b0;
      issue_pilot <= '0;
      issue_group <= '0;
    end else if (pass_start_q) begin
      issue_on <= 1'b1;
      issue_pilot <= '0;
      issue_group <= '0;
    end else if (take) begin
      if (issue_pilot == LAST_PILOT) begin
        issue_pilot <= '0;
        issue_group <= issue_group + 7'd1;
        if (issue_group == LAST_GROUP)
          issue_on <= 1'b0;
      end else begin
        issue_pilot <= issue_pilot + 11'd1;
      end
    end
  end

  // bank_rdata holds a read only until another unit reads that bank, so the word is taken
  // exactly at the third edge after its slot
  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= '0;
    else
      read_valid <= {read_valid[1:0], take};
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= bank_sel;
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
  end

  // run position
  assign receive_run_last = receive_count == (receive_run == 3'd7 ? 8'd234 : 8'd233);
  assign receive_group_last = receive_run == 3'd7 && receive_run_last;

  always_ff @(posedge clk) begin
    if (rst || pass_start_q) begin
      receive_count <= '0;
      receive_run <= '0;
    end else if (read_valid[2]) begin
      receive_count <= receive_run_last ? 8'd0 : receive_count + 8'd1;
      if (receive_run_last)
        receive_run <= receive_run + 3'd1;
    end
  end

  // word capture
  assign read_word = bank_rdata[39 * read_bank[2] +: 39];

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= read_valid[2];
  end

  always_ff @(posedge clk) begin
    word_re <= read_word[36] ? read_word[35:18] : 18'sd0;
    word_im <= read_word[36] ? read_word[17:0] : 18'sd0;
    word_first <= receive_run == 3'd0 && receive_count == 8'd0;
    word_run_first <= receive_count == 8'd0;
    word_run_last <= receive_run_last;
    word_group_last <= receive_group_last;
  end

  // two stages keep the lanes' timing of the pass markers
  always_ff @(posedge clk) begin
    shift_first <= word_first;
    shift_group_last <= word_group_last;
    phase_first <= shift_first;
    phase_group_last <= shift_group_last;
  end

  always_ff @(posedge clk) begin
    if (pass_start_q)
      lane_base <= '0;
    else if (stage_valid[2] && phase_group_last)
      lane_base <= lane_base + 8'(LANES);
  end

  // lane alignment
  always_ff @(posedge clk) begin
    delay_re[0] <= word_re;
    delay_im[0] <= word_im;
    for (int i = 1; i < 3; i++) begin
      delay_re[i] <= delay_re[i - 1];
      delay_im[i] <= delay_im[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_run_first <= '0;
      stage_run_last <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], word_valid};
      stage_run_first <= {stage_run_first[5:1], word_valid && word_run_first};
      stage_run_last <= {stage_run_last[7:1], word_valid && word_run_last};
    end
  end

  // lanes
  assign lane_enable = pass_on;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    correlator_lane u_lane (
      .clk          (lane_clk),
      .phase_valid  (stage_valid[2]),
      .phase_first  (phase_first),
      .bin          (8'(lane_base + 8'(l))),
      .word_re      (delay_re[2]),
      .word_im      (delay_im[2]),
      .acc_valid    (stage_valid[6]),
      .acc_clear    (stage_run_first[6]),
      .run_done     (stage_run_last[7]),
      .run_re       (run_re[l]),
      .run_im       (run_im[l])
    );
  end

  // shared squarers, one lane per cycle
  assign square_go = stage_run_last[8] || square_lane != '0;

  // a 16 x 16 square does not fit one cycle at 869 ps, so each run x = 256 h + l is split into
  // a signed high byte h and an unsigned low byte l: the operand stage registers h^2 and l^2
  // side by side with h l, and the square stage adds 512 h l to that word
  logic                 operand_valid;
  logic [LANE_BITS-1:0] operand_lane;
  logic signed [15:0]   selected_re;
  logic signed [15:0]   selected_im;
  logic [30:0]          byte_squares_re;
  logic [30:0]          byte_squares_im;
  logic signed [15:0]   byte_cross_re;
  logic signed [15:0]   byte_cross_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_lane <= '0;
      operand_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= square_go;
      sum_valid <= operand_valid;
      if (square_go)
        square_lane <= (square_lane == LANE_BITS'(LANES - 1)) ? '0 : square_lane + 1'b1;
    end
  end

  // the lane selects decode every code of the counter, so that a lane count other than
  // a power of two leaves no code that reads or writes outside the arrays
  always_comb begin
    selected_re = '0;
    selected_im = '0;
    for (int l = 0; l < LANES; l++) begin
      if (square_lane == LANE_BITS'(l)) begin
        selected_re = run_re[l];
        selected_im = run_im[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    byte_squares_re <= byte_squares(selected_re);
    byte_squares_im <= byte_squares(selected_im);
    byte_cross_re <= byte_cross(selected_re);
    byte_cross_im <= byte_cross(selected_im);
    operand_lane <= square_lane;
    square_re <= byte_squares_re + {{6{byte_cross_re[15]}}, byte_cross_re, 9'd0};
    square_im <= byte_squares_im + {{6{byte_cross_im[15]}}, byte_cross_im, 9'd0};
    sum_lane <= operand_lane;
  end

  // bin power
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++)
        power[i] <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (sum_valid && sum_lane == LANE_BITS'(l))
          power[l] <= (power_run == 3'd0 ? 36'd0 : power[l]) + 36'(square_re) + 36'(square_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_run <= '0;
      power_base <= '0;
      bin_valid_q <= 1'b0;
      pass_end_q <= 1'b0;
    end else begin
      if (pass_start_q)
        power_run <= '0;
      else if (sum_valid && sum_lane == LANE_BITS'(LANES - 1))
        power_run <= power_run + 3'd1;

      if (pass_start_q)
        power_base <= '0;
      else if (bin_valid_q)
        power_base <= power_base + 8'(LANES);

      bin_valid_q <= sum_valid && sum_lane == LANE_BITS'(LANES - 1) && power_run == 3'd7;
      pass_end_q <= bin_valid_q && power_base == LAST_BASE;
    end
  end

  assign bin_valid = bin_valid_q;
  assign pass_end = pass_end_q;
  assign bin_first = power_base;

  for (genvar l = 0; l < LANES; l++) begin : g_power
    assign bin_power[36 * l +: 36] = power[l];
  end

  // {h^2, l^2}, with l^2 below 65,536
  function automatic logic [30:0] byte_squares(input logic signed [15:0] value);
    logic signed [7:0] high;
    logic [7:0]        low;
    high = value[15:8];
    low = value[7:0];
    return {15'(high * high), 16'(low * low)};
  endfunction

  function automatic logic signed [15:0] byte_cross(input logic signed [15:0] value);
    logic signed [7:0] high;
    logic signed [8:0] low;
    high = value[15:8];
    low = {1'b0, value[7:0]};
    return 16'(high * low);
  endfunction

endmodule
