package ce_model_pkg;

  localparam int CHANNELS = 4;
  localparam int CARRIERS = 5617;
  localparam int LAST_CARRIER = 5616;
  localparam int SEGMENT = 432;
  localparam int PILOTS = 1873;
  localparam int BINS = 256;
  localparam int RUNS = 8;
  localparam int RUN_LENGTH = 234;

  // pilot 936 (carrier 2808) is at DC in the FFT engine, and 88 = -936 mod 512
  localparam int DC_TURN = 88;

  // quarter-wave table, round(2047 cos(2 pi i / 512))
  localparam int QUARTER[128] = '{
    2047, 2047, 2046, 2046, 2045, 2043, 2041, 2039, 2037, 2035, 2032, 2028, 2025, 2021, 2017, 2012,
    2008, 2003, 1997, 1992, 1986, 1979, 1973, 1966, 1959, 1951, 1944, 1936, 1927, 1919, 1910, 1901,
    1891, 1881, 1871, 1861, 1850, 1840, 1828, 1817, 1805, 1793, 1781, 1769, 1756, 1743, 1729, 1716,
    1702, 1688, 1674, 1659, 1644, 1629, 1614, 1598, 1582, 1566, 1550, 1533, 1517, 1500, 1483, 1465,
    1447, 1430, 1411, 1393, 1375, 1356, 1337, 1318, 1299, 1279, 1259, 1239, 1219, 1199, 1179, 1158,
    1137, 1116, 1095, 1074, 1052, 1031, 1009,  987,  965,  943,  920,  898,  875,  852,  830,  807,
     783,  760,  737,  713,  690,  666,  642,  618,  594,  570,  546,  522,  497,  473,  449,  424,
     399,  375,  350,  325,  300,  275,  251,  226,  201,  176,  151,  126,  100,   75,   50,   25
  };

  // prbs initial value by segment position
  localparam bit [10:0] PRBS_INIT[13] = '{
    11'h7FF, 11'h6E5, 11'h4A0, 11'h389, 11'h119, 11'h736, 11'h10B,
    11'h73D, 11'h353, 11'h5D2, 11'h312, 11'h7A5, 11'h09C
  };

  // register reset values
  localparam bit [31:0] CTRL_RESET = 32'h0000_0002;
  localparam bit [31:0] DETECT_RESET = 32'h0100_201A;
  localparam int COEF_RESET[18] = '{
    0, 0, 16384, 0, 0, 0,
    180, -1573, 12586, 6293, -1259, 157,
    157, -1259, 6293, 12586, -1573, 180
  };

  // register offsets
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h04;
  localparam bit [7:0] ADDR_DETECT = 8'h08;
  localparam bit [7:0] ADDR_COEF0 = 8'h10;
  localparam bit [7:0] ADDR_COEF8 = 8'h30;
  localparam bit [7:0] ADDR_STATUS0 = 8'h40;
  localparam bit [7:0] ADDR_CORE_STATUS = 8'h50;

  function automatic longint rnd(longint x, int n);
    if (n <= 0)
      return x;
    return (x + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(longint x, int w);
    longint high;
    longint low;
    high = (longint'(1) <<< (w - 1)) - 1;
    low = -(longint'(1) <<< (w - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint floor_div(longint x, longint y);
    longint quotient;
    quotient = x / y;
    if ((x % y != 0) && ((x < 0) != (y < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int quarter_value(int i);
    if (i >= 128)
      return 0;
    return QUARTER[i];
  endfunction

  function automatic int cos512(int angle);
    int i;
    i = angle & 127;
    case ((angle >> 7) & 3)
      0: return quarter_value(i);
      1: return -quarter_value(128 - i);
      2: return -quarter_value(i);
      default: return quarter_value(128 - i);
    endcase
  endfunction

  function automatic int sin512(int angle);
    int i;
    i = angle & 127;
    case ((angle >> 7) & 3)
      0: return quarter_value(128 - i);
      1: return quarter_value(i);
      2: return -quarter_value(128 - i);
      default: return -quarter_value(i);
    endcase
  endfunction

  // rotation by +angle, full precision
  function automatic void rotate(input longint x, input longint y, input int angle,
                                 output longint x_out, output longint y_out);
    longint c;
    longint s;
    c = longint'(cos512(angle & 511));
    s = longint'(sin512(angle & 511));
    x_out = x * c - y * s;
    y_out = x * s + y * c;
  endfunction

  // rotation by -angle, full precision
  function automatic void rotate_back(input longint x, input longint y, input int angle,
                                      output longint x_out, output longint y_out);
    longint c;
    longint s;
    c = longint'(cos512(angle & 511));
    s = longint'(sin512(angle & 511));
    x_out = x * c + y * s;
    y_out = y * c - x * s;
  endfunction

  function automatic bit [10:0] prbs_next(bit [10:0] g);
    return {g[0] ^ g[2], g[10:1]};
  endfunction

  // w(k) of a symbol in which every carrier is delivered
  function automatic bit prbs_sign(int k);
    bit [10:0] g;
    int position;
    int steps;
    position = (k < LAST_CARRIER) ? k / SEGMENT : 12;
    steps = k - position * SEGMENT;
    g = PRBS_INIT[position];
    for (int i = 0; i < steps; i++)
      g = prbs_next(g);
    return g[0];
  endfunction

  // phase index of pilot m, counted from carrier 2808
  function automatic int pilot_index(int m);
    return (m + DC_TURN) & 511;
  endfunction

  function automatic int pilot_source(int position);
    if (position < 0)
      return -position;
    if (position > PILOTS - 1)
      return 2 * (PILOTS - 1) - position;
    return position;
  endfunction

  // tables against their definitions
  function automatic void check_tables();
    bit [10:0] g;
    real pi;
    int expected;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 128; i++) begin
      expected = $rtoi(2047.0 * $cos(2.0 * pi * i / 512.0) + 0.5);
      if (QUARTER[i] != expected)
        $fatal(1, "ce_model_pkg: twiddle %0d is %0d, cosine gives %0d", i, QUARTER[i], expected);
    end
    g = 11'h7FF;
    for (int k = 0; k < LAST_CARRIER; k++) begin
      if (k % SEGMENT == 0 && g != PRBS_INIT[k / SEGMENT])
        $fatal(1, "ce_model_pkg: prbs value of segment position %0d is %03h, the sequence gives %03h",
               k / SEGMENT, PRBS_INIT[k / SEGMENT], g);
      g = prbs_next(g);
    end
  endfunction

  class ce_model;

    // configuration
    int smooth_shift;
    bit offset_hold;
    int threshold;
    int pre_span;
    int target;
    int tolerance;
    int coef[18];

    // banks, one word per pilot
    bit       word_valid[CHANNELS][PILOTS];
    bit [1:0] word_epoch[CHANNELS][PILOTS];
    int       word_re[CHANNELS][PILOTS];
    int       word_im[CHANNELS][PILOTS];

    // per-channel state
    bit [1:0] epoch[CHANNELS];
    int       position[CHANNELS][4];
    int       center[CHANNELS];
    bit [3:0] mask[CHANNELS];
    longint   peak[CHANNELS];
    bit       peak_valid[CHANNELS];
    bit       pending[CHANNELS];
    int       passes[CHANNELS];

    // offset decided and not yet switched: s and the carriers 0 since the decision
    int       offset_shift[CHANNELS];
    int       symbols_since_offset[CHANNELS];

    // stored pass result
    bit       result_ready[CHANNELS];
    int       result_center[CHANNELS];
    int       result_earliest[CHANNELS];

    // pass queue and pass start
    bit       queued[CHANNELS];
    bit       pass_started[CHANNELS];
    bit [1:0] start_epoch[CHANNELS];
    bit       start_full[CHANNELS];
    bit       start_peak_valid[CHANNELS];
    bit       start_mixed[CHANNELS];
    longint   pass_max[CHANNELS];
    bit       pass_marked[CHANNELS];
    int       pass_earliest[CHANNELS];
    int       pass_latest[CHANNELS];

    // last pass, for checks
    int       pass_channel;
    longint   pass_threshold;
    longint   power[BINS];
    bit [BINS-1:0] map;
    bit       pass_valid;
    bit       pass_result;

    // carrier report
    bit       offset_sent;
    int       offset_channel;
    bit [13:0] offset_value;
    bit       switched;
    bit       pass_queued;

    bit [10:0] prbs;

    // interpolator run
    bit       run_open;
    int       run_channel;
    int       run_q;
    int       run_center;
    bit [1:0] run_epoch;
    int       run_id;
    bit       jumped;
    int       window_re[PILOTS + 5];
    int       window_im[PILOTS + 5];
    int       window_run[PILOTS + 5];

    // run state that one request can change, kept by save_run
    bit       saved_open;
    int       saved_channel;
    int       saved_q;
    int       saved_center;
    bit [1:0] saved_epoch;
    int       saved_id;
    bit       saved_jumped;
    int       saved_re[6];
    int       saved_im[6];
    int       saved_run[6];

    // full-circle twiddles
    int       cos_table[512];
    int       sin_table[512];

    function new();
      check_tables();
      for (int a = 0; a < 512; a++) begin
        cos_table[a] = cos512(a);
        sin_table[a] = sin512(a);
      end
      default_config();
      reset();
    endfunction

    function void default_config();
      bit [31:0] words[9];
      for (int n = 0; n < 9; n++)
        words[n] = {COEF_RESET[2 * n + 1][15:0], COEF_RESET[2 * n][15:0]};
      configure(CTRL_RESET, DETECT_RESET, words);
    endfunction

    function void configure(bit [31:0] ctrl, bit [31:0] detect, bit [31:0] coef_words[9]);
      write_register(ADDR_CTRL, ctrl);
      write_register(ADDR_DETECT, detect);
      for (int n = 0; n < 9; n++)
        write_register(ADDR_COEF0 + 8'(4 * n), coef_words[n]);
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] data);
      int n;
      if (address == ADDR_CTRL) begin
        smooth_shift = int'(data[2:0]);
        offset_hold = data[3];
      end else if (address == ADDR_DETECT) begin
        threshold = int'(data[7:0]);
        pre_span = int'(data[15:8]);
        target = int'($signed(data[23:16]));
        tolerance = int'(data[27:24]);
      end else if (address >= ADDR_COEF0 && address <= ADDR_COEF8 && address[1:0] == 2'b00) begin
        n = (int'(address) - int'(ADDR_COEF0)) / 4;
        coef[2 * n] = int'($signed(data[15:0]));
        coef[2 * n + 1] = int'($signed(data[31:16]));
      end
    endfunction

    function void reset();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int m = 0; m < PILOTS; m++) begin
          word_valid[ch][m] = 0;
          word_epoch[ch][m] = 0;
          word_re[ch][m] = 0;
          word_im[ch][m] = 0;
        end
        epoch[ch] = 0;
        for (int e = 0; e < 4; e++)
          position[ch][e] = 0;
        center[ch] = 0;
        mask[ch] = 0;
        peak[ch] = 0;
        peak_valid[ch] = 0;
        pending[ch] = 0;
        passes[ch] = 0;
        offset_shift[ch] = 0;
        symbols_since_offset[ch] = 0;
        result_ready[ch] = 0;
        result_center[ch] = 0;
        result_earliest[ch] = 0;
        queued[ch] = 0;
        pass_started[ch] = 0;
      end
      for (int d = 0; d < BINS; d++)
        power[d] = 0;
      map = '0;
      pass_channel = 0;
      pass_threshold = 0;
      pass_valid = 0;
      pass_result = 0;
      offset_sent = 0;
      offset_channel = 0;
      offset_value = 0;
      switched = 0;
      pass_queued = 0;
      prbs = 0;
      run_open = 0;
      run_channel = 0;
      run_q = 0;
      run_center = 0;
      run_epoch = 0;
      run_id = 0;
      jumped = 0;
      for (int p = 0; p < PILOTS + 5; p++)
        window_run[p] = -1;
    endfunction

    // A core reset keeps the offset of each channel whose strobe left the block (sent) with its count of
    // carriers 0, and clears the rest. Apply every carrier accepted before the reset first, because the
    // detector still counts a carrier 0 in flight.
    function void core_reset(bit [CHANNELS-1:0] sent);
      bit kept[CHANNELS];
      int shift[CHANNELS];
      int count[CHANNELS];
      for (int ch = 0; ch < CHANNELS; ch++) begin
        kept[ch] = sent[ch] && pending[ch];
        shift[ch] = offset_shift[ch];
        count[ch] = symbols_since_offset[ch];
      end
      reset();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (kept[ch]) begin
          pending[ch] = 1;
          offset_shift[ch] = shift[ch];
          symbols_since_offset[ch] = count[ch];
        end
      end
    endfunction

    // shift since the word's epoch, seen from reference epoch
    function int epoch_shift(int ch, bit [1:0] reference_epoch, bit [1:0] word);
      return (position[ch][reference_epoch] - position[ch][word]) & 511;
    endfunction

    function void accept_carrier(int ch, int phase, int k,
                                 logic signed [15:0] re, logic signed [15:0] im);
      int m;
      longint ls_re;
      longint ls_im;
      offset_sent = 0;
      switched = 0;
      pass_queued = 0;

      // sign generator
      if (k % SEGMENT == 0 && k < LAST_CARRIER)
        prbs = PRBS_INIT[k / SEGMENT];
      else
        prbs = prbs_next(prbs);

      // symbol start
      if (k == 0) begin
        if (pending[ch]) begin
          symbols_since_offset[ch]++;
          if (symbols_since_offset[ch] == 3)
            switch_epoch(ch);
        end else if (result_ready[ch]) begin
          apply_result(ch);
        end
      end

      // pilot store
      if (k % 12 == 3 * phase) begin
        m = k / 3;
        ls_re = prbs[0] ? -3 * longint'(re) : 3 * longint'(re);
        ls_im = prbs[0] ? -3 * longint'(im) : 3 * longint'(im);
        if (word_valid[ch][m] && word_epoch[ch][m] == epoch[ch] && smooth_shift != 0) begin
          ls_re = longint'(word_re[ch][m]) + rnd(ls_re - longint'(word_re[ch][m]), smooth_shift);
          ls_im = longint'(word_im[ch][m]) + rnd(ls_im - longint'(word_im[ch][m]), smooth_shift);
        end
        word_valid[ch][m] = 1;
        word_epoch[ch][m] = epoch[ch];
        word_re[ch][m] = int'(ls_re);
        word_im[ch][m] = int'(ls_im);
      end

      // symbol end
      if (k == LAST_CARRIER) begin
        mask[ch][phase] = 1;
        pass_queued = !queued[ch];
        queued[ch] = 1;
      end
    endfunction

    function void apply_result(int ch);
      int distance;
      int shift;
      result_ready[ch] = 0;
      center[ch] = result_center[ch];
      distance = result_earliest[ch] - target;
      // release 1.3: while OFFSET_HOLD is set, the center is applied and the offset decision dropped
      if ((distance > tolerance || -distance > tolerance) && !offset_hold) begin
        shift = int'(floor_div(4 * distance + 3, 6));
        offset_sent = 1;
        offset_channel = ch;
        offset_value = 14'(16 * shift);
        offset_shift[ch] = shift;
        symbols_since_offset[ch] = 0;
        pending[ch] = 1;
      end
    endfunction

    function void switch_epoch(int ch);
      int shift;
      shift = offset_shift[ch];
      position[ch][epoch[ch] + 2'd1] = (position[ch][epoch[ch]] + shift) & 511;
      epoch[ch] = epoch[ch] + 2'd1;
      center[ch] = int'(sat(longint'(center[ch]) - 3 * longint'(shift), 10));
      mask[ch] = 0;
      pending[ch] = 0;
      switched = 1;
    endfunction

    function void start_pass(int ch);
      int re[PILOTS];
      int im[PILOTS];
      int angle;
      int step;
      int run;
      int run_end;
      longint acc_re;
      longint acc_im;
      longint r_re;
      longint r_im;
      longint bin_power;
      int location;

      queued[ch] = 0;
      pass_started[ch] = 1;
      start_epoch[ch] = epoch[ch];
      start_full[ch] = (mask[ch] == 4'hF);
      start_peak_valid[ch] = peak_valid[ch];
      pass_channel = ch;
      pass_threshold = (peak[ch] * threshold) >>> 8;

      // words of the pass
      start_mixed[ch] = 0;
      for (int m = 0; m < PILOTS; m++) begin
        if (word_valid[ch][m]) begin
          re[m] = word_re[ch][m];
          im[m] = word_im[ch][m];
          if (word_epoch[ch][m] != epoch[ch])
            start_mixed[ch] = 1;
        end else begin
          re[m] = 0;
          im[m] = 0;
        end
      end

      // bins
      pass_max[ch] = 0;
      pass_marked[ch] = 0;
      pass_earliest[ch] = 0;
      pass_latest[ch] = 0;
      map = '0;
      for (int d = 0; d < BINS; d++) begin
        step = 2 * d;
        angle = 0;
        run = 0;
        run_end = RUN_LENGTH - 1;
        acc_re = 0;
        acc_im = 0;
        bin_power = 0;
        for (int m = 0; m < PILOTS; m++) begin
          acc_re += (longint'(re[m]) * cos_table[angle] - longint'(im[m]) * sin_table[angle] + 16) >>> 5;
          acc_im += (longint'(re[m]) * sin_table[angle] + longint'(im[m]) * cos_table[angle] + 16) >>> 5;
          angle = (angle + step) & 511;
          if (m == run_end) begin
            r_re = sat(rnd(acc_re, 17), 16);
            r_im = sat(rnd(acc_im, 17), 16);
            bin_power += r_re * r_re + r_im * r_im;
            acc_re = 0;
            acc_im = 0;
            run++;
            run_end = (run == RUNS - 1) ? PILOTS - 1 : run_end + RUN_LENGTH;
          end
        end
        power[d] = bin_power;

        // map and echo span
        if (bin_power > pass_max[ch])
          pass_max[ch] = bin_power;
        if (bin_power > pass_threshold) begin
          map[d] = 1;
          location = (d >= BINS - pre_span) ? d - BINS : d;
          if (!pass_marked[ch] || location < pass_earliest[ch])
            pass_earliest[ch] = location;
          if (!pass_marked[ch] || location > pass_latest[ch])
            pass_latest[ch] = location;
          pass_marked[ch] = 1;
        end
      end
    endfunction

    function void finish_pass(int ch);
      if (!pass_started[ch])
        $fatal(1, "ce_model: pass of channel %0d finished without a start", ch);
      pass_started[ch] = 0;
      pass_valid = start_full[ch] && mask[ch] == 4'hF && epoch[ch] == start_epoch[ch];
      pass_result = 0;
      if (!pass_valid)
        return;

      // stop on a word of an older epoch, because the correlator turns no word
      // for its epoch and only the mask clear at a switch keeps them out
      if (start_mixed[ch])
        $fatal(1, "ce_model: valid pass of channel %0d read a word of an older epoch", ch);

      peak[ch] = pass_max[ch];
      peak_valid[ch] = 1;
      passes[ch] = (passes[ch] + 1) & 255;
      if (start_peak_valid[ch] && pass_marked[ch] && !pending[ch]) begin
        result_ready[ch] = 1;
        result_center[ch] = pass_earliest[ch] + pass_latest[ch];
        result_earliest[ch] = pass_earliest[ch];
        pass_result = 1;
      end
    endfunction

    function void run_pass(int ch);
      start_pass(ch);
      finish_pass(ch);
    endfunction

    // derotated pilot at window position p of the open run
    function void fetch(int p);
      int m;
      int word_shift;
      int angle;
      longint x;
      longint y;
      m = pilot_source(p);
      if (!word_valid[run_channel][m]) begin
        window_re[p + 2] = 0;
        window_im[p + 2] = 0;
      end else begin
        word_shift = epoch_shift(run_channel, run_epoch, word_epoch[run_channel][m]);
        angle = (pilot_index(m) * (run_center + 3 * word_shift)) & 511;
        rotate(longint'(word_re[run_channel][m]), longint'(word_im[run_channel][m]), angle, x, y);
        window_re[p + 2] = int'(sat(rnd(x, 11), 18));
        window_im[p + 2] = int'(sat(rnd(y, 11), 18));
      end
      window_run[p + 2] = run_id;
    endfunction

    // window entries q to q + 5 hold positions q - 2 to q + 3
    function void save_run(int q);
      saved_open = run_open;
      saved_channel = run_channel;
      saved_q = run_q;
      saved_center = run_center;
      saved_epoch = run_epoch;
      saved_id = run_id;
      saved_jumped = jumped;
      for (int j = 0; j < 6; j++) begin
        saved_re[j] = window_re[q + j];
        saved_im[j] = window_im[q + j];
        saved_run[j] = window_run[q + j];
      end
    endfunction

    function void restore_run(int q);
      run_open = saved_open;
      run_channel = saved_channel;
      run_q = saved_q;
      run_center = saved_center;
      run_epoch = saved_epoch;
      run_id = saved_id;
      jumped = saved_jumped;
      for (int j = 0; j < 6; j++) begin
        window_re[q + j] = saved_re[j];
        window_im[q + j] = saved_im[j];
        window_run[q + j] = saved_run[j];
      end
    endfunction

    function void request(int ch, int k, output logic signed [15:0] est_re,
                          output logic signed [15:0] est_im);
      int q;
      int r;
      int rho;
      longint sum_re;
      longint sum_im;
      longint fir_re;
      longint fir_im;
      longint x;
      longint y;
      q = k / 3;
      r = k % 3;

      // run continuation or jump
      jumped = !run_open || ch != run_channel || !(q == run_q || q == run_q + 1);
      if (jumped) begin
        run_open = 1;
        run_id++;
        run_channel = ch;
        run_center = center[ch];
        run_epoch = epoch[ch];
      end
      // a position is read once per run, as the window ring holds it, so a bank
      // update after that read reaches this run's estimates only after the next jump
      for (int p = q - 2; p <= q + 3; p++)
        if (window_run[p + 2] != run_id)
          fetch(p);
      run_q = q;

      // fir
      sum_re = 0;
      sum_im = 0;
      for (int j = 0; j < 6; j++) begin
        sum_re += longint'(coef[6 * r + j]) * window_re[q + j];
        sum_im += longint'(coef[6 * r + j]) * window_im[q + j];
      end
      fir_re = sat(rnd(sum_re, 14), 18);
      fir_im = sat(rnd(sum_im, 14), 18);

      // rerotation by (k - 2808) c / 3
      rho = int'((longint'(q + DC_TURN) * run_center + floor_div(2 * r * run_center + 3, 6)) & 511);
      rotate_back(fir_re, fir_im, rho, x, y);
      est_re = 16'(sat(rnd(x, 13), 16));
      est_im = 16'(sat(rnd(y, 13), 16));
    endfunction

    // state getters
    function int get_epoch(int ch);
      return int'(epoch[ch]);
    endfunction

    function int get_position(int ch, int e);
      return position[ch][e];
    endfunction

    function int get_center(int ch);
      return center[ch];
    endfunction

    function bit [3:0] get_mask(int ch);
      return mask[ch];
    endfunction

    function bit get_pending(int ch);
      return pending[ch];
    endfunction

    function longint get_peak(int ch);
      return peak[ch];
    endfunction

    function bit get_peak_valid(int ch);
      return peak_valid[ch];
    endfunction

    function int get_passes(int ch);
      return passes[ch];
    endfunction

    function bit get_queued(int ch);
      return queued[ch];
    endfunction

    function bit [31:0] status_word(int ch);
      bit [9:0] c;
      c = 10'(center[ch]);
      return {8'(passes[ch]), 3'b000, pending[ch], mask[ch], 2'b00, epoch[ch], 2'b00, c};
    endfunction

    // {epoch, valid, I, Q} of pilot m
    function bit [38:0] pilot_word(int ch, int m);
      return {word_epoch[ch][m], word_valid[ch][m], 18'(word_re[ch][m]), 18'(word_im[ch][m])};
    endfunction

    // word by bank and address, zero where no pilot maps
    function bit [38:0] bank_word(int bank, int address);
      int ch;
      int m;
      ch = (address >> 9) & 3;
      m = 4 * (address & 511) + bank;
      if (m >= PILOTS)
        return '0;
      return pilot_word(ch, m);
    endfunction

  endclass

endpackage
