module correlator_lane (
  input  logic               clk,

  input  logic               phase_valid,
  input  logic               phase_first,
  input  logic [7:0]         bin,

  input  logic signed [17:0] word_re,
  input  logic signed [17:0] word_im,

  input  logic               acc_valid,
  input  logic               acc_clear,
  input  logic               run_done,

  output logic signed [15:0] run_re,
  output logic signed [15:0] run_im
);

  logic [7:0]         phase;
  logic [7:0]         phase_base;
  logic [8:0]         angle;
  logic signed [11:0] cos_value;
  logic signed [11:0] sin_value;
  logic signed [11:0] cos_q;
  logic signed [11:0] sin_q;
  logic signed [17:0] re_q;
  logic signed [17:0] im_q;
  logic signed [29:0] re_cos;
  logic signed [29:0] im_sin;
  logic signed [29:0] re_sin;
  logic signed [29:0] im_cos;
  logic signed [24:0] prod_re;
  logic signed [24:0] prod_im;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  // the phase is kept in units of two table steps, because bin d advances it by 2d per pilot
  assign phase_base = phase_first ? 8'd0 : phase;

  always_ff @(posedge clk) begin
    if (phase_valid)
      phase <= phase_base + bin;
    angle <= {phase_base, 1'b0};
  end

  // twiddle
  twiddle_rom u_twiddle (
    .angle     (angle),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // each lane keeps its own copy of the word so that one register never drives every multiplier
  always_ff @(posedge clk) begin
    cos_q <= cos_value;
    sin_q <= sin_value;
    re_q <= word_re;
    im_q <= word_im;
  end

  // products
  always_ff @(posedge clk) begin
    re_cos <= re_q * cos_q;
    im_sin <= im_q * sin_q;
    re_sin <= re_q * sin_q;
    im_cos <= im_q * cos_q;
  end

  // rounded rotation
  always_ff @(posedge clk) begin
    prod_re <= 25'((re_cos - im_sin + 30'sd16) >>> 5);
    prod_im <= 25'((re_sin + im_cos + 30'sd16) >>> 5);
  end

  // run accumulators
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_re <= (acc_clear ? 36'sd0 : acc_re) + 36'(prod_re);
      acc_im <= (acc_clear ? 36'sd0 : acc_im) + 36'(prod_im);
    end
  end

  // run result
  assign rounded_re = acc_re[35:17] + 19'(acc_re[16]);
  assign rounded_im = acc_im[35:17] + 19'(acc_im[16]);

  always_ff @(posedge clk) begin
    if (run_done) begin
      run_re <= saturate(rounded_re);
      run_im <= saturate(rounded_im);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'sh7fff;
    if (value < -19'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

endmodule
