`timescale 1ns/1ps

module quemado_ce_tb;
  import ce_model_pkg::*;

  localparam int LATENCY = 16;
  localparam bit [23:0] IDENTITY = 24'h514303;
  localparam int PILOT_HIDDEN = 5;
  localparam int PILOT_SEEN = 32;
  localparam int CENTER_SEEN = 8;
  localparam int STROBE_LATEST = 8;
  localparam int SWEEP_CYCLES = 2048;
  localparam longint SYMBOL_CYCLES = 1104468;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 1.1731;
  localparam int PASS_SLACK = 64;
  localparam int STATUS_LAG = 64;
  localparam int MAX_PRINTED = 40;
  localparam real PI = 3.14159265358979323846;
  localparam int DC_CARRIER = 2808;

  localparam int EVENT_CARRIER = 0;
  localparam int EVENT_CONFIG = 1;

  localparam int KIND_STATIC = 0;
  localparam int KIND_VARYING = 1;
  localparam int KIND_CRAFTED = 2;
  localparam int KIND_SMOOTH = 3;
  localparam int KIND_LARGE = 4;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic [1:0]  fft_channel = '0;
  logic [1:0]  fft_phase = '0;
  logic [12:0] fft_carrier = '0;
  logic [15:0] fft_re = '0;
  logic [15:0] fft_im = '0;
  logic        offset_valid;
  logic [1:0]  offset_channel;
  logic [13:0] offset_value;
  logic        eq_req_valid = 1'b0;
  logic        eq_req_ready;
  logic [1:0]  eq_req_channel = '0;
  logic [12:0] eq_req_carrier = '0;
  logic        eq_est_valid;
  logic [15:0] eq_est_re;
  logic [15:0] eq_est_im;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // one slave on the bus, so its own ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  quemado_ce dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_channel    (fft_channel),
    .fft_phase      (fft_phase),
    .fft_carrier    (fft_carrier),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .offset_valid   (offset_valid),
    .offset_channel (offset_channel),
    .offset_value   (offset_value),
    .eq_req_valid   (eq_req_valid),
    .eq_req_ready   (eq_req_ready),
    .eq_req_channel (eq_req_channel),
    .eq_req_carrier (eq_req_carrier),
    .eq_est_valid   (eq_est_valid),
    .eq_est_re      (eq_est_re),
    .eq_est_im      (eq_est_im),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks

  real core_period = 0.941;
  longint cycle = 0;

  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    forever begin
      #(low);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(FABRIC_PHASE);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // run state and reporting

  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  int lanes = 2;
  int pass_cycles = 128 * PILOTS;
  int crossing_cycles = 60;
  longint watchdog_cycles = 3000000;
  int max_latency = 0;
  longint estimates_exact = 0;
  longint estimates_window = 0;
  longint estimates_saturated = 0;
  int pilots_near_limit = 0;
  longint carriers_accepted = 0;
  longint requests_accepted = 0;
  int offsets_expected = 0;
  int offsets_matched = 0;
  longint first_carrier_after_reset = 0;
  longint first_request_after_reset = 0;
  int switches_in_pass = 0;
  int passes_across_switch = 0;
  bit switch_after_pass = 0;
  bit verbose = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_PRINTED || verbose)
      $display("[%0d] FAIL %s", cycle, text);
    else if (failures == MAX_PRINTED + 1)
      $display("[%0d] further failures are counted only", cycle);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void finish_run();
    $display("estimates %0d exact, %0d inside the visibility window, %0d at full scale; carriers %0d; requests %0d; offsets %0d of %0d",
             estimates_exact, estimates_window, estimates_saturated, carriers_accepted, requests_accepted,
             offsets_matched, offsets_expected);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endfunction

  // reference model and its input stream

  typedef struct {
    int kind;
    longint t;
    longint t_lo;
    longint t_hi;
    int ch;
    int phase;
    int k;
    logic [15:0] re;
    logic [15:0] im;
    int window;
    bit [31:0] ctrl;
    bit [31:0] detect;
    bit [287:0] coef;
  } event_t;

  typedef struct {
    longint t;
    int ch;
    int k;
    bit jump;
  } request_t;

  typedef struct {
    longint t;
    int ch;
    bit [13:0] value;
  } strobe_t;

  ce_model model;
  ce_model probe;
  event_t events[$];
  request_t requests[$];
  strobe_t strobes[$];
  longint model_time = 0;
  longint last_event_time = 0;

  // engine window of each epoch of a channel, in units of 16 samples
  int epoch_window[4][4];

  // core reset: pin fall, first edge in reset, and the synchronizer delay between them
  longint reset_fall = 0;
  longint reset_entry = -1;
  int reset_delay = 3;
  int sync_delay = 2;

  bit [31:0] shadow_ctrl = CTRL_RESET;
  bit [31:0] shadow_detect = DETECT_RESET;
  bit [31:0] shadow_coef[9];

  function automatic void apply_plain(ce_model target, event_t e);
    if (e.kind == EVENT_CARRIER) begin
      target.accept_carrier(e.ch, e.phase, e.k, e.re, e.im);
    end else begin
      target.write_register(ADDR_CTRL, e.ctrl);
      target.write_register(ADDR_DETECT, e.detect);
      for (int n = 0; n < 9; n++)
        target.write_register(ADDR_COEF0 + 8'(4 * n), e.coef[32 * n +: 32]);
    end
  endfunction

  // correlator pass tracking

  typedef struct {
    int ch;
    longint queued;
  } pass_t;

  pass_t pass_queue[$];
  bit pass_running = 0;
  int pass_ch = 0;
  longint pass_queued_time = 0;
  longint pass_start_lo = 0;
  longint pass_start_hi = 0;
  longint pass_end_lo = 0;
  longint pass_access_base = 0;
  bit pass_words_moved = 0;
  bit pass_edge_moved = 0;
  bit head_words_moved = 0;
  longint access_total = 0;
  longint tracker_time = 0;
  longint idle_force = -1;
  bit count_force = 0;
  int count_ch = 0;
  int count_value = 0;
  longint count_time = 0;
  longint end_force = -1;
  longint hold_from = -1;

  function automatic void tracker_clear();
    pass_running = 0;
    pass_queue.delete();
    head_words_moved = 0;
    idle_force = -1;
    count_force = 0;
  endfunction

  function automatic void start_running(pass_t next, longint start_lo, longint start_hi);
    model.start_pass(next.ch);
    pass_running = 1;
    pass_ch = next.ch;
    pass_queued_time = next.queued;
    pass_start_lo = start_lo;
    pass_start_hi = start_hi;
    pass_end_lo = start_lo + pass_cycles;
    pass_access_base = access_total;
    pass_words_moved = head_words_moved;
    pass_edge_moved = 0;
    head_words_moved = 0;
  endfunction

  // latest end that the stalls seen so far allow, or a time that a status read proved
  function automatic longint pass_end_bound(longint now);
    longint stalls;
    longint bound;
    stalls = access_total - pass_access_base;
    if (stalls > now - pass_start_lo)
      stalls = now - pass_start_lo;
    if (stalls < 0)
      stalls = 0;
    bound = pass_start_hi + pass_cycles + stalls + PASS_SLACK;
    if (idle_force >= 0 && pass_queued_time <= idle_force - 2 * STATUS_LAG && idle_force < bound)
      bound = idle_force;
    if (count_force && count_time < bound)
      bound = count_time;
    if (end_force >= 0 && end_force < bound)
      bound = end_force;
    return bound;
  endfunction

  function automatic void tracker_advance(longint now);
    longint end_hi;
    if (now <= tracker_time)
      return;
    tracker_time = now;
    while (pass_running) begin
      end_hi = pass_end_bound(now);
      if (now < end_hi)
        break;
      if (count_force && pass_start_lo > count_time) begin
        fail($sformatf("CH%0d_STATUS showed %0d passes, the model has %0d",
                       count_ch, count_value, model.get_passes(count_ch)));
        count_force = 0;
        continue;
      end
      if (end_hi < pass_end_lo) begin
        fail($sformatf("pass of channel %0d ended by %0d, but cannot end before %0d",
                       pass_ch, end_hi, pass_end_lo));
        end_hi = pass_end_lo;
      end
      if (model.start_full[pass_ch] && model.get_mask(pass_ch) == 4'hF && model.get_epoch(pass_ch) != model.start_epoch[pass_ch])
        passes_across_switch++;
      model.finish_pass(pass_ch);
      if (verbose)
        note($sformatf("model pass of channel %0d: valid %0d result %0d peak %0d earliest %0d latest %0d",
                       pass_ch, model.pass_valid, model.pass_result, model.get_peak(pass_ch),
                       model.pass_earliest[pass_ch], model.pass_latest[pass_ch]));
      if (model.pass_valid && pass_words_moved)
        fail($sformatf("bench: a valid pass of channel %0d read pilots that changed during it", pass_ch));
      if (pass_edge_moved)
        fail($sformatf("bench: channel %0d changed state near the end of its pass", pass_ch));
      if (count_force && model.get_passes(count_ch) == count_value)
        count_force = 0;
      pass_running = 0;
      if (pass_queue.size() > 0)
        start_running(pass_queue.pop_front(), pass_end_lo, end_hi);
    end
  endfunction

  function automatic void tracker_queue(int ch, longint t);
    pass_t entry;
    entry.ch = ch;
    entry.queued = t;
    if (!pass_running)
      start_running(entry, t + 1, t + 16);
    else
      pass_queue.push_back(entry);
  endfunction

  // a status read at time seen showed the correlator idle
  function automatic void note_idle(longint seen);
    if (seen > idle_force)
      idle_force = seen;
  endfunction

  // a status read at time seen showed count valid passes of channel ch
  function automatic void note_passes(int ch, int count, longint seen);
    if (model.get_passes(ch) == count)
      return;
    count_force = 1;
    count_ch = ch;
    count_value = count;
    count_time = seen;
  endfunction

  function automatic void match_offset(longint t0, int ch, bit [13:0] value);
    offsets_expected++;
    for (int i = 0; i < strobes.size(); i++) begin
      if (strobes[i].ch == ch && strobes[i].t >= t0 + 1 && strobes[i].t <= t0 + STROBE_LATEST) begin
        if (strobes[i].value != value)
          fail($sformatf("offset of channel %0d is %0d, expected %0d",
                         ch, $signed(strobes[i].value), $signed(value)));
        else
          offsets_matched++;
        strobes.delete(i);
        return;
      end
    end
    // a core reset gates off a strobe that is not out before the core enters reset
    if (reset_fall >= 0 && t0 + STROBE_LATEST >= reset_fall + reset_delay - 1) begin
      note($sformatf("the reset cuts off the offset strobe of channel %0d due after edge %0d", ch, t0));
      return;
    end
    fail($sformatf("no offset strobe of channel %0d after edges %0d to %0d, expected value %0d",
                   ch, t0 + 1, t0 + STROBE_LATEST, $signed(value)));
  endfunction

  function automatic void apply_main(event_t e);
    bit watched;
    bit head_watched;
    bit [38:0] word_before;
    bit [3:0] mask_before;
    int epoch_before;
    bit pending_before;
    bit pilot;
    int m;

    tracker_advance(e.t - 1);
    if (e.kind != EVENT_CARRIER) begin
      apply_plain(model, e);
      if (e.t > model_time)
        model_time = e.t;
      return;
    end

    pilot = (e.k % 12 == 3 * e.phase);
    m = e.k / 3;
    watched = pass_running && e.ch == pass_ch && e.t >= pass_start_lo;
    head_watched = pass_running && pass_queue.size() > 0 && pass_queue[0].ch == e.ch && e.t >= pass_end_lo;
    if (head_watched && e.k == LAST_CARRIER)
      fail($sformatf("bench: carrier 5616 of channel %0d arrives while its queued pass may start", e.ch));
    if (watched || head_watched) begin
      word_before = pilot ? model.pilot_word(e.ch, m) : '0;
      mask_before = model.get_mask(e.ch);
      epoch_before = model.get_epoch(e.ch);
      pending_before = model.get_pending(e.ch);
    end

    apply_plain(model, e);

    if (watched) begin
      if (pilot && model.pilot_word(e.ch, m) != word_before)
        pass_words_moved = 1;
      if (e.t >= pass_end_lo && (model.get_mask(e.ch) != mask_before || model.get_epoch(e.ch) != epoch_before
                                 || model.get_pending(e.ch) != pending_before))
        pass_edge_moved = 1;
    end
    if (head_watched && pilot && model.pilot_word(e.ch, m) != word_before)
      head_words_moved = 1;
    if (model.offset_sent)
      match_offset(e.t, model.offset_channel, model.offset_value);
    if (model.switched)
      epoch_window[e.ch][model.get_epoch(e.ch)] = e.window;
    if (model.switched && watched && e.t > pass_start_hi) begin
      switches_in_pass++;
      note($sformatf("channel %0d switches epoch inside its own pass", e.ch));
    end
    if (model.pass_queued)
      tracker_queue(e.ch, e.t);
    if (e.t > model_time)
      model_time = e.t;
  endfunction

  function automatic void push_event(event_t e);
    if (e.t < last_event_time)
      e.t = last_event_time;
    last_event_time = e.t;
    events.push_back(e);
  endfunction

  function automatic void push_carrier(longint t, int ch, int phase, int k, logic [15:0] re, logic [15:0] im,
                                      int window);
    event_t e;
    e.kind = EVENT_CARRIER;
    e.window = window;
    e.t = t;
    e.t_lo = (k == 0) ? t + 1 : t + PILOT_HIDDEN;
    e.t_hi = (k == 0 && phase != 0) ? t + CENTER_SEEN : t + PILOT_SEEN;
    e.ch = ch;
    e.phase = phase;
    e.k = k;
    e.re = re;
    e.im = im;
    push_event(e);
  endfunction

  // the core takes a register write between lo and hi
  function automatic void push_config(longint lo, longint hi);
    event_t e;
    e.kind = EVENT_CONFIG;
    e.t = lo;
    e.t_lo = lo;
    e.t_hi = hi;
    e.ctrl = shadow_ctrl;
    e.detect = shadow_detect;
    for (int n = 0; n < 9; n++)
      e.coef[32 * n +: 32] = shadow_coef[n];
    push_event(e);
  endfunction

  function automatic void apply_until(longint visible);
    while (events.size() > 0 && events[0].t_hi <= visible && (hold_from < 0 || events[0].t < hold_from))
      apply_main(events.pop_front());
  endfunction

  function automatic bit affects(event_t e, int ch, int k);
    int q;
    int m;
    if (e.kind != EVENT_CARRIER)
      return 1;
    if (e.ch != ch)
      return 0;
    if (e.k == 0)
      return 1;
    if (e.k % 12 != 3 * e.phase)
      return 0;
    m = e.k / 3;
    q = k / 3;
    for (int p = q - 2; p <= q + 3; p++)
      if (pilot_source(p) == m)
        return 1;
    return 0;
  endfunction

  function automatic bit continues_run(ce_model target, int ch, int k);
    return target.run_open && target.run_channel == ch && (k / 3 == target.run_q || k / 3 == target.run_q + 1);
  endfunction

  // window entries of the open run that the current banks would fill differently
  function automatic bit [5:0] stale_entries(ce_model target, int q);
    bit [5:0] stale;
    stale = '0;
    target.save_run(q);
    for (int j = 0; j < 6; j++) begin
      if (target.window_run[q + j] != target.run_id)
        continue;
      target.fetch(q - 2 + j);
      if (target.window_re[q + j] != target.saved_re[j] || target.window_im[q + j] != target.saved_im[j])
        stale[j] = 1;
    end
    target.restore_run(q);
    return stale;
  endfunction

  function automatic void refresh_entries(ce_model target, int q, bit [5:0] entries);
    for (int j = 0; j < 6; j++)
      if (entries[j])
        target.fetch(q - 2 + j);
  endfunction

  // accuracy against the known channel, by whether the six pilots of an estimate hold one epoch or two
  localparam int SINGLE_EPOCH = 0;
  localparam int MIXED_EPOCHS = 1;
  localparam real FULL_SCALE = 32768.0;

  typedef struct {
    longint count;
    longint over;
    real squares;
    real largest;
  } error_t;

  int accuracy_channel = -1;
  error_t accuracy[2];
  longint accuracy_incomplete = 0;

  function automatic void clear_accuracy(int ch);
    accuracy_channel = ch;
    accuracy_incomplete = 0;
    for (int c = 0; c < 2; c++)
      accuracy[c] = '{0, 0, 0.0, 0.0};
  endfunction

  function automatic real error_rms(error_t e);
    return (e.count > 0) ? $sqrt(e.squares / e.count) : 0.0;
  endfunction

  // The estimate refers to the engine window of its run's reference epoch, whatever the epochs of its words.
  // Windows with a mirrored position are left out, because the mirror does not continue the phase slope.
  function automatic void account_estimate(int ch, int k, logic signed [15:0] seen_re, logic signed [15:0] seen_im);
    int q;
    int m;
    int other;
    int group;
    real want_re;
    real want_im;
    real error;
    q = k / 3;
    if (q < 2 || q + 3 > PILOTS - 1)
      return;
    other = 0;
    for (int p = q - 2; p <= q + 3; p++) begin
      m = pilot_source(p);
      if (!model.word_valid[ch][m]) begin
        accuracy_incomplete++;
        return;
      end
      if (model.word_epoch[ch][m] != model.run_epoch)
        other++;
    end
    group = (other == 0) ? SINGLE_EPOCH : MIXED_EPOCHS;
    channel_value(ch, k, epoch_window[ch][model.run_epoch], want_re, want_im);
    error = $sqrt((real'(seen_re) - want_re) ** 2 + (real'(seen_im) - want_im) ** 2);
    accuracy[group].count++;
    accuracy[group].squares += error * error;
    if (error > accuracy[group].largest)
      accuracy[group].largest = error;
    if (error > 0.01 * FULL_SCALE)
      accuracy[group].over++;
  endfunction

  function automatic string accuracy_text(error_t e);
    return $sformatf("%0d estimates, rms %.4f%% and largest %.4f%% of full scale, %0d beyond 1%%", e.count,
                     100.0 * error_rms(e) / FULL_SCALE, 100.0 * e.largest / FULL_SCALE, e.over);
  endfunction

  // estimate against the model. An event inside its visibility window may or may not be seen, and a
  // pilot that an earlier request of the run fetched inside that window may hold either word.
  function automatic void judge_estimate(request_t rq, bit seen, logic [15:0] seen_re, logic [15:0] seen_im);
    logic signed [15:0] want_re;
    logic signed [15:0] want_im;
    logic signed [15:0] other_re;
    logic signed [15:0] other_im;
    int q;
    int window;
    int applied;
    int cuts[$];
    bit relevant;
    bit continuing;
    bit [5:0] stale;
    bit [5:0] subset;
    ce_model work;

    q = rq.k / 3;
    apply_until(rq.t);
    window = 0;
    relevant = 0;
    cuts.push_back(0);
    while (window < events.size() && events[window].t_lo <= rq.t) begin
      window++;
      if (affects(events[window - 1], rq.ch, rq.k)) begin
        relevant = 1;
        cuts.push_back(window);
      end
    end
    model.save_run(q);
    model.request(rq.ch, rq.k, want_re, want_im);
    if (!seen)
      return;
    if (rq.ch == accuracy_channel)
      account_estimate(rq.ch, rq.k, seen_re, seen_im);
    if (seen_re === want_re && seen_im === want_im) begin
      if (relevant)
        estimates_window++;
      else
        estimates_exact++;
      return;
    end

    model.restore_run(q);
    continuing = continues_run(model, rq.ch, rq.k);
    work = new model;
    applied = 0;
    foreach (cuts[c]) begin
      while (applied < cuts[c]) begin
        apply_plain(work, events[applied]);
        applied++;
      end
      stale = continuing ? stale_entries(work, q) : '0;
      subset = '0;
      do begin
        if (cuts[c] > 0 || subset != 0) begin
          work.save_run(q);
          refresh_entries(work, q, subset);
          work.request(rq.ch, rq.k, other_re, other_im);
          work.restore_run(q);
          if (seen_re === other_re && seen_im === other_im) begin
            for (int i = 0; i < cuts[c]; i++)
              apply_main(events.pop_front());
            refresh_entries(model, q, subset);
            model.request(rq.ch, rq.k, other_re, other_im);
            estimates_window++;
            return;
          end
        end
        subset = (subset - stale) & stale;
      end while (subset != 0);
    end

    model.request(rq.ch, rq.k, want_re, want_im);
    fail($sformatf("estimate of channel %0d carrier %0d (accepted at %0d) is (%0d, %0d), expected (%0d, %0d)%s",
                   rq.ch, rq.k, rq.t, $signed(seen_re), $signed(seen_im), want_re, want_im,
                   (relevant || stale != 0) ? " or a value of the visibility window" : ""));
  endfunction

  function automatic void check_strobes();
    while (strobes.size() > 0 && strobes[0].t - 1 <= model_time) begin
      fail($sformatf("unexpected offset strobe of channel %0d, value %0d, after edge %0d",
                     strobes[0].ch, $signed(strobes[0].value), strobes[0].t));
      void'(strobes.pop_front());
    end
  endfunction

  function automatic void flush_model(longint n);
    longint horizon;
    longint settled;
    horizon = n + 1;
    if (requests.size() > 0 && requests[0].t < horizon)
      horizon = requests[0].t;
    apply_until(horizon);
    settled = horizon - PILOT_SEEN;
    if (events.size() > 0 && events[0].t - 1 < settled)
      settled = events[0].t - 1;
    if (settled > model_time)
      model_time = settled;
    tracker_advance(model_time);
    check_strobes();
  endfunction

  // channel generator

  bit prbs_bit[CARRIERS];
  int path_count[4];
  real path_bin[4][8];
  real path_gain[4][8];
  real path_turn[4][8];
  real channel_scale[4];
  int window_shift[4];
  int profile_serial[4];
  real response_re[4][CARRIERS];
  real response_im[4][CARRIERS];

  // engine side of the timing offset
  bit engine_pending[4];
  int engine_count[4];
  int engine_value[4];
  int engine_applied = 0;
  longint strobe_time[4];

  function automatic void build_prbs();
    bit [10:0] g;
    g = '0;
    for (int k = 0; k < CARRIERS; k++) begin
      if (k % SEGMENT == 0 && k < LAST_CARRIER)
        g = PRBS_INIT[k / SEGMENT];
      else
        g = prbs_next(g);
      prbs_bit[k] = g[0];
    end
  endfunction

  function automatic void clear_paths(int ch);
    path_count[ch] = 0;
  endfunction

  function automatic void add_path(int ch, real bin, real level_db, real turn);
    path_bin[ch][path_count[ch]] = bin;
    path_gain[ch][path_count[ch]] = $pow(10.0, level_db / 20.0);
    path_turn[ch][path_count[ch]] = turn;
    path_count[ch]++;
  endfunction

  // carrier k of channel ch for an engine window moved by 16 window samples. The engine's FFT has carrier
  // 2808 at DC, so the move turns carrier k by (k - 2808) x 16 window / 8192 of a turn.
  function automatic void channel_value(int ch, int k, int window, output real re, output real im);
    real samples;
    real angle;
    re = 0.0;
    im = 0.0;
    for (int p = 0; p < path_count[ch]; p++) begin
      samples = path_bin[ch][p] * 32.0 / 3.0;
      angle = 2.0 * PI * (path_turn[ch][p] - (k * samples - (k - DC_CARRIER) * 16.0 * window) / 8192.0);
      re += path_gain[ch][p] * $cos(angle);
      im += path_gain[ch][p] * $sin(angle);
    end
    re = re * channel_scale[ch];
    im = im * channel_scale[ch];
  endfunction

  function automatic void build_response(int ch);
    for (int k = 0; k < CARRIERS; k++)
      channel_value(ch, k, window_shift[ch], response_re[ch][k], response_im[ch][k]);
  endfunction

  // about a quarter of the input range at the strongest carrier, less by level_db
  function automatic void finish_profile(int ch, real level_db);
    real total;
    total = 0.0;
    for (int p = 0; p < path_count[ch]; p++)
      total += path_gain[ch][p];
    channel_scale[ch] = 6144.0 / total * $pow(10.0, level_db / 20.0);
    profile_serial[ch]++;
    build_response(ch);
  endfunction

  function automatic void single_path(int ch, real bin, real level_db);
    clear_paths(ch);
    add_path(ch, bin, 0.0, 0.1 * ch);
    finish_profile(ch, level_db);
  endfunction

  function automatic void standard_profile(int ch);
    clear_paths(ch);
    add_path(ch, 2.0 + 3 * ch, 0.0, 0.05);
    add_path(ch, 17.3 + 11 * ch, -4.0, 0.61);
    add_path(ch, 60.7 - 7 * ch, -9.0, 0.27);
    finish_profile(ch, 0.0);
  endfunction

  function automatic int unsigned mix_hash(int unsigned a, int unsigned b, int unsigned c);
    int unsigned x;
    x = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ seed;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [15:0] to_sample(real value);
    longint rounded;
    rounded = longint'($floor(value + 0.5));
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  // input that the extractor turns into the stored value w (LS = 3Y or -3Y by the sign)
  function automatic logic [15:0] input_for(int k, longint stored);
    longint y;
    y = stored / 3;
    if (prbs_bit[k])
      y = -y;
    if (y > 32767)
      y = 32767;
    if (y < -32768)
      y = -32768;
    return 16'(y);
  endfunction

  function automatic int qam_level();
    return 2 * int'($urandom_range(7)) - 7;
  endfunction

  // stored values with rounding edges at c = 0: derotation halves, rerotation halves, extremes
  localparam int CRAFTED_COUNT = 16;
  localparam int CRAFTED_VALUES[CRAFTED_COUNT] = '{
    3072, -3072, 9216, -9216, 4098, -4098, 8196, -8196,
    12294, -12294, 98301, -98301, 1536, -1539, 3, 0
  };

  function automatic longint crafted_stored(int ch, int k, int setting, int part);
    int unsigned h;
    h = mix_hash(ch * 8192 + k, setting, part);
    if (h % 5 == 0)
      return 3 * (longint'(h >> 8) % 32767) - 49149;
    return CRAFTED_VALUES[(h >> 4) % CRAFTED_COUNT];
  endfunction

  function automatic longint large_stored(int ch, int k, int part);
    int unsigned h;
    h = mix_hash(ch * 8192 + k, 777, part) % 6;
    case (h)
      0: return 98301;
      1: return -98301;
      2: return 98304;
      3: return -98304;
      4: return 96000;
      default: return -95001;
    endcase
  endfunction

  function automatic void path_pilot(int ch, int k, int salt, output logic [15:0] re, output logic [15:0] im);
    real sign;
    int unsigned h;
    sign = prbs_bit[k] ? -4.0 / 3.0 : 4.0 / 3.0;
    h = mix_hash(ch * 8192 + k, profile_serial[ch] * 1024 + window_shift[ch] + 512, salt);
    re = to_sample(response_re[ch][k] * sign + real'(int'(h % 9) - 4));
    im = to_sample(response_im[ch][k] * sign + real'(int'((h >> 8) % 9) - 4));
  endfunction

  // derotated values next to the 18-bit limit, under the channel's present center
  localparam int LIMIT_COUNT = 10;
  localparam int LIMIT_TARGETS[LIMIT_COUNT] = '{
    131070, 131040, 131008, 131071, 131072, -131071, -131040, -131009, -131072, -131073
  };

  function automatic bit near_limit(int ch, int k, output longint stored_re, output longint stored_im);
    int angle;
    longint c;
    longint s;
    longint target;
    longint fixed;
    longint solved;
    longint x;
    int unsigned h;
    bit imaginary;
    angle = (pilot_index(k / 3) * model.get_center(ch)) & 511;
    c = cos512(angle);
    s = sin512(angle);
    h = mix_hash(ch * 8192 + k, 4242, 0);
    target = LIMIT_TARGETS[h % LIMIT_COUNT];
    imaginary = h[8];
    for (int t = 0; t < 400; t++) begin
      fixed = ((t % 2) ? -1 : 1) * (98301 - 3 * (t / 2));
      if (!imaginary && c != 0) begin
        solved = 3 * longint'($floor((real'(target) * 2048.0 + real'(fixed * s)) / real'(3 * c) + 0.5));
        x = solved * c - fixed * s;
        if (solved <= 98301 && solved >= -98301 && x >= target * 2048 - 1024 && x <= target * 2048 + 1023) begin
          stored_re = solved;
          stored_im = fixed;
          return 1;
        end
      end else if (imaginary && c != 0) begin
        solved = 3 * longint'($floor((real'(target) * 2048.0 - real'(fixed * s)) / real'(3 * c) + 0.5));
        x = fixed * s + solved * c;
        if (solved <= 98301 && solved >= -98301 && x >= target * 2048 - 1024 && x <= target * 2048 + 1023) begin
          stored_re = fixed;
          stored_im = solved;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // new value one exact half from the old word for the given shift, in a direction set by choice
  function automatic longint smooth_target(longint old, int shift, int choice);
    longint want;
    longint y;
    longint modulus;
    longint rest;
    if (shift == 0)
      return 3 * ((old + ((choice & 1) ? 999 : -1002)) / 3);
    modulus = longint'(1) << shift;
    want = old + ((choice & 1) ? 3 : -3) * (modulus >> 1) * (1 + 2 * ((choice >> 1) & 3));
    y = want / 3;
    for (int i = 0; i < 2 * modulus + 6; i++) begin
      rest = (3 * (y + i) - old) % modulus;
      if (rest < 0)
        rest += modulus;
      if (rest == (modulus >> 1))
        return 3 * (y + i);
    end
    return 3 * y;
  endfunction

  // carrier driver

  bit [3:0] eq_channels = '0;
  bit eq_enabled = 0;
  bit eq_continuous = 1;
  int sweep_queue[$];

  typedef struct {
    int ch;
    int phase;
    int kind;
    int setting;
    int gap;
    int last;
  } symbol_t;

  symbol_t symbol_queue[$];
  symbol_t symbol_now;
  bit symbol_active = 0;
  bit carrier_offered = 0;
  int carrier_next = 0;
  int symbol_serial = 0;
  logic [15:0] symbol_re[CARRIERS];
  logic [15:0] symbol_im[CARRIERS];
  bit symbol_stored[4];
  longint symbol_end_time[4];
  int symbol_window = 0;
  int symbol_step = 0;
  longint zero_time[4];
  int zero_count[4];

  function automatic void engine_strobe(int ch, bit [13:0] value);
    engine_pending[ch] = 1;
    engine_count[ch] = 0;
    engine_value[ch] = $signed(value) / 16;
  endfunction

  function automatic void prepare_symbol();
    int ch;
    int kind;
    real xr;
    real xi;
    real hr;
    real hi;
    longint old_re;
    longint old_im;
    int unsigned h;
    ch = symbol_now.ch;
    kind = symbol_now.kind;
    symbol_serial++;

    // the engine applies an offset from the third symbol whose carrier 0 follows the strobe
    symbol_step = 0;
    if (engine_pending[ch]) begin
      engine_count[ch]++;
      symbol_step = 1;
      if (engine_count[ch] == 3) begin
        window_shift[ch] += engine_value[ch];
        engine_pending[ch] = 0;
        engine_applied++;
        symbol_step = 2;
        build_response(ch);
        note($sformatf("engine moves the window of channel %0d by %0d samples", ch, 16 * engine_value[ch]));
      end
    end
    symbol_window = window_shift[ch];

    for (int k = 0; k <= symbol_now.last; k++) begin
      if (k % 12 == 3 * symbol_now.phase) begin
        case (kind)
          KIND_CRAFTED: begin
            symbol_re[k] = input_for(k, crafted_stored(ch, k, symbol_now.setting, 0));
            symbol_im[k] = input_for(k, crafted_stored(ch, k, symbol_now.setting, 1));
          end
          KIND_LARGE: begin
            if (near_limit(ch, k, old_re, old_im)) begin
              pilots_near_limit++;
              symbol_re[k] = input_for(k, old_re);
              symbol_im[k] = input_for(k, old_im);
            end else begin
              symbol_re[k] = input_for(k, large_stored(ch, k, 0));
              symbol_im[k] = input_for(k, large_stored(ch, k, 1));
            end
          end
          KIND_SMOOTH: begin
            h = mix_hash(ch * 8192 + k, symbol_now.setting, 5);
            old_re = model.word_valid[ch][k / 3] ? model.word_re[ch][k / 3] : 0;
            old_im = model.word_valid[ch][k / 3] ? model.word_im[ch][k / 3] : 0;
            if (!model.word_valid[ch][k / 3] || h % 7 == 0) begin
              symbol_re[k] = input_for(k, crafted_stored(ch, k, symbol_now.setting, 2));
              symbol_im[k] = input_for(k, crafted_stored(ch, k, symbol_now.setting, 3));
            end else begin
              symbol_re[k] = input_for(k, smooth_target(old_re, symbol_now.setting, int'(h >> 3)));
              symbol_im[k] = input_for(k, smooth_target(old_im, symbol_now.setting, int'(h >> 7)));
            end
          end
          default: begin
            path_pilot(ch, k, (kind == KIND_VARYING) ? symbol_serial : 0, symbol_re[k], symbol_im[k]);
          end
        endcase
      end else if (kind == KIND_LARGE) begin
        symbol_re[k] = 16'($urandom());
        symbol_im[k] = 16'($urandom());
      end else begin
        hr = (kind == KIND_CRAFTED || kind == KIND_SMOOTH) ? 4000.0 : response_re[ch][k];
        hi = (kind == KIND_CRAFTED || kind == KIND_SMOOTH) ? 1000.0 : response_im[ch][k];
        xr = qam_level() / 6.5;
        xi = qam_level() / 6.5;
        symbol_re[k] = to_sample(hr * xr - hi * xi);
        symbol_im[k] = to_sample(hr * xi + hi * xr);
      end
    end
    carrier_next = 0;
    carrier_offered = 0;
    symbol_active = 1;
  endfunction

  // The per-cycle process calls the long functions through this class, because the simulator expands a
  // module function inside every process that calls it and sets up all its locals at each entry, work or
  // not. A class function is compiled once and entered only when it is called.
  class out_of_line;
    static function void judge(request_t rq, bit seen, logic [15:0] seen_re, logic [15:0] seen_im);
      judge_estimate(rq, seen, seen_re, seen_im);
    endfunction

    static function void flush(longint n);
      flush_model(n);
    endfunction

    static function void start_symbol();
      prepare_symbol();
    endfunction
  endclass

  function automatic void drive_carriers(longint n);
    int k;
    if (!symbol_active && symbol_queue.size() > 0) begin
      symbol_now = symbol_queue.pop_front();
      out_of_line::start_symbol();
    end
    if (!symbol_active || (!carrier_offered && symbol_now.gap > 0 && int'($urandom_range(99)) < symbol_now.gap)) begin
      fft_valid = 1'b0;
      return;
    end
    k = carrier_next;
    fft_valid = 1'b1;
    fft_channel = 2'(symbol_now.ch);
    fft_phase = 2'(symbol_now.phase);
    fft_carrier = 13'(k);
    fft_re = symbol_re[k];
    fft_im = symbol_im[k];
    carrier_offered = 1;
    if (fft_ready === 1'b1) begin
      push_carrier(n + 1, symbol_now.ch, symbol_now.phase, k, symbol_re[k], symbol_im[k], symbol_window);
      carriers_accepted++;
      if (k == 0) begin
        zero_time[symbol_now.ch] = n + 1;
        zero_count[symbol_now.ch]++;
      end
      if (k % 12 == 3 * symbol_now.phase)
        access_total += 2;
      if (first_carrier_after_reset < 0)
        first_carrier_after_reset = n + 1;
      carrier_offered = 0;
      carrier_next++;
      if (k == LAST_CARRIER) begin
        symbol_active = 0;
        symbol_stored[symbol_now.ch] = 1;
        symbol_end_time[symbol_now.ch] = n + 1;
        if (eq_enabled && !eq_continuous && eq_channels[symbol_now.ch])
          sweep_queue.push_back(symbol_now.ch);
      end else if (k == symbol_now.last) begin
        symbol_active = 0;
      end
    end
  endfunction

  // request driver

  typedef struct {
    int ch;
    int k;
    int gap;
  } order_t;

  order_t order_queue[$];
  order_t order_now;
  bit request_offered = 0;
  bit offered_from_equalizer = 0;
  int order_wait = -1;

  bit eq_busy = 0;
  int eq_gap = 0;
  int eq_ch = 3;
  int eq_k = 0;
  int eq_lag = 40;
  int eq_sweeps = 0;

  bit run_open = 0;
  int run_ch = 0;
  int run_q = 0;
  longint jump_newer = -100;
  longint jump_older = -100;
  function automatic bit request_allowed(int ch, int k, longint n);
    int low;
    int high;
    low = (k >= 5608) ? 5607 : ((k < 8) ? 0 : k - 8);
    high = (k <= 8) ? 9 : ((k + 9 > LAST_CARRIER) ? LAST_CARRIER : k + 9);
    if (symbol_active && symbol_now.ch == ch) begin
      if (high + eq_lag < carrier_next)
        return 1;
      if (low > carrier_next + PILOT_HIDDEN)
        return 1;
      return 0;
    end
    if (symbol_stored[ch] && n + 1 - symbol_end_time[ch] < eq_lag && high + eq_lag > LAST_CARRIER)
      return 0;
    return 1;
  endfunction

  function automatic bit equalizer_pick(longint n);
    int c;
    if (!eq_busy && !eq_continuous && sweep_queue.size() > 0) begin
      eq_ch = sweep_queue.pop_front();
      eq_k = 0;
      eq_busy = 1;
    end
    if (!eq_busy && eq_continuous) begin
      for (int i = 1; i <= 4; i++) begin
        c = (eq_ch + i) % 4;
        if (eq_channels[c] && symbol_stored[c]) begin
          eq_ch = c;
          eq_k = 0;
          eq_busy = 1;
          break;
        end
      end
    end
    if (!eq_busy)
      return 0;
    if (!request_allowed(eq_ch, eq_k, n))
      return 0;
    order_now.ch = eq_ch;
    order_now.k = eq_k;
    order_now.gap = 0;
    return 1;
  endfunction

  function automatic void accept_request(longint t, int ch, int k);
    request_t rq;
    int q;
    q = k / 3;
    rq.jump = !run_open || ch != run_ch || !(q == run_q || q == run_q + 1);
    if (rq.jump)
      access_total += 6;
    else if (q == run_q + 1)
      access_total += 1;
    run_open = 1;
    run_ch = ch;
    run_q = q;
    if (rq.jump) begin
      jump_older = jump_newer;
      jump_newer = t;
    end
    rq.t = t;
    rq.ch = ch;
    rq.k = k;
    requests.push_back(rq);
    requests_accepted++;
    if (first_request_after_reset < 0)
      first_request_after_reset = t;
  endfunction

  function automatic void drive_requests(longint n);
    if (!request_offered) begin
      if (order_queue.size() > 0) begin
        if (order_wait < 0)
          order_wait = order_queue[0].gap;
        if (order_wait > 0) begin
          order_wait--;
          eq_req_valid = 1'b0;
          return;
        end
        order_now = order_queue.pop_front();
        order_wait = -1;
        offered_from_equalizer = 0;
      end else if (eq_enabled && !(eq_gap > 0 && int'($urandom_range(99)) < eq_gap) && equalizer_pick(n)) begin
        offered_from_equalizer = 1;
      end else begin
        eq_req_valid = 1'b0;
        return;
      end
      request_offered = 1;
    end
    eq_req_valid = 1'b1;
    eq_req_channel = 2'(order_now.ch);
    eq_req_carrier = 13'(order_now.k);
    if (eq_req_ready === 1'b1) begin
      accept_request(n + 1, order_now.ch, order_now.k);
      request_offered = 0;
      if (offered_from_equalizer) begin
        eq_k++;
        if (eq_k > LAST_CARRIER) begin
          eq_busy = 0;
          eq_sweeps++;
        end
      end
    end
  endfunction

  // core reset sequencing

  longint reset_rise = -1;
  bit drop_on_reset = 0;
  longint ready_rise = -1;
  bit core_running = 0;
  bit in_reset = 0;
  bit both_resets = 0;

  // undo the engine's count for a symbol that a reset drops before its carrier 0 is delivered
  function automatic void undo_engine_step(int ch);
    if (symbol_step == 2) begin
      window_shift[ch] -= engine_value[ch];
      engine_pending[ch] = 1;
      engine_applied--;
      build_response(ch);
      note($sformatf("engine keeps the window of channel %0d, whose symbol was not delivered", ch));
    end
    if (symbol_step > 0)
      engine_count[ch]--;
    symbol_step = 0;
  endfunction

  function automatic void reset_point(longint n);
    bit [3:0] sent;
    event_t e;
    requests.delete();

    // every carrier accepted before the reset reaches the model, so that a carrier 0 in flight still counts
    while (events.size() > 0) begin
      e = events.pop_front();
      apply_plain(model, e);
      if (e.kind == EVENT_CARRIER && model.offset_sent)
        match_offset(e.t, model.offset_channel, model.offset_value);
    end
    strobes.delete();

    // the engine is not reset, and keeps every offset whose strobe it saw
    if (symbol_active && carrier_next == 0 && drop_on_reset)
      undo_engine_step(symbol_now.ch);
    if (symbol_active && carrier_next > 0 && !drop_on_reset && symbol_step > 0)
      fail($sformatf("bench: the symbol of channel %0d restarts after the reset while its offset is counted", symbol_now.ch));
    for (int ch = 0; ch < 4; ch++) begin
      sent[ch] = engine_pending[ch];
      if (engine_pending[ch] && (!model.get_pending(ch) || model.offset_shift[ch] != engine_value[ch]
                                 || model.symbols_since_offset[ch] != engine_count[ch]))
        fail($sformatf("bench: the engine holds offset %0d of channel %0d after %0d symbols, the model %0d after %0d (pending %0d)",
                       engine_value[ch], ch, engine_count[ch], model.offset_shift[ch],
                       model.symbols_since_offset[ch], model.get_pending(ch)));
    end
    model.core_reset(sent);
    for (int ch = 0; ch < 4; ch++)
      epoch_window[ch][0] = window_shift[ch];
    tracker_clear();
    model_time = n;
    tracker_time = n;
    last_event_time = n;
    run_open = 0;
    jump_newer = -100;
    jump_older = -100;
    eq_busy = 0;
    sweep_queue.delete();
    for (int ch = 0; ch < 4; ch++)
      symbol_stored[ch] = 0;
    both_resets = 0;
    if (symbol_active) begin
      carrier_next = 0;
      carrier_offered = 0;
      if (drop_on_reset)
        symbol_active = 0;
    end
    core_running = 0;
    in_reset = 1;
  endfunction

  function automatic void check_reset(longint n);
    if (reset_fall >= 0 && reset_entry < 0 && n > reset_fall && fft_ready === 1'b0) begin
      reset_entry = n;
      if (reset_delay == 3 && core_running)
        sync_delay = int'(n - reset_fall);
    end
    if (reset_fall >= 0 && n == reset_fall + reset_delay)
      reset_point(n);
    if (!in_reset)
      return;
    if (ahb_hresetn === 1'b0)
      both_resets = 1;
    if (reset_rise > reset_fall && n > reset_rise && (fft_ready === 1'b1 || eq_req_ready === 1'b1)) begin
      // a core reset that sees the bus reset clears a kept offset, and the engine drops its own
      if (both_resets) begin
        model.reset();
        for (int ch = 0; ch < 4; ch++)
          engine_pending[ch] = 0;
      end
      if (fft_ready !== 1'b1 || eq_req_ready !== 1'b1)
        fail($sformatf("fft_ready %b and eq_req_ready %b do not rise together", fft_ready, eq_req_ready));
      if (n < reset_rise + 2 + SWEEP_CYCLES - 1 || n > reset_rise + 3 + SWEEP_CYCLES + 2)
        fail($sformatf("ready rises after edge %0d, %0d edges after core_rst_n rose; the sweep needs %0d",
                       n, n - reset_rise, SWEEP_CYCLES));
      ready_rise = n;
      if (verbose)
        note($sformatf("ready rises after edge %0d, %0d edges after the pin rose", n, n - reset_rise));
      in_reset = 0;
      core_running = 1;
      reset_fall = -1;
      first_carrier_after_reset = -1;
      first_request_after_reset = -1;
      return;
    end
    if (fft_ready !== 1'b0 || eq_req_ready !== 1'b0 || eq_est_valid !== 1'b0 || offset_valid !== 1'b0)
      fail($sformatf("in reset: fft_ready %b eq_req_ready %b eq_est_valid %b offset_valid %b",
                     fft_ready, eq_req_ready, eq_est_valid, offset_valid));
    if (reset_rise > reset_fall && n == reset_rise + 3 + SWEEP_CYCLES + 3)
      fail("ready did not rise after the reset sweep");
  endfunction

  // outputs

  function automatic void observe(longint n);
    request_t rq;
    int latency;
    bit expected_ready;
    bit settling;

    if (scan_out !== 8'h00 && test_mode === 1'b0)
      fail($sformatf("scan_out is %b in functional mode", scan_out));
    if (!core_running)
      return;
    settling = reset_fall >= 0 && n >= reset_fall + reset_delay - 1;

    if (offset_valid === 1'b1) begin
      strobe_t s;
      s.t = n;
      s.ch = offset_channel;
      s.value = offset_value;
      strobes.push_back(s);
      strobe_time[offset_channel] = n;
      engine_strobe(offset_channel, offset_value);
      note($sformatf("offset strobe: channel %0d, %0d samples", offset_channel, $signed(offset_value)));
    end else if (offset_valid !== 1'b0) begin
      fail("offset_valid is unknown");
    end

    if (eq_est_valid === 1'b1) begin
      if (requests.size() == 0) begin
        fail("estimate strobe without an accepted request");
      end else begin
        rq = requests.pop_front();
        latency = int'(n - rq.t);
        if (latency > max_latency)
          max_latency = latency;
        if (latency != LATENCY)
          fail($sformatf("estimate of carrier %0d after %0d cycles", rq.k, latency));
        if (eq_est_re == 16'h7FFF || eq_est_re == 16'h8000 || eq_est_im == 16'h7FFF || eq_est_im == 16'h8000)
          estimates_saturated++;

        out_of_line::judge(rq, 1, eq_est_re, eq_est_im);
      end
    end else if (eq_est_valid !== 1'b0) begin
      fail("eq_est_valid is unknown");
    end
    while (!settling && requests.size() > 0 && n - requests[0].t > LATENCY) begin
      rq = requests.pop_front();
      fail($sformatf("no estimate for channel %0d carrier %0d accepted at %0d", rq.ch, rq.k, rq.t));
      out_of_line::judge(rq, 0, '0, '0);
    end

    if (settling)
      return;
    expected_ready = !(jump_newer == n - 1 || jump_newer == n - 2 || jump_older == n - 1 || jump_older == n - 2);
    if (eq_req_ready !== expected_ready)
      fail($sformatf("eq_req_ready is %b for edge %0d, expected %b (jumps at %0d and %0d)",
                     eq_req_ready, n + 1, expected_ready, jump_older, jump_newer));
    if (fft_ready !== 1'b1)
      fail($sformatf("fft_ready is %b for edge %0d", fft_ready, n + 1));
  endfunction

  always @(negedge core_clk) begin
    check_reset(cycle);
    observe(cycle);
    if (core_running)
      out_of_line::flush(cycle);
    drive_carriers(cycle);
    drive_requests(cycle);
  end

  // watchdog

  initial begin
    forever begin
      #(20000.0 * core_period);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  // AHB-Lite master

  typedef struct {
    bit write;
    bit [7:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    logic [31:0] rdata;
    logic resp;
    logic wait_resp;
    int waits;
    longint done_cycle;
  } transfer_t;

  transfer_t bus_list[$];

  // ahb_hrdata changes only behind the address phase of a read, or in the bus reset. Each edge sees the
  // values that the edge before it left, so the bus is judged one edge late.
  logic [31:0] hrdata_last = '0;
  logic reset_last = 1'b0;
  logic read_last = 1'b0;

  always @(posedge fabric_clk) begin
    if (reset_last === 1'b1 && ahb_hrdata !== hrdata_last && !read_last)
      fail($sformatf("ahb_hrdata changed from 0x%08h to 0x%08h without a read", hrdata_last, ahb_hrdata));
    hrdata_last = ahb_hrdata;
    reset_last = ahb_hresetn;
    read_last = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && ahb_hwrite === 1'b0;
  end

  task automatic bus_run();
    int next_transfer;
    int address_index;
    int data_index;
    bit ready_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;
    next_transfer = 0;
    address_index = -1;
    data_index = -1;
    ready_seen = 1'b1;
    resp_seen = 1'b0;
    rdata_seen = '0;
    while (next_transfer < bus_list.size() || address_index >= 0 || data_index >= 0) begin
      @(negedge fabric_clk);
      if (ready_seen) begin
        if (data_index >= 0) begin
          bus_list[data_index].rdata = rdata_seen;
          bus_list[data_index].resp = resp_seen;
          bus_list[data_index].done_cycle = cycle;
        end
        data_index = address_index;
        if (data_index >= 0 && bus_list[data_index].write)
          ahb_hwdata = bus_list[data_index].wdata;
        if (next_transfer < bus_list.size()) begin
          address_index = next_transfer;
          next_transfer++;
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = bus_list[address_index].address;
          ahb_hwrite = bus_list[address_index].write;
          ahb_hsize = bus_list[address_index].size;
        end else begin
          address_index = -1;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
        end
      end else if (data_index >= 0) begin
        bus_list[data_index].waits++;
        bus_list[data_index].wait_resp = resp_seen;
      end
      ready_seen = (ahb_hreadyout === 1'b1);
      resp_seen = ahb_hresp;
      rdata_seen = ahb_hrdata;
    end
  endtask

  function automatic transfer_t transfer(bit write, bit [7:0] address, bit [2:0] size, bit [31:0] wdata);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.size = size;
    item.wdata = wdata;
    item.rdata = 'x;
    item.resp = 'x;
    item.wait_resp = 1'b0;
    item.waits = 0;
    item.done_cycle = 0;
    return item;
  endfunction

  function automatic bit okay(transfer_t item);
    return item.resp === 1'b0 && item.waits == 0;
  endfunction

  function automatic bit error_shape(transfer_t item);
    return item.resp === 1'b1 && item.waits == 1 && item.wait_resp === 1'b1;
  endfunction

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bus_list.delete();
    bus_list.push_back(transfer(1, address, 3'd2, data));
    bus_run();
    if (!okay(bus_list[0]))
      fail($sformatf("write to 0x%02h: response %b after %0d wait states", address, bus_list[0].resp,
                     bus_list[0].waits));
  endtask

  task automatic reg_read(bit [7:0] address, output logic [31:0] data);
    bus_list.delete();
    bus_list.push_back(transfer(0, address, 3'd2, '0));
    bus_run();
    data = bus_list[0].rdata;
    if (!okay(bus_list[0]))
      fail($sformatf("read of 0x%02h: response %b after %0d wait states", address, bus_list[0].resp,
                     bus_list[0].waits));
  endtask

  function automatic void shadow_write(bit [7:0] address, bit [31:0] data);
    if (address == ADDR_CTRL)
      shadow_ctrl = data;
    else if (address == ADDR_DETECT)
      shadow_detect = data;
    else if (address >= ADDR_COEF0 && address <= ADDR_COEF8 && address[1:0] == 2'b00)
      shadow_coef[(address - ADDR_COEF0) / 4] = data;
  endfunction

  function automatic void shadow_reset();
    shadow_ctrl = CTRL_RESET;
    shadow_detect = DETECT_RESET;
    for (int n = 0; n < 9; n++)
      shadow_coef[n] = {COEF_RESET[2 * n + 1][15:0], COEF_RESET[2 * n][15:0]};
  endfunction

  // the model learns of a write before its address phase, because requests in flight can see it
  task automatic set_register(bit [7:0] address, bit [31:0] data);
    shadow_write(address, data);
    push_config(cycle - LATENCY - 4, cycle + crossing_cycles + 8);
    reg_write(address, data);
  endtask

  task automatic set_coefficients(int values[18]);
    for (int n = 0; n < 9; n++)
      set_register(ADDR_COEF0 + 8'(4 * n), {values[2 * n + 1][15:0], values[2 * n][15:0]});
  endtask

  function automatic bit [31:0] detect_word(int threshold, int pre_span, int target, int tolerance);
    return {4'd0, 4'(tolerance), 8'(target), 8'(pre_span), 8'(threshold)};
  endfunction

  // test steps

  // delays instead of clock events keep the test thread asleep
  task automatic wait_cycles(longint count);
    if (count > 1)
      #((count - 1) * core_period);
    @(posedge core_clk);
    #0.05;
  endtask

  task automatic wait_stream_idle();
    while (symbol_active || symbol_queue.size() > 0)
      wait_cycles(8);
  endtask

  task automatic wait_orders_done();
    while (order_queue.size() > 0 || request_offered)
      wait_cycles(8);
    wait_cycles(LATENCY + 2);
  endtask

  task automatic wait_sweeps_done();
    while (sweep_queue.size() > 0 || eq_busy)
      wait_cycles(8);
    wait_orders_done();
  endtask

  task automatic wait_sweeps(int count);
    int goal;
    goal = eq_sweeps + count;
    while (eq_sweeps < goal)
      wait_cycles(8);
  endtask

  // a symbol that the engine cuts after carrier last ends without its mask bit and pass
  task automatic stream(int ch, int phase, int kind, int setting = 0, int gap = 0, int last = LAST_CARRIER);
    symbol_t s;
    s.ch = ch;
    s.phase = phase;
    s.kind = kind;
    s.setting = setting;
    s.gap = gap;
    s.last = last;
    symbol_queue.push_back(s);
  endtask

  task automatic fill(int ch, int kind);
    for (int p = 0; p < 4; p++)
      stream(ch, p, kind);
  endtask

  task automatic order(int ch, int k, int gap = 0);
    order_t o;
    o.ch = ch;
    o.k = k;
    o.gap = gap;
    order_queue.push_back(o);
  endtask

  task automatic order_range(int ch, int first, int last);
    for (int k = first; k <= last; k++)
      order(ch, k);
  endtask

  // every request a jump, so that all three read lanes fetch every pilot in turn
  task automatic order_jumps(int ch);
    for (int start = 0; start < 3; start++)
      for (int k = start; k <= LAST_CARRIER; k += 7)
        order(ch, k);
  endtask

  task automatic read_status(int ch, output logic [31:0] value);
    reg_read(ADDR_STATUS0 + 8'(4 * ch), value);
  endtask

  // the model must be settled: no carriers of the channel and no pass end in the last status lag
  task automatic check_status(int ch);
    logic [31:0] value;
    read_status(ch, value);
    if (value !== model.status_word(ch))
      fail($sformatf("CH%0d_STATUS is 0x%08h, expected 0x%08h", ch, value, model.status_word(ch)));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint deadline;
    deadline = cycle + (pass_queue.size() + 2) * (longint'(pass_cycles) * 3 / 2) + 20000;
    do begin
      wait_cycles(200);
      reg_read(ADDR_CORE_STATUS, status);
    end while (status[0] !== 1'b0 && cycle < deadline);
    if (status[0] !== 1'b0) begin
      fail($sformatf("correlator still busy at %0d", cycle));
      return;
    end
    note_idle(cycle);
    wait_cycles(STATUS_LAG + PILOT_SEEN + 64);
    if (pass_running || pass_queue.size() > 0)
      fail("the correlator is idle, but the model still has passes to run");
  endtask

  task automatic wait_passes(int ch, int count);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + 4 * longint'(pass_cycles) + 20000;
    do begin
      wait_cycles(200);
      read_status(ch, status);
    end while (status[31:24] !== 8'(count) && cycle < deadline);
    if (status[31:24] !== 8'(count)) begin
      fail($sformatf("channel %0d shows %0d passes, waited for %0d", ch, status[31:24], count));
      return;
    end
    note_passes(ch, count, cycle);
    wait_cycles(STATUS_LAG + PILOT_SEEN + 64);
  endtask

  task automatic power_on();
    logic [31:0] id;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    reset_fall = 0;
    reset_entry = -1;
    reset_rise = -1;
    repeat (6) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    @(posedge core_clk);
    #0.313;
    core_rst_n = 1'b1;
    reset_rise = cycle;
    while (!core_running)
      wait_cycles(8);
    reg_read(ADDR_ID, id);
    // the lane count is kept from a wrong ID, so that the other checks still time their passes
    if (id[7:0] >= 2 && id[7:0] <= 4)
      lanes = id[7:0];
    if (id[31:8] !== IDENTITY || id[7:0] < 2 || id[7:0] > 4)
      fail($sformatf("ID is 0x%08h", id));
    pass_cycles = ((256 + lanes - 1) / lanes) * PILOTS;
    note($sformatf("%0d lanes, %0d cycles a pass", lanes, pass_cycles));
  endtask

  // core reset pulse with the pin moved off the clock edges; hold 0 keeps it low across one edge, and
  // bus_edges holds ahb_hresetn low at that many fabric edges inside it
  task automatic pulse_core_reset(int hold, int bus_edges = 0);
    @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b0;
    reset_fall = cycle;
    reset_entry = -1;
    reset_rise = -1;
    if (bus_edges > 0)
      bus_reset_pulse(bus_edges);
    if (hold > 0)
      wait_cycles(hold);
    @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    reset_rise = cycle;
  endtask

  task automatic wait_running();
    while (!core_running)
      wait_cycles(1);
  endtask

  // bin power d and the threshold that a pass over four static symbols of channel ch gives the next pass
  function automatic void probe_pass(int ch, int d, output longint power, output longint threshold);
    logic [15:0] re;
    logic [15:0] im;
    longint peak;
    build_response(ch);
    probe.reset();
    probe.write_register(ADDR_CTRL, shadow_ctrl);
    probe.write_register(ADDR_DETECT, shadow_detect);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < CARRIERS; k++) begin
        if (k % 12 == 3 * p)
          path_pilot(ch, k, 0, re, im);
        else begin
          re = '0;
          im = '0;
        end
        probe.accept_carrier(ch, p, k, re, im);
      end
    end
    probe.start_pass(ch);
    peak = 0;
    for (int b = 0; b < BINS; b++)
      if (probe.power[b] > peak)
        peak = probe.power[b];
    threshold = (peak * shadow_detect[7:0]) >>> 8;
    power = probe.power[d];
  endfunction

  // power of bin d over the pilots of channel ch as the extractor stores them, for tuning only
  function automatic longint quick_power(int ch, int d);
    logic [15:0] re;
    logic [15:0] im;
    longint stored_re;
    longint stored_im;
    longint acc_re;
    longint acc_im;
    longint result_re;
    longint result_im;
    longint power;
    int angle;
    int run_end;
    acc_re = 0;
    acc_im = 0;
    power = 0;
    run_end = RUN_LENGTH - 1;
    for (int m = 0; m < PILOTS; m++) begin
      path_pilot(ch, 3 * m, 0, re, im);
      stored_re = prbs_bit[3 * m] ? -3 * longint'($signed(re)) : 3 * longint'($signed(re));
      stored_im = prbs_bit[3 * m] ? -3 * longint'($signed(im)) : 3 * longint'($signed(im));
      angle = (m * 2 * d) & 511;
      acc_re += rnd(stored_re * cos512(angle) - stored_im * sin512(angle), 5);
      acc_im += rnd(stored_re * sin512(angle) + stored_im * cos512(angle), 5);
      if (m == run_end) begin
        result_re = sat(rnd(acc_re, 17), 16);
        result_im = sat(rnd(acc_im, 17), 16);
        power += result_re * result_re + result_im * result_im;
        acc_re = 0;
        acc_im = 0;
        run_end = (run_end + 2 * RUN_LENGTH >= PILOTS) ? PILOTS - 1 : run_end + RUN_LENGTH;
      end
    end
    return power;
  endfunction

  // gain of path p that puts bin d just above the threshold, or as high as it can be without passing
  // it; the threshold comes from the main path at bin peak_bin
  function automatic void straddle(int ch, int p, int d, int peak_bin, bit above);
    real low;
    real high;
    real middle;
    longint power;
    longint peak;
    low = -24.0;
    high = -4.0;
    for (int i = 0; i < 16; i++) begin
      middle = (low + high) / 2.0;
      path_gain[ch][p] = $pow(10.0, middle / 20.0);
      build_response(ch);
      peak = 0;
      for (int b = peak_bin - 1; b <= peak_bin + 1; b++) begin
        power = quick_power(ch, b);
        if (power > peak)
          peak = power;
      end
      if (quick_power(ch, d) > ((peak * shadow_detect[7:0]) >>> 8))
        high = middle;
      else
        low = middle;
    end
    path_gain[ch][p] = $pow(10.0, (above ? high : low) / 20.0);
    build_response(ch);
  endfunction

  // paths above and below put bins above_bin and below_bin on either side of the threshold by a hair,
  // so that a small error in the correlator moves an end of the echo span
  task automatic tune_pair(int ch, int above, int above_bin, int below, int below_bin, int peak_bin);
    longint power;
    longint other;
    longint threshold;
    for (int round = 0; round < 3; round++) begin
      straddle(ch, above, above_bin, peak_bin, 1);
      straddle(ch, below, below_bin, peak_bin, 0);
    end
    probe_pass(ch, above_bin, power, threshold);
    other = probe.power[below_bin];
    if (power <= threshold || other > threshold)
      fail($sformatf("bench: bins %0d and %0d at %0d and %0d do not straddle the threshold %0d",
                     above_bin, below_bin, power, other, threshold));
    note($sformatf("channel %0d threshold %0d, bin %0d above it by %0d, bin %0d below it by %0d", ch,
                   threshold, above_bin, power - threshold, below_bin, threshold - other));
  endtask

  // tests

  task automatic test_workload();
    logic [31:0] status;
    longint first_end;
    longint idle_seen;
    longint refresh;
    longint accesses;
    bit busy_seen;

    watchdog_cycles = 4 * longint'(pass_cycles) * 13 / 10 + 100000;
    for (int ch = 0; ch < 4; ch++)
      standard_profile(ch);
    eq_channels = 4'hF;
    eq_enabled = 1;
    accesses = access_total;
    for (int ch = 0; ch < 4; ch++)
      stream(ch, 0, KIND_VARYING);
    wait_stream_idle();
    first_end = symbol_end_time[0];
    for (int ch = 1; ch < 4; ch++)
      if (symbol_end_time[ch] < first_end)
        first_end = symbol_end_time[ch];

    busy_seen = 0;
    forever begin
      reg_read(ADDR_CORE_STATUS, status);
      if (status[0] === 1'b1)
        busy_seen = 1;
      else if (busy_seen)
        break;
      else if (cycle > first_end + 4 * STATUS_LAG) begin
        fail("the correlator never showed busy");
        break;
      end
      #(32 * FABRIC_PERIOD);
    end
    idle_seen = cycle;
    note_idle(idle_seen);
    refresh = idle_seen - first_end;
    accesses = access_total - accesses;
    $display("FIGURE refresh_cycles %0d", refresh);
    if (refresh > SYMBOL_CYCLES)
      fail($sformatf("four passes took %0d cycles, more than one symbol (%0d)", refresh, SYMBOL_CYCLES));
    if (refresh < 4 * longint'(pass_cycles))
      fail($sformatf("four passes took %0d cycles, fewer than 4 x %0d", refresh, pass_cycles));
    if (refresh > 4 * longint'(pass_cycles) + accesses + 4 * PASS_SLACK + 4 * STATUS_LAG)
      fail($sformatf("four passes took %0d cycles, more than their stalls allow", refresh));

    eq_enabled = 0;
    wait_orders_done();
    wait_cycles(PILOT_SEEN + STATUS_LAG);
    $display("FIGURE estimate_latency %0d", max_latency);
    note($sformatf("%0d sweeps of requests", eq_sweeps));
    for (int ch = 0; ch < 4; ch++)
      check_status(ch);
    reg_read(ADDR_CORE_STATUS, status);
    if (status !== 32'h2)
      fail($sformatf("CORE_STATUS is 0x%08h after the passes", status));
  endtask

  task automatic test_refill();
    int ch;
    int k;
    watchdog_cycles = 200000;
    for (int c = 0; c < 3; c++)
      standard_profile(c);
    fill(0, KIND_STATIC);
    fill(1, KIND_STATIC);
    wait_stream_idle();
    wait_cycles(64);
    for (int p = 0; p < 4; p++)
      stream(2, p, KIND_VARYING, 0, 20);

    // symbol wrap
    order_range(0, 5590, LAST_CARRIER);
    order_range(0, 0, 30);
    order_range(1, 5600, LAST_CARRIER);
    order_range(1, 0, 12);

    // channel changes
    for (int i = 0; i < 24; i++)
      order(i % 2, 300 + 7 * i);
    for (int i = 0; i < 12; i++) begin
      order(0, 1200 + i);
      order(1, 1200 + i);
    end

    // two jumps in consecutive cycles, and a request behind a jump
    order(0, 3000);
    order(1, 3000);
    order_range(1, 3001, 3010);
    order(0, 4000);
    order_range(0, 4001, 4010);
    order(1, 100);
    order(0, 100);
    order(1, 101);
    order(0, 2000);
    order(0, 2003);
    order(0, 2006);
    order(0, 2010);
    order(0, 2010);
    order(0, 2010);
    wait_orders_done();

    // random runs and jumps at full rate, with a few gaps
    ch = 0;
    k = 0;
    for (int i = 0; i < 3000; i++) begin
      int unsigned r;
      r = $urandom_range(99);
      if (r < 12) begin
        ch = $urandom_range(1);
        k = $urandom_range(LAST_CARRIER);
      end else if (r < 16) begin
        k = k + 4 + $urandom_range(8);
      end else if (r < 20) begin
        k = k;
      end else begin
        k = k + 1;
      end
      if (k > LAST_CARRIER) begin
        k = 0;
        ch = 1 - ch;
      end
      order(ch, k, ($urandom_range(99) < 3) ? $urandom_range(3) : 0);
    end
    wait_orders_done();
    wait_stream_idle();
    wait_cycles(100);
  endtask

  // channel 0 sends an offset and is refilled in the new epoch while channel 1 is correlated
  task automatic test_offset();
    int offsets_before;
    int old_center;
    int values[18];
    longint saturated_before;

    watchdog_cycles = 9 * longint'(pass_cycles) + 300000;
    set_register(ADDR_CTRL, 32'd1);
    set_register(ADDR_DETECT, detect_word(26, 20, 0, 5));

    // two equal paths that land on bins 0 and 100.5 once the window has moved
    clear_paths(0);
    add_path(0, 6.0, 0.0, 0.0);
    add_path(0, 106.5, 0.0, 0.35);
    add_path(0, 150.0, -15.0, 0.8);
    finish_profile(0, 0.0);

    // pre-echo and a negative center, 10 dB below channel 0, with echoes on either side of the threshold
    clear_paths(1);
    add_path(1, -5.0, -2.0, 0.6);
    add_path(1, 0.0, 0.0, 0.0);
    add_path(1, 3.0, -10.0, 0.2);
    add_path(1, 6.0, -12.0, 0.7);
    finish_profile(1, -10.0);
    tune_pair(1, 2, 3, 3, 6, 0);

    eq_channels = 4'b0011;
    eq_continuous = 0;
    eq_enabled = 1;
    for (int ch = 0; ch < 2; ch++) begin
      for (int p = 0; p < 4; p++) begin
        stream(ch, p, KIND_STATIC);
        wait_stream_idle();
        wait_cycles(200);
        check_status(ch);
      end
    end
    wait_passes(0, 1);
    stream(0, 0, KIND_STATIC);
    wait_passes(1, 1);
    stream(1, 0, KIND_STATIC);

    // result and offset, switch at the third carrier 0 after the strobe, refill in the new epoch
    wait_passes(0, 2);
    check_status(0);
    offsets_before = offsets_expected;
    for (int i = 6; i <= 12; i++) begin
      stream(0, (i - 1) % 4, KIND_STATIC);
      wait_stream_idle();
      wait_sweeps_done();
      wait_cycles(200);
      check_status(0);
      if (i == 9 && engine_applied != 1)
        fail("the engine did not apply the offset at the third symbol");
    end
    if (offsets_expected != offsets_before + 1)
      fail($sformatf("bench: the model sent %0d offsets after the result, expected one",
                     offsets_expected - offsets_before));
    if (model.get_epoch(0) != 1)
      fail($sformatf("bench: the model is in epoch %0d after the switch", model.get_epoch(0)));

    // negative center of channel 1 applied while a run of its requests goes on
    wait_passes(1, 2);
    eq_enabled = 0;
    wait_orders_done();
    old_center = model.get_center(1);
    order_range(1, 0, LAST_CARRIER);
    while (order_queue.size() > LAST_CARRIER - 1500)
      wait_cycles(4);
    stream(1, 1, KIND_STATIC);
    wait_stream_idle();
    wait_orders_done();
    if (model.get_center(1) == old_center)
      fail("bench: the center of channel 1 did not change inside the run");
    order_range(1, 0, 40);
    order_range(1, 2000, 2100);
    wait_orders_done();
    wait_cycles(200);
    check_status(1);
    if (model.get_center(1) >= 0)
      fail($sformatf("bench: channel 1 center is %0d, expected negative", model.get_center(1)));

    // a new target turns the next result of channel 0 into a second offset, into epoch 2
    wait_passes(0, 3);
    set_register(ADDR_DETECT, detect_word(26, 20, -6, 5));
    wait_cycles(crossing_cycles);
    eq_enabled = 1;
    offsets_before = offsets_expected;
    for (int i = 13; i <= 19; i++) begin
      stream(0, (i - 1) % 4, KIND_STATIC);
      wait_stream_idle();
      wait_sweeps_done();
      wait_cycles(200);
      check_status(0);
      if (i == 16 && engine_applied != 2)
        fail("the engine did not apply the second offset at the third symbol");
    end
    if (offsets_expected != offsets_before + 1 || model.get_epoch(0) != 2)
      fail($sformatf("bench: %0d offsets and epoch %0d after the new target",
                     offsets_expected - offsets_before, model.get_epoch(0)));

    // the result in epoch 2 is on target, so no repeated offset
    cut_around_result(0, 2);
    offsets_before = offsets_expected;
    stream(0, 0, KIND_STATIC);
    wait_stream_idle();
    wait_sweeps_done();
    wait_cycles(200);
    check_status(0);
    if (offsets_expected != offsets_before)
      fail("bench: the model repeated the offset");
    eq_enabled = 0;

    // extreme inputs under the new center, through the identity tap and then through large taps; the
    // words are written without smoothing so that they land exactly
    set_register(ADDR_CTRL, 32'd0);
    wait_cycles(crossing_cycles);
    fill(0, KIND_LARGE);
    wait_stream_idle();
    wait_cycles(64);
    order_range(0, 0, LAST_CARRIER);
    order_jumps(0);
    wait_orders_done();
    for (int i = 0; i < 18; i++)
      values[i] = (i % 6 == 2) ? 32767 : ((i % 6 == 3) ? -20000 : 0);
    set_coefficients(values);
    wait_cycles(crossing_cycles);
    saturated_before = estimates_saturated;
    order_range(0, 0, LAST_CARRIER);
    wait_orders_done();
    if (estimates_saturated == saturated_before)
      fail("bench: no estimate reached full scale");
    note($sformatf("centers %0d and %0d, channel 0 in epoch %0d, %0d pilots next to the derotation limit",
                   model.get_center(0), model.get_center(1), model.get_epoch(0), pilots_near_limit));
  endtask

  // a result stored as carrier 0 of its channel arrives must be applied with its own offset decision.
  // Symbols cut after carrier 0 come at every edge around the end of the first valid pass of channel
  // ch in epoch e, so that one of them meets the result as it is stored.
  task automatic cut_around_result(int ch, int e);
    longint first_cut;
    longint last_cut;
    longint deadline;
    deadline = cycle + 3 * longint'(pass_cycles);
    while (!(pass_running && pass_ch == ch && model.start_full[ch] && model.start_epoch[ch] == 2'(e))
           && cycle < deadline)
      wait_cycles(1000);
    if (cycle >= deadline) begin
      fail($sformatf("bench: no valid pass of channel %0d in epoch %0d", ch, e));
      return;
    end
    first_cut = pass_end_lo - 16;
    last_cut = pass_end_bound(cycle) + 16;
    if (first_cut > cycle)
      wait_cycles(first_cut - cycle);
    for (longint t = first_cut; t <= last_cut; t++)
      stream(ch, 1, KIND_STATIC, 0, 0, 0);
    wait_stream_idle();
    wait_cycles(PILOT_SEEN + STATUS_LAG);
    if (model.result_ready[ch])
      fail($sformatf("bench: the result of channel %0d was not applied by the cut symbols", ch));
  endtask

  // two channels 10 dB apart from reset, each judged against its own previous peak
  task automatic test_startup();
    watchdog_cycles = 7 * longint'(pass_cycles) + 300000;
    set_register(ADDR_DETECT, detect_word(26, 20, 0, 6));

    // +200 us behind the main path, and two pre-echoes on either side of the threshold
    clear_paths(2);
    add_path(2, 40.0, 0.0, 0.0);
    add_path(2, 40.0 + 200.0 * 256.0 / 336.0, -3.0, 0.4);
    add_path(2, 27.0, -12.0, 0.15);
    add_path(2, 22.0, -12.0, 0.65);
    finish_profile(2, 0.0);
    tune_pair(2, 2, 27, 3, 22, 40);

    // +300 us behind the main path, past the default cut, and two pre-echoes on either side of the
    // threshold, the lower one across the cut
    clear_paths(3);
    add_path(3, 5.0, 0.0, 0.2);
    add_path(3, 5.0 + 300.0 * 256.0 / 336.0, -4.0, 0.7);
    add_path(3, 2.0, -9.0, 0.9);
    add_path(3, -1.0, -12.0, 0.3);
    finish_profile(3, -10.0);
    tune_pair(3, 2, 2, 3, 255, 5);

    eq_channels = 4'b1100;
    eq_continuous = 0;
    eq_enabled = 1;

    // the first four symbols of each channel: mask grows, no center and no offset
    for (int ch = 2; ch < 4; ch++) begin
      for (int p = 0; p < 4; p++) begin
        stream(ch, p, KIND_STATIC);
        wait_stream_idle();
        wait_cycles(200);
        check_status(ch);
      end
    end

    // one more symbol each, queued behind the other channel's pass
    wait_passes(2, 1);
    stream(2, 0, KIND_STATIC);
    wait_passes(3, 1);
    stream(3, 0, KIND_STATIC);
    wait_stream_idle();
    wait_idle();
    check_status(2);
    check_status(3);

    // results applied at the next symbol of each channel
    // The symbol of channel 3 stops before carrier 5616, so that it queues no pass ahead of the passes of
    // channel 2 below, and its sweep is queued here.
    stream(2, 1, KIND_STATIC);
    stream(3, 1, KIND_STATIC, 0, 0, LAST_CARRIER - 1);
    wait_stream_idle();
    sweep_queue.push_back(3);
    wait_sweeps_done();
    wait_cycles(300);
    for (int ch = 0; ch < 4; ch++)
      check_status(ch);
    if (model.get_center(2) == 0 || model.get_center(3) == 0)
      fail("bench: the model has no result for one of the channels");
    note($sformatf("centers %0d and %0d", model.get_center(2), model.get_center(3)));

    // channel 2 through its switch: a spent result must not come back after it. The switch lands inside a
    // pass of channel 2 and the mask is full again before that pass ends, so only the epoch makes it invalid.
    for (int i = 7; i <= 10; i++) begin
      if (i == 9 && switch_after_pass)
        while (pass_running && pass_ch == 2)
          wait_cycles(1000);
      stream(2, (i - 1) % 4, KIND_STATIC);
      wait_stream_idle();
      wait_sweeps_done();
      wait_cycles(200);
      check_status(2);
    end
    if (model.get_epoch(2) != 1)
      fail($sformatf("bench: channel 2 is in epoch %0d", model.get_epoch(2)));

    // channel 2 refilled in its new epoch gives a result on target after one that was off target. The pre-echoes
    // straddle the threshold by a hair, and after the move rounding decides which of them is marked, so the
    // target takes in the earliest echo at either of them or at the main path (bins -5, 0 and 13).
    set_register(ADDR_DETECT, detect_word(26, 20, 4, 9));
    eq_enabled = 0;
    wait_orders_done();
    stream(2, 2, KIND_STATIC);
    stream(2, 3, KIND_STATIC);
    wait_stream_idle();
    cut_around_result(2, 1);
    check_status(2);
    order_range(2, 0, 40);
    order_range(2, 3000, 3040);
    wait_orders_done();
    note($sformatf("%0d switches inside a pass of the same channel, %0d passes full across a switch",
                   switches_in_pass, passes_across_switch));
    if (switches_in_pass == 0 || passes_across_switch == 0)
      fail("bench: no switch of channel 2 took effect inside its own pass with the mask full again at its end");
  endtask

  task automatic test_edges();
    int values[18];
    watchdog_cycles = 150000;
    standard_profile(0);
    single_path(3, 37.0, -2.0);
    fill(0, KIND_STATIC);
    fill(3, KIND_VARYING);
    wait_stream_idle();
    wait_cycles(64);
    for (int set = 0; set < 3; set++) begin
      if (set == 1) begin
        for (int i = 0; i < 18; i++)
          values[i] = int'($urandom_range(24000)) - 12000;
        set_coefficients(values);
        wait_cycles(crossing_cycles);
      end else if (set == 2) begin
        for (int i = 0; i < 18; i++)
          values[i] = (i % 2 == 0) ? 8192 : -4096;
        set_coefficients(values);
        wait_cycles(crossing_cycles);
      end
      for (int ch = 0; ch < 4; ch += 3) begin
        order_range(ch, 0, 8);
        order_range(ch, 5608, LAST_CARRIER);
        for (int k = 8; k >= 0; k--)
          order(ch, k);
        for (int k = LAST_CARRIER; k >= 5608; k--)
          order(ch, k);
        for (int k = 0; k <= 8; k++) begin
          order(3 - ch, k);
          order(ch, LAST_CARRIER - k);
        end
      end
      wait_orders_done();
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int position;
    bit [38:0] held[4];
    ce_model stored;
    int values[18];
    longint rise_edge;
    watchdog_cycles = 250000;
    for (int i = 0; i < 18; i++)
      values[i] = COEF_RESET[i] - 300 + 40 * i;
    set_coefficients(values);
    set_register(ADDR_CTRL, 32'd3);
    set_register(ADDR_DETECT, detect_word(40, 24, 2, 5));
    for (int ch = 0; ch < 4; ch++)
      standard_profile(ch);
    fill(0, KIND_STATIC);
    fill(1, KIND_VARYING);
    wait_stream_idle();
    eq_channels = 4'b0011;
    eq_enabled = 1;
    stream(2, 0, KIND_VARYING);
    while (carrier_next < 2100)
      wait_cycles(4);

    // reset in the middle of carriers, requests and a pass
    pulse_core_reset(12);
    reg_read(ADDR_CTRL, value);
    if (value[2:0] !== 3'd3)
      fail($sformatf("CTRL reads 0x%08h while the core is in reset", value));
    wait_cycles(STATUS_LAG + 40);
    reg_read(ADDR_CORE_STATUS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("CORE_STATUS is 0x%08h during the sweep", value));

    // offers waiting for the first cycle after ready rises
    eq_enabled = 0;
    order(0, 100);
    order(0, 101);
    order(1, 5616);
    order_range(2, 2040, 2160);
    wait_running();
    rise_edge = ready_rise + 1;
    wait_cycles(4);
    if (first_carrier_after_reset != rise_edge)
      fail($sformatf("first carrier after the reset accepted at %0d, ready rose for edge %0d",
                     first_carrier_after_reset, rise_edge));
    if (first_request_after_reset != rise_edge)
      fail($sformatf("first request after the reset accepted at %0d, ready rose for edge %0d",
                     first_request_after_reset, rise_edge));
    wait_orders_done();
    wait_cycles(STATUS_LAG);
    reg_read(ADDR_CORE_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("CORE_STATUS is 0x%08h after the sweep", value));

    // the copied configuration acts on the new symbols
    wait_stream_idle();
    fill(0, KIND_STATIC);
    fill(1, KIND_VARYING);
    wait_stream_idle();
    eq_enabled = 1;
    wait_sweeps(2);
    wait_cycles(200);
    for (int ch = 0; ch < 4; ch++)
      check_status(ch);

    // short resets at every place in the pilot pattern, each followed by reads of the region in flight
    eq_enabled = 0;
    wait_orders_done();
    drop_on_reset = 1;
    for (int j = 0; j < 12; j++) begin
      stream(2, j % 4, KIND_VARYING);
      while (!symbol_active || carrier_next < 600 + 13 * j)
        wait_cycles(1);
      position = carrier_next;
      pulse_core_reset(3 + j % 4);
      order_range(2, position - 30, position + 30);
      wait_running();
      wait_orders_done();
    end

    // resets of one cycle at every place in the pilot pattern
    for (int j = 0; j < 12; j++) begin
      stream(2, j % 4, KIND_VARYING, 0, 0, 1500);
      while (!symbol_active || carrier_next < 700 + j)
        wait_cycles(1);
      pulse_core_reset(0);
      wait_cycles(reset_delay + 1);
      wait_running();
    end

    // and around the end of a symbol, which must leave no phase written and no pass queued
    for (int j = 0; j < 5; j++) begin
      stream(2, j % 4, KIND_VARYING);
      while (!symbol_active || carrier_next < 5612 + j)
        wait_cycles(1);
      pulse_core_reset(0);
      wait_cycles(reset_delay + 1);
      wait_running();
      wait_cycles(STATUS_LAG);
      check_status(2);
    end
    drop_on_reset = 0;
    stream(2, 0, KIND_VARYING, 0, 0, 1500);
    stream(2, 1, KIND_VARYING, 0, 0, 1500);
    wait_stream_idle();
    order_range(2, 0, 200);
    wait_orders_done();

    // banks are disabled in test mode, so a read returns the word that its bank delivered last. A jump
    // at q = 200 reads pilots 198 to 203, and 200 to 203 are the last of banks 0 to 3.
    for (int p = 0; p < 4; p++)
      stream(0, p, KIND_STATIC, 0, 0, 1499);
    wait_stream_idle();
    wait_cycles(64);
    order(0, 600);
    wait_orders_done();
    for (int b = 0; b < 4; b++)
      held[b] = model.pilot_word(0, 200 + b);
    stored = new model;
    for (int ch = 0; ch < 4; ch++) begin
      for (int m = 0; m < PILOTS; m++) begin
        model.word_epoch[ch][m] = held[m % 4][38:37];
        model.word_valid[ch][m] = held[m % 4][36];
        model.word_re[ch][m] = int'($signed(held[m % 4][35:18]));
        model.word_im[ch][m] = int'($signed(held[m % 4][17:0]));
      end
    end
    @(posedge core_clk);
    #0.3;
    test_mode = 1'b1;
    order_range(0, 900, 960);
    order_range(1, 300, 330);
    order(0, 1203);
    wait_orders_done();
    @(posedge core_clk);
    #0.3;
    test_mode = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin
      for (int m = 0; m < PILOTS; m++) begin
        model.word_epoch[ch][m] = stored.word_epoch[ch][m];
        model.word_valid[ch][m] = stored.word_valid[ch][m];
        model.word_re[ch][m] = stored.word_re[ch][m];
        model.word_im[ch][m] = stored.word_im[ch][m];
      end
    end
    order_range(0, 1204, 1230);
    order_range(0, 300, 330);
    wait_orders_done();

    // the synchronizer is bypassed in test mode, so the pin acts by the next edge
    @(posedge core_clk);
    #0.3;
    test_mode = 1'b1;
    wait_cycles(6);
    @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b0;
    reset_delay = 1;
    reset_fall = cycle;
    reset_entry = -1;
    reset_rise = -1;
    wait_cycles(4);
    @(posedge core_clk);
    #0.3;
    test_mode = 1'b0;
    wait_cycles(4);
    @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    reset_rise = cycle;
    wait_running();
    reset_delay = 3;
    stream(0, 0, KIND_STATIC);
    wait_stream_idle();
    order_range(0, 0, 300);
    wait_orders_done();
    check_status(0);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    int values[18];
    bit [31:0] expected;
    longint released;

    watchdog_cycles = 150000;
    for (int i = 0; i < 18; i++)
      values[i] = COEF_RESET[i] + 250 - 30 * i;
    set_coefficients(values);
    set_register(ADDR_CTRL, 32'd5);
    standard_profile(0);
    standard_profile(1);
    fill(0, KIND_STATIC);
    wait_stream_idle();
    eq_channels = 4'b0001;
    eq_enabled = 1;
    for (int i = 0; i < 4; i++)
      stream(1, i, KIND_VARYING, 0, 10);
    wait_cycles(3000);

    // reads in flight when the reset comes, writes while it is held
    bus_list.delete();
    for (int i = 0; i < 12; i++)
      bus_list.push_back(transfer(0, ADDR_COEF0 + 8'(4 * (i % 9)), 3'd2, '0));
    for (int i = 0; i < 8; i++)
      bus_list.push_back(transfer(1, (i % 2) ? ADDR_CTRL : ADDR_COEF0 + 8'(4 * i), 3'd2, 32'h1234_5678 + i));
    fork
      bus_run();
      begin
        repeat (8) @(negedge fabric_clk);
        ahb_hresetn = 1'b0;
        @(posedge fabric_clk);
        while (bus_list.size() > 0 && bus_list[bus_list.size() - 1].done_cycle == 0) begin
          @(negedge fabric_clk);
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("in fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
      end
    join
    repeat (4) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("in fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end

    // release, and a write in the first cycle after it
    ahb_hresetn = 1'b1;
    released = cycle;
    shadow_reset();
    push_config(released - LATENCY - 4, released + crossing_cycles + 4);
    shadow_write(ADDR_COEF0 + 8'd4, 32'hF000_0FFF);
    push_config(cycle - LATENCY - 4, cycle + crossing_cycles + 8);
    bus_list.delete();
    bus_list.push_back(transfer(1, ADDR_COEF0 + 8'd4, 3'd2, 32'hF000_0FFF));
    for (int n = 0; n < 9; n++)
      bus_list.push_back(transfer(0, ADDR_COEF0 + 8'(4 * n), 3'd2, '0));
    bus_list.push_back(transfer(0, ADDR_CTRL, 3'd2, '0));
    bus_list.push_back(transfer(0, ADDR_DETECT, 3'd2, '0));
    bus_run();
    for (int i = 0; i < bus_list.size(); i++)
      if (!okay(bus_list[i]))
        fail($sformatf("transfer %0d after the fabric reset: response %b, %0d wait states",
                       i, bus_list[i].resp, bus_list[i].waits));
    for (int n = 0; n < 9; n++) begin
      expected = shadow_coef[n];
      if (bus_list[1 + n].rdata !== expected)
        fail($sformatf("COEF%0d reads 0x%08h after the fabric reset, expected 0x%08h",
                       n, bus_list[1 + n].rdata, expected));
    end
    if (bus_list[10].rdata[2:0] !== CTRL_RESET[2:0])
      fail($sformatf("CTRL reads 0x%08h after the fabric reset", bus_list[10].rdata));
    if (bus_list[11].rdata[27:0] !== DETECT_RESET[27:0])
      fail($sformatf("DETECT reads 0x%08h after the fabric reset", bus_list[11].rdata));

    // traffic goes on with the copied reset values
    wait_stream_idle();
    wait_sweeps(1);
    eq_enabled = 0;
    wait_orders_done();
    wait_cycles(200);
    for (int ch = 0; ch < 2; ch++)
      check_status(ch);
    reg_read(ADDR_CORE_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("CORE_STATUS is 0x%08h after the fabric reset", value));

    // a second fabric reset clears OFFSET_HOLD
    set_register(ADDR_CTRL, 32'h0000_000D);
    wait_cycles(crossing_cycles);
    reg_read(ADDR_CTRL, value);
    if (value !== 32'h0000_000D)
      fail($sformatf("CTRL reads 0x%08h before the second fabric reset", value));
    @(negedge fabric_clk);
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    shadow_reset();
    push_config(cycle - LATENCY - 4, cycle + crossing_cycles + 4);
    reg_read(ADDR_CTRL, value);
    if (value !== CTRL_RESET)
      fail($sformatf("CTRL reads 0x%08h after the second fabric reset", value));
    wait_cycles(crossing_cycles);
  endtask

  task automatic check_register(bit [7:0] address, bit [31:0] expected, bit [31:0] fields);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & fields) !== (expected & fields))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h in 0x%08h",
                     address, value, expected & fields, fields));
  endtask

  task automatic check_all_registers();
    check_register(ADDR_ID, {IDENTITY, 8'(lanes)}, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL, shadow_ctrl & 32'h0000_000F, 32'hFFFF_FFFF);
    check_register(ADDR_DETECT, shadow_detect, 32'h0FFF_FFFF);
    for (int n = 0; n < 9; n++)
      check_register(ADDR_COEF0 + 8'(4 * n), shadow_coef[n], 32'hFFFF_FFFF);
  endtask

  task automatic test_registers();
    bit [31:0] hold_words[4] = '{32'h0000_0008, 32'hFFFF_FFF7, 32'h8000_000A, 32'h0000_0006};
    logic [31:0] value;
    int values[18];
    bit [7:0] unmapped[10];
    bit [7:0] address;
    watchdog_cycles = 150000;

    // reset values
    check_all_registers();
    for (int ch = 0; ch < 4; ch++)
      check_register(ADDR_STATUS0 + 8'(4 * ch), 32'h0, 32'hFFFF_FFFF);
    check_register(ADDR_CORE_STATUS, 32'h2, 32'hFFFF_FFFF);

    // write and read back, one register after another and pipelined
    for (int n = 0; n < 9; n++) begin
      reg_write(ADDR_COEF0 + 8'(4 * n), 32'hA5C3_0000 | (n << 8) | (n << 20) | n);
      shadow_write(ADDR_COEF0 + 8'(4 * n), 32'hA5C3_0000 | (n << 8) | (n << 20) | n);
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFD);
    shadow_write(ADDR_CTRL, 32'hFFFF_FFFD);
    reg_write(ADDR_DETECT, 32'hF7E5_D3C1);
    shadow_write(ADDR_DETECT, 32'hF7E5_D3C1);
    check_all_registers();
    bus_list.delete();
    bus_list.push_back(transfer(1, ADDR_COEF0 + 8'd8, 3'd2, 32'h0BAD_F00D));
    bus_list.push_back(transfer(0, ADDR_COEF0 + 8'd8, 3'd2, '0));
    bus_list.push_back(transfer(1, ADDR_CTRL, 3'd2, 32'h0000_0006));
    bus_list.push_back(transfer(0, ADDR_CTRL, 3'd2, '0));
    bus_list.push_back(transfer(0, 8'h34, 3'd2, '0));
    bus_list.push_back(transfer(0, ADDR_COEF0 + 8'd8, 3'd2, '0));
    bus_run();
    if (!okay(bus_list[0]) || !okay(bus_list[1]) || bus_list[1].rdata !== 32'h0BAD_F00D)
      fail($sformatf("read right behind a write of COEF2 gives 0x%08h", bus_list[1].rdata));
    if (!okay(bus_list[3]) || bus_list[3].rdata[2:0] !== 3'd6)
      fail($sformatf("read right behind a write of CTRL gives 0x%08h", bus_list[3].rdata));
    if (!error_shape(bus_list[4]))
      fail("unmapped read between transfers: no two-cycle error");
    if (!okay(bus_list[5]) || bus_list[5].rdata !== 32'h0BAD_F00D)
      fail($sformatf("read behind an error gives 0x%08h", bus_list[5].rdata));
    shadow_write(ADDR_COEF0 + 8'd8, 32'h0BAD_F00D);
    shadow_write(ADDR_CTRL, 32'h0000_0006);

    // OFFSET_HOLD reads back on its own and right behind its write, and the bits above it read 0
    foreach (hold_words[i]) begin
      reg_write(ADDR_CTRL, hold_words[i]);
      check_register(ADDR_CTRL, hold_words[i] & 32'h0000_000F, 32'hFFFF_FFFF);
    end
    bus_list.delete();
    bus_list.push_back(transfer(1, ADDR_CTRL, 3'd2, 32'hFFFF_FFFC));
    bus_list.push_back(transfer(0, ADDR_CTRL, 3'd2, '0));
    bus_list.push_back(transfer(1, ADDR_CTRL, 3'd2, 32'h0000_0006));
    bus_list.push_back(transfer(0, ADDR_CTRL, 3'd2, '0));
    bus_run();
    if (!okay(bus_list[1]) || bus_list[1].rdata !== 32'h0000_000C)
      fail($sformatf("read right behind a write of 0xFFFFFFFC to CTRL gives 0x%08h", bus_list[1].rdata));
    if (!okay(bus_list[3]) || bus_list[3].rdata !== 32'h0000_0006)
      fail($sformatf("read right behind a write of 0x00000006 to CTRL gives 0x%08h", bus_list[3].rdata));

    // read-only registers keep their values
    for (int i = 0; i < 6; i++) begin
      address = (i == 0) ? ADDR_ID : ((i == 5) ? ADDR_CORE_STATUS : ADDR_STATUS0 + 8'(4 * (i - 1)));
      reg_write(address, 32'hFFFF_FFFF);
    end
    check_register(ADDR_ID, {IDENTITY, 8'(lanes)}, 32'hFFFF_FFFF);
    for (int ch = 0; ch < 4; ch++)
      check_register(ADDR_STATUS0 + 8'(4 * ch), 32'h0, 32'hFFFF_FFFF);
    check_register(ADDR_CORE_STATUS, 32'h2, 32'hFFFF_FFFF);

    // unmapped addresses and other sizes get the error and change nothing
    unmapped = '{8'h0C, 8'h34, 8'h38, 8'h3C, 8'h54, 8'h80, 8'hFC, 8'h05, 8'h06, 8'h42};
    for (int i = 0; i < 10; i++) begin
      for (int w = 0; w < 2; w++) begin
        bus_list.delete();
        bus_list.push_back(transfer(w, unmapped[i], 3'd2, 32'h0));
        bus_run();
        if (!error_shape(bus_list[0]))
          fail($sformatf("%s of unmapped 0x%02h: response %b after %0d wait states",
                         w ? "write" : "read", unmapped[i], bus_list[0].resp, bus_list[0].waits));
      end
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      for (int i = 0; i < 3; i++) begin
        address = (i == 0) ? ADDR_CTRL : ((i == 1) ? ADDR_DETECT : ADDR_COEF0 + 8'd12);
        for (int w = 0; w < 2; w++) begin
          bus_list.delete();
          bus_list.push_back(transfer(w, address, 3'(size), 32'h0000_0000));
          bus_run();
          if (!error_shape(bus_list[0]))
            fail($sformatf("%s of 0x%02h with size %0d: response %b after %0d wait states",
                           w ? "write" : "read", address, size, bus_list[0].resp, bus_list[0].waits));
        end
      end
    end
    check_all_registers();

    // a deselected transfer is ignored
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_CTRL;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h0000_0001;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    @(negedge fabric_clk);
    check_all_registers();

    // coefficients reach the core within the crossing time
    shadow_reset();
    for (int n = 0; n < 9; n++)
      set_register(ADDR_COEF0 + 8'(4 * n), shadow_coef[n]);
    set_register(ADDR_CTRL, CTRL_RESET);
    set_register(ADDR_DETECT, DETECT_RESET);
    wait_cycles(crossing_cycles);
    standard_profile(0);
    fill(0, KIND_STATIC);
    wait_stream_idle();
    eq_channels = 4'b0001;
    eq_enabled = 1;
    wait_cycles(1000);
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 18; i++)
        values[i] = COEF_RESET[i];
      values[2] = 16384 - 5000 * (step + 1);
      values[6 + 3] = 6293 + 1111 * step;
      values[12 + 2] = 6293 - 999 * step;
      set_register(ADDR_COEF0 + 8'd4, {values[3][15:0], values[2][15:0]});
      set_register(ADDR_COEF0 + 8'd16, {values[9][15:0], values[8][15:0]});
      set_register(ADDR_COEF0 + 8'd28, {values[15][15:0], values[14][15:0]});
      wait_cycles(700);
    end
    eq_enabled = 0;
    wait_orders_done();
    wait_cycles(200);
    check_status(0);
    reg_read(ADDR_CORE_STATUS, value);
    note($sformatf("CORE_STATUS 0x%08h", value));
  endtask

  task automatic test_rounding();
    int values[18];
    watchdog_cycles = 300000;

    // crafted words under coefficient sets that give exact halves and saturation
    fill(0, KIND_CRAFTED);
    wait_stream_idle();
    wait_cycles(64);
    for (int set = 0; set < 4; set++) begin
      for (int i = 0; i < 18; i++) begin
        case (set)
          0: values[i] = COEF_RESET[i];
          1: values[i] = (i % 6 == 2) ? 8192 : ((i % 6 == 3) ? -8192 : ((i % 6 == 1) ? 4096 : 0));
          2: values[i] = (i < 6) ? 32767 : ((i < 12) ? -32768 : ((i % 2) ? 32767 : -32768));
          default: values[i] = (i % 6 == 2) ? 16384 : ((i % 6 == 3) ? 1 : ((i % 6 == 4) ? -1 : 0));
        endcase
      end
      set_coefficients(values);
      wait_cycles(crossing_cycles);
      order_range(0, 0, LAST_CARRIER);
      order_jumps(0);
      wait_orders_done();
    end

    // smoothing at every shift, with exact halves both ways
    for (int i = 0; i < 18; i++)
      values[i] = (i % 6 == 2 || i % 6 == 3) ? 32767 : 0;
    set_coefficients(values);
    for (int shift = 0; shift < 8; shift++) begin
      set_register(ADDR_CTRL, 32'(shift));
      wait_cycles(crossing_cycles);
      stream(1, 0, (shift == 0) ? KIND_CRAFTED : KIND_SMOOTH, shift);
      stream(1, 1, (shift == 0) ? KIND_CRAFTED : KIND_SMOOTH, shift);
      wait_stream_idle();
      wait_cycles(PILOT_SEEN + 8);
      order_range(1, 0, LAST_CARRIER);
      wait_orders_done();
    end
  endtask

  task automatic test_ordering();
    int lags[18] = '{0, 2, 4, 5, 6, 8, 12, 16, 20, 24, 28, 30, 31, 32, 33, 36, 40, 60};
    int index;
    watchdog_cycles = 300000;
    standard_profile(0);
    fill(0, KIND_VARYING);
    wait_stream_idle();
    wait_cycles(64);

    // the equalizer follows the stream of the same channel at a changing distance
    eq_channels = 4'b0001;
    eq_enabled = 1;
    index = 0;
    for (int s = 0; s < 8; s++) begin
      if (s % 2 == 1)
        single_path(0, 20.0 + 13 * s, 0.0);
      else
        standard_profile(0);
      stream(0, s % 4, KIND_VARYING);
      while (symbol_queue.size() > 0 || symbol_active) begin
        eq_lag = lags[index % 18];
        index++;
        wait_cycles(300);
      end
    end
    eq_lag = 40;
    eq_enabled = 0;
    wait_orders_done();

    // requests just ahead of the stream
    stream(0, 2, KIND_VARYING);
    while (!symbol_active)
      wait_cycles(1);
    for (int k = 30; k < 2000; k += 1)
      order(0, k);
    wait_orders_done();
    wait_stream_idle();
    wait_cycles(100);
    if (estimates_window == 0)
      fail("bench: no request fell inside the visibility window");
  endtask

  task automatic test_mix();
    int values[18];
    int ch;
    int k;
    watchdog_cycles = 250000;
    for (int c = 0; c < 4; c++) begin
      int count;
      count = 1 + $urandom_range(3);
      clear_paths(c);
      for (int p = 0; p < count; p++)
        add_path(c, real'($urandom_range(2550)) / 10.0, -real'($urandom_range(12)), real'($urandom_range(99)) / 100.0);
      finish_profile(c, -real'($urandom_range(6)));
    end
    for (int i = 0; i < 18; i++)
      values[i] = int'($urandom_range(40000)) - 20000;
    set_coefficients(values);
    set_register(ADDR_CTRL, 32'($urandom_range(7)));
    for (int s = 0; s < 8; s++)
      stream($urandom_range(3), $urandom_range(3), KIND_VARYING, 0, $urandom_range(1) * 30);
    eq_channels = 4'hF;
    eq_enabled = 1;
    wait_cycles(20000);
    eq_enabled = 0;
    wait_orders_done();
    ch = 0;
    k = 0;
    for (int i = 0; i < 6000; i++) begin
      if ($urandom_range(99) < 15) begin
        ch = $urandom_range(3);
        k = $urandom_range(LAST_CARRIER);
      end else begin
        k += $urandom_range(2);
      end
      if (k > LAST_CARRIER)
        k = 0;
      order(ch, k, ($urandom_range(99) < 5) ? $urandom_range(4) : 0);
    end
    wait_orders_done();
    wait_stream_idle();
    wait_cycles(100);
  endtask


  // a result stored over an older one that is still waiting. Every pass of channel 2 below starts from
  // an idle correlator at the acceptance of a carrier 5616 and sees no stall, so its store comes a fixed
  // number of edges later, expected STORE_DELAY edges after the pass cycles (+store_lead= sets the whole
  // lead). The probes move one edge at a time from just before that point, down until one applies the
  // older result and then up until one applies the newer result, so that they bracket the two-cycle wait
  // after the store.
  localparam int STORE_DELAY = 21;
  localparam int SWEEP_FIRST = -1;
  localparam int SWEEP_PROBES = 7;
  localparam int THRESHOLD_COUNT = 4;
  localparam int THRESHOLDS[THRESHOLD_COUNT] = '{100, 4, 25, 40};
  localparam int PROBE_OLDER = 0;
  localparam int PROBE_NONE = 1;
  localparam int PROBE_NEWER = 2;

  bit threshold_marked[THRESHOLD_COUNT];
  int threshold_earliest[THRESHOLD_COUNT];
  int threshold_center[THRESHOLD_COUNT];

  // next threshold after index last whose result differs from the waiting one and from the center in force
  function automatic int next_threshold(int last, int waiting_earliest, int waiting_center, int center);
    int i;
    for (int n = 1; n <= THRESHOLD_COUNT; n++) begin
      i = (last + n) % THRESHOLD_COUNT;
      if (threshold_marked[i] && threshold_earliest[i] != waiting_earliest && threshold_center[i] != waiting_center
          && threshold_center[i] != center)
        return i;
    end
    return -1;
  endfunction

  task automatic test_overwrite();
    int ch;
    int lead;
    int delta;
    int lowest;
    int highest;
    int choice;
    int races;
    bit older_seen;
    bit last_probe;
    int store_low;
    int store_high;
    int older_center;
    int older_earliest;
    int newer_center;
    int newer_earliest;
    int before_center;
    int outcome;
    int offset_samples;
    bit [13:0] newer_offset;
    longint queued;
    longint probe_time;
    longint power;
    longint limit;
    logic [31:0] status;
    int seen_center;
    event_t e;
    string seen;

    ch = 2;
    lead = pass_cycles + STORE_DELAY;
    void'($value$plusargs("store_lead=%d", lead));
    watchdog_cycles = (SWEEP_PROBES + 5) * longint'(pass_cycles) + 100000;

    // the thresholds mark the echoes below one by one, so that the results differ in their earliest echo
    clear_paths(ch);
    add_path(ch, 10.0, 0.0, 0.1);
    add_path(ch, 3.0, -15.0, 0.7);
    add_path(ch, 7.0, -9.0, 0.25);
    add_path(ch, 41.0, -6.0, 0.4);
    finish_profile(ch, 0.0);

    // words at the fixed point of the extractor, so that later symbols of the same phase change nothing
    set_register(ADDR_CTRL, 32'd0);
    set_register(ADDR_DETECT, detect_word(THRESHOLDS[0], 32, 0, 0));
    wait_cycles(crossing_cycles);

    // result of each threshold over these words
    probe_pass(ch, 0, power, limit);
    probe.finish_pass(ch);
    for (int i = 0; i < THRESHOLD_COUNT; i++) begin
      probe.write_register(ADDR_DETECT, detect_word(THRESHOLDS[i], 32, 0, 0));
      probe.run_pass(ch);
      threshold_marked[i] = probe.pass_result;
      threshold_earliest[i] = probe.pass_earliest[ch];
      threshold_center[i] = probe.pass_earliest[ch] + probe.pass_latest[ch];
      if (verbose)
        note($sformatf("threshold %0d: earliest %0d, center %0d", THRESHOLDS[i], threshold_earliest[i],
                       threshold_center[i]));
    end

    fill(ch, KIND_STATIC);
    wait_stream_idle();
    wait_idle();

    // first result, then a symbol that starts before its store and queues the next pass after it
    stream(ch, 3, KIND_STATIC);
    wait_stream_idle();
    queued = symbol_end_time[ch];
    choice = next_threshold(0, threshold_earliest[0], threshold_center[0], model.get_center(ch));
    if (choice < 0) begin
      fail("bench: no threshold gives a second result");
      return;
    end
    set_register(ADDR_DETECT, detect_word(THRESHOLDS[choice], 32, 0, 0));
    wait_cycles(queued + pass_cycles - 2000 - 1 - cycle);
    stream(ch, 3, KIND_STATIC);
    wait_cycles(4000);
    if (!model.result_ready[ch]) begin
      fail("bench: the first pass of channel 2 left no result");
      return;
    end
    set_register(ADDR_DETECT, detect_word(THRESHOLDS[choice], 32, model.result_earliest[ch], 0));
    wait_stream_idle();
    queued = symbol_end_time[ch];

    // store edge bounds, relative to the lead
    store_low = SWEEP_FIRST - 1000;
    store_high = SWEEP_FIRST + 1000;
    races = 0;
    older_seen = 0;
    delta = SWEEP_FIRST;
    lowest = delta;
    highest = delta;
    for (int probes = 1; probes <= SWEEP_PROBES; probes++) begin
      // the older result is on target, the newer one is not
      wait_cycles(2000);
      older_center = model.result_center[ch];
      older_earliest = model.result_earliest[ch];
      if (!model.result_ready[ch] || !model.pass_marked[ch] || !pass_running || pass_ch != ch) begin
        fail("bench: no pass of channel 2 with a result is running over a waiting result");
        return;
      end
      newer_earliest = model.pass_earliest[ch];
      newer_center = model.pass_earliest[ch] + model.pass_latest[ch];
      before_center = model.get_center(ch);
      if (newer_earliest == older_earliest || newer_center == older_center || before_center == older_center
          || before_center == newer_center) begin
        fail($sformatf("bench: results (%0d, %0d) and (%0d, %0d) after center %0d cannot be told apart",
                       older_earliest, older_center, newer_earliest, newer_center, before_center));
        return;
      end
      offset_samples = 16 * int'(floor_div(4 * (newer_earliest - older_earliest) + 3, 6));
      newer_offset = 14'(offset_samples);

      // the model takes the probe only once its outcome is known
      probe_time = queued + lead + delta;
      hold_from = probe_time;
      wait_cycles(probe_time - 1 - cycle);
      last_probe = (probes == SWEEP_PROBES);
      if (last_probe)
        stream(ch, 3, KIND_STATIC, 0, 0, 0);
      else
        stream(ch, 3, KIND_STATIC);
      wait_cycles(STROBE_LATEST + 2);
      read_status(ch, status);
      wait_cycles(STATUS_LAG);
      read_status(ch, status);
      seen_center = int'($signed(status[9:0]));

      if (seen_center == older_center && strobes.size() == 0)
        outcome = PROBE_OLDER;
      else if (seen_center == before_center && strobes.size() == 0)
        outcome = PROBE_NONE;
      else if (seen_center == newer_center && strobes.size() == 1 && strobes[0].value == newer_offset)
        outcome = PROBE_NEWER;
      else begin
        seen = (strobes.size() == 0) ? "no offset" : $sformatf("offset %0d", $signed(strobes[0].value));
        fail($sformatf("carrier 0 at lead %0d: center %0d with %s; whole results are (%0d, no offset) and (%0d, offset %0d), or center %0d unchanged",
                       lead + delta, seen_center, seen, older_center, newer_center, offset_samples, before_center));
        return;
      end
      if (outcome == PROBE_OLDER)
        seen = "the older result";
      else if (outcome == PROBE_NONE)
        seen = "no result";
      else
        seen = "the newer result";
      note($sformatf("carrier 0 at lead %0d: center %0d, %s applied", lead + delta, seen_center, seen));

      // one store edge explains every probe: the older result before it, nothing at it and the next edge,
      // the newer result after that
      if (outcome == PROBE_OLDER) begin
        older_seen = 1;
        store_low = (delta + 1 > store_low) ? delta + 1 : store_low;
      end else if (outcome == PROBE_NONE) begin
        races++;
        store_low = (delta - 1 > store_low) ? delta - 1 : store_low;
        store_high = (delta < store_high) ? delta : store_high;
      end else begin
        store_high = (delta - 2 < store_high) ? delta - 2 : store_high;
      end
      if (store_low > store_high) begin
        fail($sformatf("carrier 0 at lead %0d applied %s, which no store edge explains together with the probes before it",
                       lead + delta, seen));
        return;
      end

      // the model follows the outcome: the pass ends before the probe unless the older result was applied
      if (outcome != PROBE_OLDER) begin
        end_force = probe_time - 1;
        tracker_time = probe_time - 2;
        tracker_advance(probe_time - 1);
        end_force = -1;
      end
      e = events.pop_front();
      if (e.kind != EVENT_CARRIER || e.t != probe_time || e.k != 0)
        fail("bench: the held event is not the probe");
      if (outcome == PROBE_NONE)
        model.result_ready[ch] = 0;
      apply_main(e);
      if (outcome == PROBE_NONE)
        model.result_ready[ch] = 1;
      hold_from = -1;
      read_status(ch, status);
      if ((status & 32'h001F_F3FF) !== (model.status_word(ch) & 32'h001F_F3FF))
        fail($sformatf("CH%0d_STATUS is 0x%08h, expected 0x%08h", ch, status, model.status_word(ch)));
      if (outcome == PROBE_NEWER || last_probe)
        break;

      // next pass, judged against the result now waiting
      while (pass_running)
        wait_cycles(8);
      choice = next_threshold(choice, model.result_earliest[ch], model.result_center[ch], model.get_center(ch));
      if (choice < 0) begin
        fail("bench: no threshold gives a result apart from the waiting one and the center");
        return;
      end
      set_register(ADDR_DETECT, detect_word(THRESHOLDS[choice], 32, model.result_earliest[ch], 0));
      wait_stream_idle();
      queued = symbol_end_time[ch];
      delta = (outcome == PROBE_NONE && !older_seen) ? lowest - 1 : highest + 1;
      lowest = (delta < lowest) ? delta : lowest;
      highest = (delta > highest) ? delta : highest;
    end

    note($sformatf("%0d carriers 0 in the wait after a store over a waiting result", races));
    if (races == 0)
      fail($sformatf("bench: no carrier 0 at leads %0d to %0d fell in the wait after a result stored over a waiting one",
                     lead + lowest, lead + highest));
    else if (!older_seen || outcome != PROBE_NEWER)
      fail($sformatf("bench: the probes at leads %0d to %0d do not reach both sides of the wait after the store",
                     lead + lowest, lead + highest));
    else
      note($sformatf("results stored at lead %0d", lead + store_low));
    if (outcome == PROBE_NEWER)
      return;

    // the last result waits for the next carrier 0 and is applied whole
    wait_cycles(PILOT_SEEN + STATUS_LAG);
    stream(ch, 3, KIND_STATIC, 0, 0, 0);
    wait_stream_idle();
    wait_cycles(PILOT_SEEN + STATUS_LAG);
    check_status(ch);
    if (offsets_matched == 0)
      fail("bench: the last result of channel 2 sent no offset");
  endtask

  // Timing hold on channels 3 and 2, which the startup run leaves with a full mask, a valid peak, no offset
  // pending and no result waiting. The target is far from every earliest echo, so that every result is due
  // an offset, and each pass takes the first detector setting that moves the center of its channel.
  localparam int HOLD_TARGET = 100;
  localparam int HOLD_TOLERANCE = 2;
  localparam int HOLD_CHOICES = 4;
  localparam int HOLD_THRESHOLDS[HOLD_CHOICES] = '{26, 26, 100, 26};
  localparam int HOLD_SPANS[HOLD_CHOICES] = '{20, 40, 20, 100};
  localparam int HOLD_WRITES = 26;
  localparam int HOLD_LEAD = 64;

  int hold_phase = 0;

  function automatic bit [31:0] ctrl_with_hold(bit hold);
    return {28'd0, hold, shadow_ctrl[2:0]};
  endfunction

  function automatic bit ready_for_hold(int ch);
    return model.get_mask(ch) == 4'hF && model.get_peak_valid(ch) && !model.get_pending(ch) && !model.result_ready[ch];
  endfunction

  // detector setting whose result over the static words of channel ch moves its center
  function automatic bit [31:0] hold_detect(int ch);
    longint power;
    longint limit;
    bit [31:0] word;
    probe_pass(ch, 0, power, limit);
    probe.finish_pass(ch);
    for (int i = 0; i < HOLD_CHOICES; i++) begin
      word = detect_word(HOLD_THRESHOLDS[i], HOLD_SPANS[i], HOLD_TARGET, HOLD_TOLERANCE);
      probe.write_register(ADDR_DETECT, word);
      probe.run_pass(ch);
      if (probe.pass_result && probe.pass_earliest[ch] + probe.pass_latest[ch] != model.get_center(ch))
        return word;
    end
    fail($sformatf("bench: no detector setting moves the center %0d of channel %0d", model.get_center(ch), ch));
    return shadow_detect;
  endfunction

  // one full symbol, whose pass stores a result that is due an offset
  task automatic hold_result(int ch);
    int passes;
    set_register(ADDR_DETECT, hold_detect(ch));
    wait_cycles(crossing_cycles);
    passes = model.get_passes(ch);
    stream(ch, hold_phase, KIND_STATIC);
    hold_phase = (hold_phase + 1) % 4;
    wait_stream_idle();
    wait_passes(ch, (passes + 1) % 256);
    if (!model.result_ready[ch] || model.result_center[ch] == model.get_center(ch))
      fail($sformatf("bench: the pass of channel %0d left no result that moves its center", ch));
    else
      note($sformatf("channel %0d result: center %0d, earliest %0d, threshold %0d, pre-span %0d", ch,
                     model.result_center[ch], model.result_earliest[ch], shadow_detect[7:0], shadow_detect[15:8]));
  endtask

  // a symbol cut after carrier 0, which applies the waiting result or counts towards a switch
  task automatic carrier_zero(int ch);
    stream(ch, hold_phase, KIND_STATIC, 0, 0, 0);
    wait_stream_idle();
    wait_cycles(PILOT_SEEN + STATUS_LAG);
  endtask

  task automatic hold_switch(int ch);
    int epoch_before;
    int applied_before;
    epoch_before = model.get_epoch(ch);
    applied_before = engine_applied;
    for (int i = 0; i < 3; i++)
      carrier_zero(ch);
    check_status(ch);
    if (model.get_pending(ch) || model.get_epoch(ch) != (epoch_before + 1) % 4 || engine_applied != applied_before + 1)
      fail($sformatf("bench: channel %0d did not switch at the third carrier 0 (epoch %0d, pending %0d)",
                     ch, model.get_epoch(ch), model.get_pending(ch)));
  endtask

  // A result applied while CTRL[3] is written at every fabric cycle, from before the crossing time of its
  // carrier 0 until after it. The values alternate, and a copy is taken about every third fabric cycle (the
  // copy gate's duty), so the core's copy changes at about every copy. Either value may stand at the carrier
  // 0, and the result must be applied whole under it. The model takes the carrier 0 once the outcome is known.
  task automatic hold_race(int ch, bit last, output bit sent);
    longint start;
    bit [31:0] value;
    logic [31:0] status;
    int center_before;
    int result_center;
    int seen_center;
    bit seen_pending;
    bit saved_hold;
    int changes;
    event_t e;

    center_before = model.get_center(ch);
    result_center = model.result_center[ch];
    start = cycle + HOLD_LEAD;
    hold_from = start;
    bus_list.delete();
    changes = 0;
    for (int i = 0; i < HOLD_WRITES; i++) begin
      value = ctrl_with_hold(last ^ 1'(HOLD_WRITES - 1 - i));
      if (i > 0 && value != bus_list[i - 1].wdata)
        changes++;
      bus_list.push_back(transfer(1, ADDR_CTRL, 3'd2, value));
    end
    fork
      bus_run();
      begin
        wait_cycles(start - 1 - cycle);
        stream(ch, hold_phase, KIND_STATIC, 0, 0, 0);
      end
    join
    for (int i = 0; i < HOLD_WRITES; i++)
      if (!okay(bus_list[i]))
        fail($sformatf("write %0d of CTRL: response %b after %0d wait states", i, bus_list[i].resp, bus_list[i].waits));
    shadow_ctrl = value;
    push_config(cycle - LATENCY - 4, cycle + crossing_cycles + 8);
    wait_cycles(STROBE_LATEST + 2);
    read_status(ch, status);
    wait_cycles(STATUS_LAG);
    read_status(ch, status);
    seen_center = int'($signed(status[9:0]));
    seen_pending = status[20];
    sent = (strobes.size() > 0);

    if (seen_center != result_center || seen_pending != sent || strobes.size() > 1 || (sent && strobes[0].ch != ch)) begin
      fail($sformatf("carrier 0 at %0d under %0d changes of CTRL[3]: center %0d, pending %0d, %0d offsets; whole results are center %0d with an offset and pending, or with neither",
                     start, changes, seen_center, seen_pending, strobes.size(), result_center));
      sent = seen_pending;
    end else begin
      note($sformatf("carrier 0 at %0d under %0d changes of CTRL[3]: center %0d from %0d, %s", start, changes,
                     seen_center, center_before, sent ? "offset sent and pending" : "no offset and not pending"));
    end

    e = events.pop_front();
    if (e.kind != EVENT_CARRIER || e.t != start || e.k != 0)
      fail("bench: the held event is not the carrier 0");
    saved_hold = model.offset_hold;
    model.offset_hold = !sent;
    apply_main(e);
    model.offset_hold = saved_hold;
    hold_from = -1;
    wait_cycles(crossing_cycles);
    check_status(ch);
  endtask

  task automatic test_hold();
    int offsets_before;
    int center_before;
    bit sent;

    watchdog_cycles = cycle + 5 * longint'(pass_cycles) + 200000;
    eq_enabled = 0;
    wait_orders_done();
    wait_stream_idle();
    wait_idle();
    if (!ready_for_hold(3) || !ready_for_hold(2))
      fail("bench: channels 2 and 3 are not ready for the hold test");

    // hold set after a result is stored: the center is applied, with no offset and no pending
    hold_result(3);
    set_register(ADDR_CTRL, ctrl_with_hold(1));
    wait_cycles(crossing_cycles);
    offsets_before = offsets_expected;
    center_before = model.get_center(3);
    carrier_zero(3);
    check_status(3);
    if (offsets_expected != offsets_before || model.get_pending(3) || model.get_center(3) == center_before)
      fail($sformatf("bench: under the hold channel 3 has center %0d (was %0d), pending %0d, %0d offsets",
                     model.get_center(3), center_before, model.get_pending(3), offsets_expected - offsets_before));
    order_range(3, 0, 60);
    order_range(3, 2900, 2960);
    wait_orders_done();

    // a result of channel 3 stored under the hold waits, while a result of channel 2 is applied as the
    // bit changes around its carrier 0 and is left cleared
    hold_result(3);
    hold_result(2);
    hold_race(2, 0, sent);

    // hold cleared after the result was stored: it sends its offset
    offsets_before = offsets_expected;
    carrier_zero(3);
    check_status(3);
    if (offsets_expected != offsets_before + 1 || !model.get_pending(3))
      fail($sformatf("bench: after the hold channel 3 sent %0d offsets, pending %0d", offsets_expected - offsets_before,
                     model.get_pending(3)));

    // hold set while offsets are pending: their switches still come at the third carrier 0
    set_register(ADDR_CTRL, ctrl_with_hold(1));
    wait_cycles(crossing_cycles);
    hold_switch(3);
    if (sent)
      hold_switch(2);
    order_range(3, 0, 60);
    order_range(2, 3000, 3060);
    wait_orders_done();
  endtask

  // Channels 1 to 3 after the core reset test. Each fill is queued behind the pass of another channel, so
  // that no pass is spent on a mask that is not full: the passes dominate the run time.
  localparam int TURN_CHANNEL = 1;
  localparam int KEPT_CHANNEL = 2;
  localparam int LATE_CHANNEL = 3;
  localparam int TURN_TARGET = -18;
  localparam int KEPT_TARGET = 40;
  localparam int REQUEST_GAP = 10;
  // Single-epoch estimates of these channels are within 0.045% of full scale (pilot noise and rounding). Three
  // times that still fails a turn of old words that is one table step off (0.27%), and a turn that misses
  // 248s steps is off by up to 23%.
  localparam real ACCURACY_LIMIT = 0.0015 * FULL_SCALE;

  int next_phase[4];
  error_t turn_single;

  task automatic send_symbol(int ch, int last = LAST_CARRIER);
    stream(ch, next_phase[ch], KIND_STATIC, 0, 0, last);
    next_phase[ch] = (next_phase[ch] + 1) % 4;
  endtask

  function automatic void two_paths(int ch, real first_bin, real second_bin);
    clear_paths(ch);
    add_path(ch, first_bin, 0.0, 0.1 * ch);
    add_path(ch, second_bin, 0.0, 0.1 * ch + 0.45);
    finish_profile(ch, 0.0);
  endfunction

  task automatic wait_until_result(int ch);
    longint deadline;
    deadline = cycle + 4 * longint'(pass_cycles);
    while (!model.result_ready[ch] && cycle < deadline)
      wait_cycles(1000);
    if (!model.result_ready[ch])
      fail($sformatf("bench: no result of channel %0d", ch));
  endtask

  // a symbol of channel ch whose carrier 0 is accepted late edges before the core enters reset
  task automatic reset_after_carrier_zero(int ch, int late, int hold, int last = LAST_CARRIER);
    longint fall_edge;
    longint offer_edge;
    longint achieved;
    longint low;
    wait_stream_idle();
    @(posedge core_clk);
    #0.05;
    fall_edge = cycle + 4 + late;
    offer_edge = fall_edge + sync_delay - 1 - late;
    while (cycle < fall_edge || cycle < offer_edge) begin
      @(posedge core_clk);
      #0.05;
      if (cycle == offer_edge)
        send_symbol(ch, last);
      if (cycle == fall_edge) begin
        #0.24;
        core_rst_n = 1'b0;
        reset_fall = cycle;
        reset_entry = -1;
        reset_rise = -1;
      end
    end
    wait_cycles(hold);
    @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    reset_rise = cycle;
    low = reset_rise - reset_fall;
    wait_running();
    achieved = reset_entry - zero_time[ch];
    if (achieved != late)
      fail($sformatf("bench: carrier 0 of channel %0d came %0d edges before the reset, planned %0d", ch, achieved, late));
    note($sformatf("carrier 0 of channel %0d at edge %0d, core in reset from edge %0d, pin low %0d cycles",
                   ch, zero_time[ch], reset_entry, low));
    wait_cycles(STATUS_LAG);
  endtask

  task automatic test_epoch_turn();
    int applied_before;
    int offsets_before;
    watchdog_cycles = cycle + 9 * longint'(pass_cycles) + 300000;
    set_coefficients(COEF_RESET);
    set_register(ADDR_CTRL, 32'd2);
    set_register(ADDR_DETECT, detect_word(32, 40, TURN_TARGET, 1));
    wait_cycles(crossing_cycles);

    // results: bins 0 and 36 give an offset of 12 and put the paths at -18 and 18, where channel 2 starts
    two_paths(TURN_CHANNEL, 0.0, 36.0);
    two_paths(KEPT_CHANNEL, -18.0, 18.0);
    single_path(LATE_CHANNEL, 10.0, 0.0);
    for (int ch = TURN_CHANNEL; ch <= LATE_CHANNEL; ch++) begin
      if (model.get_mask(ch) != 0 || model.get_peak_valid(ch) || model.get_pending(ch))
        fail($sformatf("bench: channel %0d is not fresh", ch));
      for (int p = 0; p < 4; p++)
        send_symbol(ch);
    end

    // one more symbol of each channel once its first pass runs queues the pass that gives its result
    for (int ch = TURN_CHANNEL; ch <= LATE_CHANNEL; ch++) begin
      while (!(pass_running && pass_ch == ch && model.start_full[ch]) && cycle < watchdog_cycles)
        wait_cycles(500);
      send_symbol(ch);
    end
    wait_until_result(TURN_CHANNEL);

    // eight symbols back to back under the scan; the third after the strobe switches
    eq_channels = 4'(1 << TURN_CHANNEL);
    eq_continuous = 1;
    eq_gap = REQUEST_GAP;
    eq_enabled = 1;
    clear_accuracy(TURN_CHANNEL);
    offsets_before = offsets_expected;
    applied_before = engine_applied;
    for (int i = 0; i < 8; i++)
      send_symbol(TURN_CHANNEL);
    end_scan(2);
    set_register(ADDR_DETECT, detect_word(32, 40, KEPT_TARGET, 1));
    check_status(TURN_CHANNEL);
    if (offsets_expected != offsets_before + 1 || engine_applied != applied_before + 1 || model.get_epoch(TURN_CHANNEL) != 1)
      fail($sformatf("bench: channel %0d sent %0d offsets, the engine applied %0d, epoch %0d", TURN_CHANNEL,
                     offsets_expected - offsets_before, engine_applied - applied_before, model.get_epoch(TURN_CHANNEL)));

    // windows of both epochs against the channel of the reference window
    note($sformatf("one epoch: %s", accuracy_text(accuracy[SINGLE_EPOCH])));
    note($sformatf("two epochs: %s", accuracy_text(accuracy[MIXED_EPOCHS])));
    turn_single = accuracy[SINGLE_EPOCH];
    if (accuracy[MIXED_EPOCHS].count < 3 * CARRIERS / 2 || accuracy[SINGLE_EPOCH].count < 3 * CARRIERS / 2 || accuracy_incomplete > 0)
      fail($sformatf("bench: %0d estimates of one epoch, %0d of two and %0d with a missing pilot",
                     accuracy[SINGLE_EPOCH].count, accuracy[MIXED_EPOCHS].count, accuracy_incomplete));
    for (int group = 0; group < 2; group++)
      if (accuracy[group].largest > ACCURACY_LIMIT)
        fail($sformatf("estimates of channel %0d with %s are off the channel by up to %.4f%% of full scale, the limit is %.4f%%",
                       TURN_CHANNEL, (group == SINGLE_EPOCH) ? "one epoch" : "two epochs",
                       100.0 * accuracy[group].largest / FULL_SCALE, 100.0 * ACCURACY_LIMIT / FULL_SCALE));
    if (error_rms(accuracy[MIXED_EPOCHS]) > 1.25 * error_rms(accuracy[SINGLE_EPOCH]) + 0.5)
      fail($sformatf("estimates of channel %0d with two epochs are off the channel by %.4f%% rms, with one epoch %.4f%%",
                     TURN_CHANNEL, 100.0 * error_rms(accuracy[MIXED_EPOCHS]) / FULL_SCALE,
                     100.0 * error_rms(accuracy[SINGLE_EPOCH]) / FULL_SCALE));
  endtask

  task automatic test_kept_offset();
    int applied_before;
    int kept_zero;
    longint reset_after;
    watchdog_cycles = cycle + 3 * longint'(pass_cycles) + 300000;
    wait_until_result(KEPT_CHANNEL);
    wait_until_result(LATE_CHANNEL);
    wait_until_result(TURN_CHANNEL);
    if (model.result_center[KEPT_CHANNEL] != 0 || model.result_center[TURN_CHANNEL] != 0)
      fail($sformatf("bench: results of channels %0d and %0d have centers %0d and %0d", KEPT_CHANNEL, TURN_CHANNEL,
                     model.result_center[KEPT_CHANNEL], model.result_center[TURN_CHANNEL]));
    eq_channels = 4'(1 << KEPT_CHANNEL);
    eq_gap = REQUEST_GAP;
    eq_enabled = 1;
    drop_on_reset = 1;
    applied_before = engine_applied;

    // strobes of channels 3 and 2; the engine breaks off the symbol of channel 2 for carrier 0 of channel 1,
    // and the reset that follows it by one edge cuts off the strobe of channel 1
    send_symbol(LATE_CHANNEL, 0);
    wait_stream_idle();
    wait_cycles(STROBE_LATEST + 2);
    send_symbol(KEPT_CHANNEL, 1500);
    reset_after_carrier_zero(TURN_CHANNEL, 1, 17);
    reset_after = reset_entry - strobe_time[KEPT_CHANNEL];
    if (reset_after < 50 || reset_after > 3000)
      fail($sformatf("bench: the reset comes %0d cycles after the strobe of channel %0d", reset_after, KEPT_CHANNEL));
    if (engine_pending[TURN_CHANNEL] || model.get_pending(TURN_CHANNEL))
      fail($sformatf("bench: an offset of channel %0d is left after the reset that cut off its strobe", TURN_CHANNEL));
    // The hold comes after the reset, because in force before it, it would have dropped the offset of
    // channel 1 instead of leaving it to the reset.
    set_register(ADDR_CTRL, 32'h0000_000A);
    for (int ch = TURN_CHANNEL; ch <= LATE_CHANNEL; ch++)
      check_status(ch);

    // resets behind carriers 0 that count towards kept offsets; the third of channel 3 is its switch
    reset_after_carrier_zero(KEPT_CHANNEL, 1, 8);
    check_status(KEPT_CHANNEL);
    reset_after_carrier_zero(LATE_CHANNEL, 3, 27, 0);
    check_status(LATE_CHANNEL);
    reset_after_carrier_zero(LATE_CHANNEL, 2, 38, 0);
    check_status(LATE_CHANNEL);
    reset_after_carrier_zero(LATE_CHANNEL, 0, 1, 0);
    check_status(LATE_CHANNEL);
    if (!model.get_pending(KEPT_CHANNEL) || model.get_pending(LATE_CHANNEL) || engine_applied != applied_before + 1)
      fail($sformatf("bench: pending %0d and %0d, the engine applied %0d offsets", model.get_pending(KEPT_CHANNEL),
                     model.get_pending(LATE_CHANNEL), engine_applied - applied_before));

    // the switch of channel 2 at its third symbol and its refill, with carriers 0 of channels 1 and 3 that
    // must switch nothing
    kept_zero = zero_count[KEPT_CHANNEL];
    send_symbol(KEPT_CHANNEL);
    send_symbol(KEPT_CHANNEL);
    for (int i = 0; i < 3; i++) begin
      send_symbol(TURN_CHANNEL, 0);
      send_symbol(LATE_CHANNEL, 0);
      send_symbol(KEPT_CHANNEL);
    end
    for (int i = 0; i < 9; i++)
      send_symbol(KEPT_CHANNEL);

    // estimates 8 to 12 symbols after the move
    check_refill(KEPT_CHANNEL, kept_zero, 10);
    drop_on_reset = 0;
    for (int ch = TURN_CHANNEL; ch <= LATE_CHANNEL; ch++)
      check_status(ch);
    if (model.get_epoch(KEPT_CHANNEL) != 1 || model.get_epoch(TURN_CHANNEL) != 0 || model.get_epoch(LATE_CHANNEL) != 0
        || engine_applied != applied_before + 2)
      fail($sformatf("bench: epochs %0d, %0d and %0d, the engine applied %0d offsets", model.get_epoch(TURN_CHANNEL),
                     model.get_epoch(KEPT_CHANNEL), model.get_epoch(LATE_CHANNEL), engine_applied - applied_before));
  endtask

  // both channels have two paths about their center, so that the center that a switch sets after a core
  // reset (-3s) and the zero center after both resets are the true ones
  localparam int EDGE_CHANNEL = TURN_CHANNEL;
  localparam int DROP_CHANNEL = 0;
  localparam int BUS_RESET_EDGES = 6;

  int strobe_lag = 0;

  // the stream drained, the scan stopped and its requests answered
  task automatic end_scan(int sweeps);
    wait_stream_idle();
    wait_sweeps(sweeps);
    eq_enabled = 0;
    wait_orders_done();
    eq_busy = 0;
    eq_gap = 0;
    accuracy_channel = -1;
  endtask

  // refill against the epoch turn, as good as channel 1's single-epoch estimates, which had the same paths
  // about their center and no reset
  task automatic check_refill(int ch, int first_zero, int symbols);
    while (zero_count[ch] < first_zero + symbols)
      wait_cycles(16);
    clear_accuracy(ch);
    end_scan(1);
    note($sformatf("channel %0d after the refill: %s", ch, accuracy_text(accuracy[SINGLE_EPOCH])));
    if (accuracy[SINGLE_EPOCH].count < 4 * CARRIERS || accuracy[MIXED_EPOCHS].count > 0 || accuracy_incomplete > 0)
      fail($sformatf("bench: %0d estimates of one epoch of channel %0d after the refill, %0d of two and %0d with a missing pilot",
                     accuracy[SINGLE_EPOCH].count, ch, accuracy[MIXED_EPOCHS].count, accuracy_incomplete));
    if (accuracy[SINGLE_EPOCH].largest > ACCURACY_LIMIT
        || error_rms(accuracy[SINGLE_EPOCH]) > 1.25 * error_rms(turn_single) + 0.5)
      fail($sformatf("estimates of channel %0d after the refill are off the channel by %.4f%% rms and %.4f%% at most, channel %0d in the epoch turn %.4f%% and %.4f%%",
                     ch, 100.0 * error_rms(accuracy[SINGLE_EPOCH]) / FULL_SCALE,
                     100.0 * accuracy[SINGLE_EPOCH].largest / FULL_SCALE, TURN_CHANNEL,
                     100.0 * error_rms(turn_single) / FULL_SCALE, 100.0 * turn_single.largest / FULL_SCALE));
  endtask

  // bus reset at fabric edges
  task automatic bus_reset_pulse(int edges);
    @(negedge fabric_clk);
    ahb_hresetn = 1'b0;
    repeat (edges) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    shadow_reset();
    push_config(cycle - LATENCY - 4, cycle + crossing_cycles + 4);
  endtask

  task automatic check_all_status();
    for (int ch = 0; ch < 4; ch++)
      check_status(ch);
  endtask

  // results of channels 1 and 0, strobe of channel 0
  task automatic prepare_reset_offsets();
    int pair[2] = '{EDGE_CHANNEL, DROP_CHANNEL};
    watchdog_cycles = cycle + 7 * longint'(pass_cycles) + 600000;
    set_register(ADDR_CTRL, 32'd2);
    two_paths(DROP_CHANNEL, -18.0, 18.0);
    foreach (pair[i]) begin
      if (model.get_mask(pair[i]) != 0 || model.get_peak_valid(pair[i]) || model.get_pending(pair[i]))
        fail($sformatf("bench: channel %0d is not fresh", pair[i]));
      for (int p = 0; p < 4; p++)
        send_symbol(pair[i]);
    end
    foreach (pair[i]) begin
      while (!(pass_running && pass_ch == pair[i] && model.start_full[pair[i]]) && cycle < watchdog_cycles)
        wait_cycles(500);
      send_symbol(pair[i]);
    end
    wait_until_result(EDGE_CHANNEL);
    wait_until_result(DROP_CHANNEL);

    send_symbol(DROP_CHANNEL, 0);
    wait_stream_idle();
    wait_cycles(STROBE_LATEST + 2);
    strobe_lag = int'(strobe_time[DROP_CHANNEL] - zero_time[DROP_CHANNEL]);
    if (!engine_pending[DROP_CHANNEL] || strobe_lag < 1 || strobe_lag > STROBE_LATEST)
      fail($sformatf("bench: no offset of channel %0d for the reset tests", DROP_CHANNEL));
  endtask

  // strobe in the last cycle before the core enters reset
  task automatic test_edge_strobe();
    int applied_before;
    int first_zero;
    applied_before = engine_applied;
    reset_after_carrier_zero(EDGE_CHANNEL, strobe_lag + 1, 10, 0);
    if (strobe_time[EDGE_CHANNEL] != reset_entry - 1 || !engine_pending[EDGE_CHANNEL])
      fail($sformatf("bench: the strobe of channel %0d came after edge %0d, the core entered reset at edge %0d",
                     EDGE_CHANNEL, strobe_time[EDGE_CHANNEL], reset_entry));
    if (!model.get_pending(EDGE_CHANNEL) || !model.get_pending(DROP_CHANNEL))
      fail("bench: the model dropped an offset that the engine holds");
    check_all_status();

    // first carrier 0, then a bus reset alone
    eq_channels = 4'(1 << EDGE_CHANNEL);
    eq_gap = REQUEST_GAP;
    eq_enabled = 1;
    first_zero = zero_count[EDGE_CHANNEL];
    send_symbol(EDGE_CHANNEL);
    send_symbol(DROP_CHANNEL, 0);
    wait_stream_idle();
    bus_reset_pulse(BUS_RESET_EDGES);
    set_register(ADDR_DETECT, detect_word(32, 40, KEPT_TARGET, 1));
    wait_cycles(crossing_cycles + PILOT_SEEN + STATUS_LAG);
    check_all_status();

    // switch at the third carrier 0, and refill
    for (int i = 0; i < 14; i++)
      send_symbol(EDGE_CHANNEL);
    check_refill(EDGE_CHANNEL, first_zero + 3, 8);
    check_all_status();
    if (model.get_epoch(EDGE_CHANNEL) != 1 || model.get_epoch(DROP_CHANNEL) != 0 || !model.get_pending(DROP_CHANNEL)
        || engine_applied != applied_before + 1)
      fail($sformatf("bench: epochs %0d and %0d, pending %0d, the engine applied %0d offsets", model.get_epoch(EDGE_CHANNEL),
                     model.get_epoch(DROP_CHANNEL), model.get_pending(DROP_CHANNEL), engine_applied - applied_before));
  endtask

  // both resets while channel 0 holds a sent offset
  task automatic test_both_resets();
    int applied_before;
    int first_zero;
    applied_before = engine_applied;
    if (!engine_pending[DROP_CHANNEL] || engine_count[DROP_CHANNEL] != 1)
      fail($sformatf("bench: the engine holds no offset of channel %0d after one carrier 0", DROP_CHANNEL));

    // bus reset low at six fabric edges inside the core reset
    pulse_core_reset(4, BUS_RESET_EDGES);
    wait_running();
    set_register(ADDR_DETECT, detect_word(32, 40, KEPT_TARGET, 1));
    wait_cycles(crossing_cycles + STATUS_LAG);
    if (model.get_pending(DROP_CHANNEL) || engine_pending[DROP_CHANNEL])
      fail($sformatf("bench: an offset of channel %0d is left after both resets", DROP_CHANNEL));
    check_all_status();

    // carriers 0 that would have switched, and refill
    eq_channels = 4'(1 << DROP_CHANNEL);
    eq_gap = REQUEST_GAP;
    eq_enabled = 1;
    first_zero = zero_count[DROP_CHANNEL];
    for (int i = 0; i < 12; i++)
      send_symbol(DROP_CHANNEL);
    check_refill(DROP_CHANNEL, first_zero, 8);
    check_all_status();
    if (model.get_epoch(DROP_CHANNEL) != 0 || model.get_pending(DROP_CHANNEL) || engine_applied != applied_before)
      fail($sformatf("bench: channel %0d has epoch %0d and pending %0d after both resets, the engine applied %0d offsets",
                     DROP_CHANNEL, model.get_epoch(DROP_CHANNEL), model.get_pending(DROP_CHANNEL),
                     engine_applied - applied_before));
  endtask

  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    switch_after_pass = $test$plusargs("switch_after_pass");
    void'($urandom(seed));
    crossing_cycles = int'($ceil(16.0 * FABRIC_PERIOD / core_period)) + 8 + 4;
    build_prbs();
    shadow_reset();
    for (int ch = 0; ch < 4; ch++) begin
      window_shift[ch] = 0;
      profile_serial[ch] = 0;
      standard_profile(ch);
    end
    model = new();
    probe = new();
    power_on();
    case (test_name)
      "workload": test_workload();
      "refill": test_refill();
      "offset": test_offset();
      "startup": begin
        test_startup();
        test_hold();
      end
      "edges": test_edges();
      "core_reset": begin
        test_core_reset();
        test_epoch_turn();
        test_kept_offset();
        prepare_reset_offsets();
        test_edge_strobe();
        test_both_resets();
      end
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      "rounding": test_rounding();
      "ordering": test_ordering();
      "mix": test_mix();
      "overwrite": test_overwrite();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
