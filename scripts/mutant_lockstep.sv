module mutant_lockstep (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        fft_valid,
  input logic        fft_ready,
  input logic [1:0]  fft_channel,
  input logic [1:0]  fft_phase,
  input logic [12:0] fft_carrier,
  input logic [15:0] fft_re,
  input logic [15:0] fft_im,
  input logic        offset_valid,
  input logic [1:0]  offset_channel,
  input logic [13:0] offset_value,
  input logic        eq_req_valid,
  input logic        eq_req_ready,
  input logic [1:0]  eq_req_channel,
  input logic [12:0] eq_req_carrier,
  input logic        eq_est_valid,
  input logic [15:0] eq_est_re,
  input logic [15:0] eq_est_im,
  input logic        ahb_hresetn,
  input logic        ahb_hsel,
  input logic [7:0]  ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hresp,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  logic        copy_fft_ready;
  logic        copy_offset_valid;
  logic [1:0]  copy_offset_channel;
  logic [13:0] copy_offset_value;
  logic        copy_eq_req_ready;
  logic        copy_eq_est_valid;
  logic [15:0] copy_eq_est_re;
  logic [15:0] copy_eq_est_im;
  logic        copy_ahb_hreadyout;
  logic [31:0] copy_ahb_hrdata;
  logic        copy_ahb_hresp;
  logic [7:0]  copy_scan_out;

  // the mutated copy, fed the inputs of the design under test
  quemado_ce_mutant copy (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fft_valid      (fft_valid),
    .fft_ready      (copy_fft_ready),
    .fft_channel    (fft_channel),
    .fft_phase      (fft_phase),
    .fft_carrier    (fft_carrier),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .offset_valid   (copy_offset_valid),
    .offset_channel (copy_offset_channel),
    .offset_value   (copy_offset_value),
    .eq_req_valid   (eq_req_valid),
    .eq_req_ready   (copy_eq_req_ready),
    .eq_req_channel (eq_req_channel),
    .eq_req_carrier (eq_req_carrier),
    .eq_est_valid   (copy_eq_est_valid),
    .eq_est_re      (copy_eq_est_re),
    .eq_est_im      (copy_eq_est_im),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (copy_ahb_hreadyout),
    .ahb_hrdata     (copy_ahb_hrdata),
    .ahb_hresp      (copy_ahb_hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (copy_scan_out)
  );

  // outputs, at the falling edge of their own clock
  wire [63:0] core_outputs = {fft_ready, offset_valid, offset_channel, offset_value, eq_req_ready,
                              eq_est_valid, eq_est_re, eq_est_im, scan_out};
  wire [63:0] copy_core_outputs = {copy_fft_ready, copy_offset_valid, copy_offset_channel, copy_offset_value,
                                   copy_eq_req_ready, copy_eq_est_valid, copy_eq_est_re, copy_eq_est_im, copy_scan_out};
  wire [33:0] fabric_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
  wire [33:0] copy_fabric_outputs = {copy_ahb_hreadyout, copy_ahb_hresp, copy_ahb_hrdata};

  longint core_cycles = 0;
  longint fabric_cycles = 0;
  longint core_differences = 0;
  longint fabric_differences = 0;

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_outputs !== copy_core_outputs) begin
      core_differences++;
      if (core_differences <= 5)
        $display("lockstep: core outputs differ at %t: %h against %h", $realtime, core_outputs, copy_core_outputs);
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycles++;
    if (fabric_outputs !== copy_fabric_outputs) begin
      fabric_differences++;
      if (fabric_differences <= 5)
        $display("lockstep: fabric outputs differ at %t: %h against %h", $realtime, fabric_outputs, copy_fabric_outputs);
    end
  end

  // state that the surviving mutants change, counted in core cycles
  longint run_re_differs = 0;
  longint lane_differs = 0;
  longint power_base_differs = 0;
  longint bin_valid_differs = 0;
  longint group_valid_differs = 0;
  longint tracker_differs = 0;
  longint pass_channel_differs = 0;

  always @(negedge core_clk) begin
    if (u_correlator.run_re[0] !== copy.u_correlator.run_re[0])
      run_re_differs++;
    if ({u_correlator.g_lane[0].u_lane.angle, u_correlator.g_lane[0].u_lane.re_q, u_correlator.g_lane[0].u_lane.im_q,
         u_correlator.g_lane[0].u_lane.prod_re, u_correlator.g_lane[0].u_lane.prod_im} !==
        {copy.u_correlator.g_lane[0].u_lane.angle, copy.u_correlator.g_lane[0].u_lane.re_q, copy.u_correlator.g_lane[0].u_lane.im_q,
         copy.u_correlator.g_lane[0].u_lane.prod_re, copy.u_correlator.g_lane[0].u_lane.prod_im})
      lane_differs++;
    if (u_correlator.power_base !== copy.u_correlator.power_base)
      power_base_differs++;
    if (u_correlator.bin_valid_q !== copy.u_correlator.bin_valid_q)
      bin_valid_differs++;
    if (u_detector.group_valid_q !== copy.u_detector.group_valid_q)
      group_valid_differs++;
    if ({u_detector.low_any_q, u_detector.high_any_q, u_detector.max_q} !==
        {copy.u_detector.low_any_q, copy.u_detector.high_any_q, copy.u_detector.max_q})
      tracker_differs++;
    if (u_detector.pass_channel_q !== copy.u_detector.pass_channel_q)
      pass_channel_differs++;
  end

  // situations that the written arguments rest on
  longint pass_rise = -1;
  longint pass_fall = -1;
  longint shortest_gap = -1;
  longint shortest_fill = -1;
  longint resets_in_pass = 0;
  logic   waiting_for_fill = 1'b0;
  logic   pass_on_before = 1'b0;

  always @(negedge core_clk) begin
    if (u_correlator.pass_on && !pass_on_before) begin
      pass_rise = core_cycles;
      waiting_for_fill = 1'b1;
      if (pass_fall >= 0 && (shortest_gap < 0 || core_cycles - pass_fall < shortest_gap))
        shortest_gap = core_cycles - pass_fall;
    end
    if (!u_correlator.pass_on && pass_on_before)
      pass_fall = core_cycles;
    if (waiting_for_fill && u_correlator.stage_valid[6]) begin
      waiting_for_fill = 1'b0;
      if (shortest_fill < 0 || core_cycles - pass_rise < shortest_fill)
        shortest_fill = core_cycles - pass_rise;
    end
    pass_on_before = u_correlator.pass_on;
  end

  always @(posedge u_correlator.rst)
    if (u_correlator.pass_on && u_correlator.queue_count != 0)
      resets_in_pass++;

  final begin
    $display("lockstep: %0d core and %0d fabric cycles, %0d core and %0d fabric output differences",
             core_cycles, fabric_cycles, core_differences, fabric_differences);
    $display("lockstep: state differed in run_re[0] %0d, lane 0 pipeline %0d, power_base %0d, bin_valid_q %0d, group_valid_q %0d, trackers %0d, detector pass_channel_q %0d cycles",
             run_re_differs, lane_differs, power_base_differs, bin_valid_differs, group_valid_differs, tracker_differs,
             pass_channel_differs);
    $display("lockstep: shortest gap between passes %0d cycles, shortest from pass_on to the first accumulate %0d, core resets with a pass on and another queued %0d",
             shortest_gap, shortest_fill, resets_in_pass);
  end

endmodule

bind quemado_ce mutant_lockstep u_lockstep (.*);
