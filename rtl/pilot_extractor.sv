module pilot_extractor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         running,

  input  logic         fft_valid,
  output logic         fft_ready_q,
  input  logic [1:0]   fft_channel,
  input  logic [1:0]   fft_phase,
  input  logic [12:0]  fft_carrier,
  input  logic [15:0]  fft_re,
  input  logic [15:0]  fft_im,

  input  logic [2:0]   smooth_shift,
  input  logic [7:0]   epoch,
  input  logic [3:0]   switch_due,

  output logic         carrier0_valid,
  output logic [1:0]   carrier0_channel,
  output logic         sym_start_valid,
  output logic [1:0]   sym_start_channel,
  output logic         sym_end_valid,
  output logic [1:0]   sym_end_channel,
  output logic [1:0]   sym_end_phase,

  output logic         bank_req,
  output logic         bank_we,
  output logic [1:0]   bank_sel,
  output logic [10:0]  bank_addr,
  output logic [38:0]  bank_wdata,
  input  logic         bank_gnt,
  input  logic [155:0] bank_rdata
);

  localparam int DEPTH = 5;

  typedef struct packed {
    logic [1:0]  bank;
    logic [10:0] address;
    logic [1:0]  epoch;
    logic [17:0] re;
    logic [17:0] im;
  } entry_t;

  function automatic logic [DEPTH-1:0] advance(input logic [DEPTH-1:0] select);
    return {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  // port register
  logic        in_valid;
  logic [1:0]  in_channel;
  logic [1:0]  in_phase;
  logic [12:0] in_carrier;
  logic [15:0] in_re;
  logic [15:0] in_im;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= fft_valid & fft_ready_q;
    in_channel <= fft_channel;
    in_phase <= fft_phase;
    in_carrier <= fft_carrier;
    in_re <= fft_re;
    in_im <= fft_im;
  end

  // clock gate
  // the port register, the copies of the detector's state and fft_ready_q stay on the free
  // clock. Everything else holds still or holds a value that nothing reads while no carrier,
  // pilot or bank access is in flight.
  logic       pipeline_enable;
  logic       pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // symbol events
  logic in_start;
  logic in_end;

  assign in_start = in_valid & (in_carrier == 13'd0);
  assign in_end = in_valid & (in_carrier == 13'd5616);
  assign carrier0_valid = in_start;
  assign carrier0_channel = in_channel;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      sym_start_valid <= 1'b0;
      sym_end_valid <= 1'b0;
    end else begin
      sym_start_valid <= in_start;
      sym_end_valid <= in_end;
    end
    sym_start_channel <= in_channel;
    sym_end_channel <= in_channel;
    sym_end_phase <= in_phase;
  end

  // pilot sign sequence
  logic [10:0] prbs;
  logic [10:0] prbs_now;

  always_comb begin
    case (in_carrier)
      13'd0:    prbs_now = 11'h7ff;
      13'd432:  prbs_now = 11'h6e5;
      13'd864:  prbs_now = 11'h4a0;
      13'd1296: prbs_now = 11'h389;
      13'd1728: prbs_now = 11'h119;
      13'd2160: prbs_now = 11'h736;
      13'd2592: prbs_now = 11'h10b;
      13'd3024: prbs_now = 11'h73d;
      13'd3456: prbs_now = 11'h353;
      13'd3888: prbs_now = 11'h5d2;
      13'd4320: prbs_now = 11'h312;
      13'd4752: prbs_now = 11'h7a5;
      13'd5184: prbs_now = 11'h09c;
      default:  prbs_now = prbs;
    endcase
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      prbs <= 11'h7ff;
    else if (in_valid)
      prbs <= {prbs_now[0] ^ prbs_now[2], prbs_now[10:1]};
  end

  // pilot test, k mod 3 = 0 from base-4 digit sums and k + p = 0 mod 4
  logic [4:0] digit_sum;
  logic [2:0] folded_sum;
  logic       multiple_of_three;
  logic       in_pilot;

  always_comb begin
    digit_sum = 5'(in_carrier[12]);
    for (int i = 0; i < 6; i++)
      digit_sum = digit_sum + 5'(in_carrier[2*i +: 2]);
    folded_sum = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]) + 3'(digit_sum[4]);
  end

  assign multiple_of_three = (folded_sum == 3'd0) | (folded_sum == 3'd3) | (folded_sum == 3'd6);
  assign in_pilot = in_valid & multiple_of_three & (in_carrier[1:0] + in_phase == 2'd0);

  // row and epoch of the pilot
  logic [8:0]  phase_offset;
  logic [8:0]  in_row_times_three;
  logic [1:0]  in_epoch;
  logic [17:0] in_triple_re;
  logic [17:0] in_triple_im;

  always_comb begin
    case (in_phase)
      2'd2:    phase_offset = 9'd1;
      2'd3:    phase_offset = 9'd2;
      default: phase_offset = 9'd0;
    endcase
  end

  // k div 4 of a pilot is 3 x row + floor(3p / 4)
  assign in_row_times_three = in_carrier[10:2] - phase_offset;
  // the epoch is fixed for the whole symbol at its carrier 0, because the
  // detector switches a few cycles after that carrier
  logic [1:0] symbol_epoch;
  logic [1:0] start_epoch;

  // the detector's state crosses the block, so a local copy is taken; it stands still
  // for a whole symbol before any carrier 0 that reads it
  logic [7:0] epoch_near;
  logic [3:0] switch_due_near;

  always_ff @(posedge clk) begin
    epoch_near <= epoch;
    switch_due_near <= switch_due;
  end

  assign start_epoch = epoch_near[2*in_channel +: 2] + 2'(switch_due_near[in_channel]);
  assign in_epoch = in_start ? start_epoch : symbol_epoch;

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      symbol_epoch <= 2'd0;
    else if (in_start)
      symbol_epoch <= start_epoch;
  end
  assign in_triple_re = {{2{in_re[15]}}, in_re} + {in_re[15], in_re, 1'b0};
  assign in_triple_im = {{2{in_im[15]}}, in_im} + {in_im[15], in_im, 1'b0};

  // decode stage
  logic        pilot_valid;
  logic [1:0]  pilot_phase;
  logic [1:0]  pilot_channel;
  logic [8:0]  pilot_row_times_three;
  logic        pilot_negate;
  logic [1:0]  pilot_epoch;
  logic [17:0] pilot_triple_re;
  logic [17:0] pilot_triple_im;

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      pilot_valid <= 1'b0;
    else
      pilot_valid <= in_pilot;
    pilot_phase <= in_phase;
    pilot_channel <= in_channel;
    pilot_row_times_three <= in_row_times_three;
    pilot_negate <= prbs_now[0];
    pilot_epoch <= in_epoch;
    pilot_triple_re <= in_triple_re;
    pilot_triple_im <= in_triple_im;
  end

  // queue input
  logic [8:0]  pilot_row;
  logic [17:0] pilot_ls_re;
  logic [17:0] pilot_ls_im;

  // 171 is the inverse of 3 modulo 512, so the product is the exact row
  assign pilot_row = pilot_row_times_three
                   + (pilot_row_times_three << 1)
                   + (pilot_row_times_three << 3)
                   + (pilot_row_times_three << 5)
                   + (pilot_row_times_three << 7);
  assign pilot_ls_re = pilot_negate ? -pilot_triple_re : pilot_triple_re;
  assign pilot_ls_im = pilot_negate ? -pilot_triple_im : pilot_triple_im;

  // pilot queue, with one-hot pointers so that no read can index past the last entry
  entry_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0]   queue_ready;
  logic [DEPTH-1:0]   queue_tail;
  logic [DEPTH-1:0]   queue_next;
  logic [DEPTH-1:0]   queue_head;
  logic [2:0]         queued_count;
  logic [1:0]         open_count;

  // a later pilot's read may go ahead of an earlier pilot's write. Both rows lie in one bank and
  // differ, and the overlap keeps every write within 31 edges of its acceptance under a busy
  // interpolator. At most two pilots are open between read and write, and writes go first.
  logic             held;
  logic             held_write;
  logic             write_ready;
  logic             read_ready;
  logic             choose_write;
  logic [DEPTH-1:0] access_select;
  entry_t           access;
  logic             read_grant;
  logic             write_grant;

  assign write_ready = |(queue_ready & queue_head);
  assign read_ready = (queued_count != 3'd0) & (open_count != 2'd2);
  assign choose_write = held ? held_write : write_ready;
  assign access_select = choose_write ? queue_head : queue_next;

  assign bank_req = held | write_ready | read_ready;
  assign bank_we = choose_write;
  assign bank_sel = access.bank;
  assign bank_addr = access.address;
  assign bank_wdata = {access.epoch, 1'b1, access.re, access.im};

  assign read_grant = bank_gnt & ~choose_write;
  assign write_grant = bank_gnt & choose_write;

  // read data in flight
  logic [2:0]       flight_valid;
  logic [DEPTH-1:0] flight_select [3];
  logic [1:0]       flight_bank;

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      flight_valid <= 3'b000;
    else
      flight_valid <= {flight_valid[1:0], read_grant};
    flight_select[0] <= queue_next;
    flight_select[1] <= flight_select[0];
    flight_select[2] <= flight_select[1];
  end

  // old word from the read register
  logic             fetch_valid;
  logic [DEPTH-1:0] fetch_select;
  logic [38:0]      fetch_word;
  logic [1:0]       fetch_epoch;
  logic [17:0]      fetch_ls_re;
  logic [17:0]      fetch_ls_im;

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= flight_valid[2];
    fetch_select <= flight_select[2];
    case (flight_bank)
      2'd0:    fetch_word <= bank_rdata[38:0];
      2'd1:    fetch_word <= bank_rdata[77:39];
      2'd2:    fetch_word <= bank_rdata[116:78];
      default: fetch_word <= bank_rdata[155:117];
    endcase
  end

  // difference to the new estimate
  logic             delta_valid;
  logic [DEPTH-1:0] delta_select;
  logic             delta_replace;
  logic [2:0]       delta_shift;
  logic [17:0]      delta_old_re;
  logic [17:0]      delta_old_im;
  logic [18:0]      delta_re;
  logic [18:0]      delta_im;

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      delta_valid <= 1'b0;
    else
      delta_valid <= fetch_valid;
    delta_select <= fetch_select;
    delta_replace <= ~fetch_word[36] | (fetch_word[38:37] != fetch_epoch) | (smooth_shift == 3'd0);
    delta_shift <= smooth_shift;
    delta_old_re <= fetch_word[35:18];
    delta_old_im <= fetch_word[17:0];
    delta_re <= {fetch_ls_re[17], fetch_ls_re} - {fetch_word[35], fetch_word[35:18]};
    delta_im <= {fetch_ls_im[17], fetch_ls_im} - {fetch_word[17], fetch_word[17:0]};
  end

  // scaled step with its rounding bit
  logic             scale_valid;
  logic [DEPTH-1:0] scale_select;
  logic             scale_replace;
  logic [17:0]      scale_old_re;
  logic [17:0]      scale_old_im;
  logic [17:0]      scale_step_re;
  logic [17:0]      scale_step_im;
  logic             scale_round_re;
  logic             scale_round_im;
  logic [7:0]       round_bits_re;
  logic [7:0]       round_bits_im;

  assign round_bits_re = {delta_re[6:0], 1'b0};
  assign round_bits_im = {delta_im[6:0], 1'b0};

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      scale_valid <= 1'b0;
    else
      scale_valid <= delta_valid;
    scale_select <= delta_select;
    scale_replace <= delta_replace;
    scale_old_re <= delta_old_re;
    scale_old_im <= delta_old_im;
    scale_step_re <= 18'($signed(delta_re) >>> delta_shift);
    scale_step_im <= 18'($signed(delta_im) >>> delta_shift);
    scale_round_re <= round_bits_re[delta_shift];
    scale_round_im <= round_bits_im[delta_shift];
  end

  // the smoothed word lies between the old word and the estimate, so it needs no clamp
  logic [17:0] scale_ls_re;
  logic [17:0] scale_ls_im;
  logic [17:0] result_re;
  logic [17:0] result_im;

  assign result_re = scale_replace ? scale_ls_re : scale_old_re + scale_step_re + 18'(scale_round_re);
  assign result_im = scale_replace ? scale_ls_im : scale_old_im + scale_step_im + 18'(scale_round_im);

  // entry reads
  always_comb begin
    access = '0;
    flight_bank = 2'd0;
    fetch_epoch = 2'd0;
    fetch_ls_re = 18'd0;
    fetch_ls_im = 18'd0;
    scale_ls_re = 18'd0;
    scale_ls_im = 18'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (access_select[i])
        access = access | queue[i];
      if (flight_select[2][i])
        flight_bank = flight_bank | queue[i].bank;
      if (fetch_select[i]) begin
        fetch_epoch = fetch_epoch | queue[i].epoch;
        fetch_ls_re = fetch_ls_re | queue[i].re;
        fetch_ls_im = fetch_ls_im | queue[i].im;
      end
      if (scale_select[i]) begin
        scale_ls_re = scale_ls_re | queue[i].re;
        scale_ls_im = scale_ls_im | queue[i].im;
      end
    end
  end

  // queue control
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      held <= 1'b0;
      queue_ready <= '0;
      queue_tail <= DEPTH'(1);
      queue_next <= DEPTH'(1);
      queue_head <= DEPTH'(1);
      queued_count <= 3'd0;
      open_count <= 2'd0;
    end else begin
      held <= bank_req & ~bank_gnt;
      if (pilot_valid)
        queue_tail <= advance(queue_tail);
      if (read_grant)
        queue_next <= advance(queue_next);
      if (write_grant)
        queue_head <= advance(queue_head);
      queue_ready <= (queue_ready & ~(write_grant ? queue_head : '0)) | (scale_valid ? scale_select : '0);
      queued_count <= queued_count + 3'(pilot_valid) - 3'(read_grant);
      open_count <= open_count + 2'(read_grant) - 2'(write_grant);
    end
    held_write <= choose_write;
  end

  // an entry holds its estimate until the smoothed word replaces it
  always_ff @(posedge pipeline_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pilot_valid && queue_tail[i])
        queue[i] <= '{bank: pilot_phase, address: {pilot_channel, pilot_row}, epoch: pilot_epoch, re: pilot_ls_re, im: pilot_ls_im};
      if (scale_valid && scale_select[i]) begin
        queue[i].re <= result_re;
        queue[i].im <= result_im;
      end
    end
  end

  assign pipeline_enable = rst || in_valid || sym_start_valid || sym_end_valid || pilot_valid || held
                         || queued_count != 3'd0 || open_count != 2'd0 || flight_valid != 3'b000
                         || fetch_valid || delta_valid || scale_valid || queue_ready != '0;

  // count the pilots of the queue, the decode stage and the port register, and take the carrier
  // accepted at this edge as a pilot too, so that the queue can never overflow
  logic [2:0] pending_count;

  assign pending_count = queued_count + 3'(open_count) + 3'(pilot_valid) + 3'(in_pilot);

  always_ff @(posedge clk) begin
    if (rst)
      fft_ready_q <= 1'b0;
    else
      fft_ready_q <= running & ((pending_count < 3'd4) | ((pending_count == 3'd4) & ~(fft_valid & fft_ready_q)));
  end

endmodule
