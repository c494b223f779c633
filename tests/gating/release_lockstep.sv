module release_lockstep (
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

  logic        release_fft_ready;
  logic        release_offset_valid;
  logic [1:0]  release_offset_channel;
  logic [13:0] release_offset_value;
  logic        release_eq_req_ready;
  logic        release_eq_est_valid;
  logic [15:0] release_eq_est_re;
  logic [15:0] release_eq_est_im;
  logic        release_ahb_hreadyout;
  logic [31:0] release_ahb_hrdata;
  logic        release_ahb_hresp;
  logic [7:0]  release_scan_out;

  quemado_ce_release u_release (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fft_valid      (fft_valid),
    .fft_ready      (release_fft_ready),
    .fft_channel    (fft_channel),
    .fft_phase      (fft_phase),
    .fft_carrier    (fft_carrier),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .offset_valid   (release_offset_valid),
    .offset_channel (release_offset_channel),
    .offset_value   (release_offset_value),
    .eq_req_valid   (eq_req_valid),
    .eq_req_ready   (release_eq_req_ready),
    .eq_req_channel (eq_req_channel),
    .eq_req_carrier (eq_req_carrier),
    .eq_est_valid   (release_eq_est_valid),
    .eq_est_re      (release_eq_est_re),
    .eq_est_im      (release_eq_est_im),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (release_ahb_hreadyout),
    .ahb_hrdata     (release_ahb_hrdata),
    .ahb_hresp      (release_ahb_hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // outputs, compared at the falling edge of their own clock
  wire [63:0] core_outputs = {fft_ready, offset_valid, offset_channel, offset_value, eq_req_ready,
                              eq_est_valid, eq_est_re, eq_est_im, scan_out};
  wire [63:0] release_core_outputs = {release_fft_ready, release_offset_valid, release_offset_channel,
                                      release_offset_value, release_eq_req_ready, release_eq_est_valid,
                                      release_eq_est_re, release_eq_est_im, release_scan_out};
  wire [33:0] fabric_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
  wire [33:0] release_fabric_outputs = {release_ahb_hreadyout, release_ahb_hresp, release_ahb_hrdata};

  longint core_cycles = 0;
  longint fabric_cycles = 0;
  longint core_differences = 0;
  longint fabric_differences = 0;

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_outputs !== release_core_outputs) begin
      core_differences++;
      if (core_differences <= 5)
        $display("lockstep: core outputs differ at %t: %h against release %h", $realtime, core_outputs,
                 release_core_outputs);
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycles++;
    if (fabric_outputs !== release_fabric_outputs) begin
      fabric_differences++;
      if (fabric_differences <= 5)
        $display("lockstep: fabric outputs differ at %t: %h against release %h", $realtime, fabric_outputs,
                 release_fabric_outputs);
    end
  end

  final
    $display("lockstep: %0d core and %0d fabric cycles, %0d core and %0d fabric output differences",
             core_cycles, fabric_cycles, core_differences, fabric_differences);

endmodule

bind quemado_ce release_lockstep u_release_lockstep (.*);
