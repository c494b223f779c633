module quemado_ce #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,

  // east, from the fft engine
  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [1:0]  fft_channel,
  input  logic [1:0]  fft_phase,
  input  logic [12:0] fft_carrier,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  output logic        offset_valid,
  output logic [1:0]  offset_channel,
  output logic [13:0] offset_value,

  // west, to the equalizer
  input  logic        eq_req_valid,
  output logic        eq_req_ready,
  input  logic [1:0]  eq_req_channel,
  input  logic [12:0] eq_req_carrier,
  output logic        eq_est_valid,
  output logic [15:0] eq_est_re,
  output logic [15:0] eq_est_im,

  // south, ahb-lite
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // register reset values, offset_hold first, then h(17), and smooth_shift last
  localparam logic [319:0] CONFIG_RESET = {
    1'b0,
    16'sd180, -16'sd1573, 16'sd12586, 16'sd6293, -16'sd1259, 16'sd157,
    16'sd157, -16'sd1259, 16'sd6293, 16'sd12586, -16'sd1573, 16'sd180,
    16'sd0, 16'sd0, 16'sd0, 16'sd16384, 16'sd0, 16'sd0,
    4'd1,
    8'd0,
    8'd32,
    8'd26,
    3'd2
  };

  // core reset
  logic rst;
  logic sweep_done;
  logic running;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst       (rst)
  );

  assign running = sweep_done & ~rst;

  // configuration and status
  logic [319:0] config_fabric;
  logic [319:0] config_core;
  logic         bus_reset_core;
  logic [101:0] status_core;
  logic [101:0] status_fabric;

  ahb_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk           (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .config_value  (config_fabric),
    .status_value  (status_fabric)
  );

  config_sync #(
    .WIDTH       (320),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_sync (
    .fabric_clk     (fabric_clk),
    .fabric_rst     (~ahb_hresetn),
    .fabric_value   (config_fabric),
    .core_clk       (core_clk),
    .core_rst       (rst),
    .scan_en        (scan_en),
    .core_value     (config_core),
    .core_bus_reset (bus_reset_core)
  );

  status_sync #(
    .WIDTH (102)
  ) u_status_sync (
    .core_clk     (core_clk),
    .core_rst     (rst),
    .scan_en      (scan_en),
    .core_value   (status_core),
    .fabric_clk   (fabric_clk),
    .fabric_rst   (~ahb_hresetn),
    .fabric_value (status_fabric)
  );

  // per-channel state
  logic [7:0]   epoch;
  logic [3:0]   switch_due;
  logic [143:0] epoch_pos;
  logic [39:0]  center;
  logic [15:0]  mask;
  logic [3:0]   pending;
  logic [31:0]  passes;
  logic         busy;

  for (genvar ch = 0; ch < 4; ch++) begin : status_channel
    assign status_core[25*ch +: 25] = {passes[8*ch +: 8], pending[ch], mask[4*ch +: 4], epoch[2*ch +: 2], center[10*ch +: 10]};
  end

  assign status_core[101:100] = {running, busy};

  // pilot extractor
  logic        fft_ready_q;
  logic        carrier0_valid;
  logic [1:0]  carrier0_channel;
  logic        sym_start_valid;
  logic [1:0]  sym_start_channel;
  logic        sym_end_valid;
  logic [1:0]  sym_end_channel;
  logic [1:0]  sym_end_phase;
  logic        ext_req;
  logic        ext_we;
  logic [1:0]  ext_bank;
  logic [10:0] ext_addr;
  logic [38:0] ext_wdata;
  logic        ext_gnt;

  logic [155:0] bank_rdata;

  pilot_extractor u_extractor (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .running           (running),
    .fft_valid         (fft_valid),
    .fft_ready_q       (fft_ready_q),
    .fft_channel       (fft_channel),
    .fft_phase         (fft_phase),
    .fft_carrier       (fft_carrier),
    .fft_re            (fft_re),
    .fft_im            (fft_im),
    .smooth_shift      (config_core[2:0]),
    .epoch             (epoch),
    .switch_due        (switch_due),
    .carrier0_valid    (carrier0_valid),
    .carrier0_channel  (carrier0_channel),
    .sym_start_valid   (sym_start_valid),
    .sym_start_channel (sym_start_channel),
    .sym_end_valid     (sym_end_valid),
    .sym_end_channel   (sym_end_channel),
    .sym_end_phase     (sym_end_phase),
    .bank_req          (ext_req),
    .bank_we           (ext_we),
    .bank_sel          (ext_bank),
    .bank_addr         (ext_addr),
    .bank_wdata        (ext_wdata),
    .bank_gnt          (ext_gnt),
    .bank_rdata        (bank_rdata)
  );

  // delay-profile correlator
  logic                cor_req;
  logic [1:0]          cor_bank;
  logic [10:0]         cor_addr;
  logic                cor_gnt;
  logic                pass_start;
  logic [1:0]          pass_channel;
  logic                bin_valid;
  logic [7:0]          bin_first;
  logic [LANES*36-1:0] bin_power;
  logic                pass_end;

  profile_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .pass_req_valid   (sym_end_valid),
    .pass_req_channel (sym_end_channel),
    .bank_req         (cor_req),
    .bank_sel         (cor_bank),
    .bank_addr        (cor_addr),
    .bank_gnt         (cor_gnt),
    .bank_rdata       (bank_rdata),
    .pass_start       (pass_start),
    .pass_channel     (pass_channel),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_power        (bin_power),
    .pass_end         (pass_end),
    .busy             (busy)
  );

  // echo detector
  logic offset_valid_q;

  echo_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .threshold         (config_core[10:3]),
    .pre_span          (config_core[18:11]),
    .target            (config_core[26:19]),
    .tolerance         (config_core[30:27]),
    .offset_hold       (config_core[319]),
    .bus_reset         (bus_reset_core),
    .carrier0_valid    (carrier0_valid),
    .carrier0_channel  (carrier0_channel),
    .sym_start_valid   (sym_start_valid),
    .sym_start_channel (sym_start_channel),
    .sym_end_valid     (sym_end_valid),
    .sym_end_channel   (sym_end_channel),
    .sym_end_phase     (sym_end_phase),
    .pass_start        (pass_start),
    .pass_channel      (pass_channel),
    .bin_valid         (bin_valid),
    .bin_first         (bin_first),
    .bin_power         (bin_power),
    .pass_end          (pass_end),
    .epoch             (epoch),
    .switch_due        (switch_due),
    .epoch_pos         (epoch_pos),
    .center            (center),
    .offset_valid_q    (offset_valid_q),
    .offset_channel_q  (offset_channel),
    .offset_value_q    (offset_value),
    .mask              (mask),
    .pending           (pending),
    .passes            (passes)
  );

  // frequency interpolator
  logic        eq_req_ready_q;
  logic        eq_est_valid_q;
  logic [3:0]  interp_rd_en;
  logic [43:0] interp_rd_addr;

  frequency_interpolator u_interp (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .running        (running),
    .eq_req_valid   (eq_req_valid),
    .eq_req_ready_q (eq_req_ready_q),
    .eq_req_channel (eq_req_channel),
    .eq_req_carrier (eq_req_carrier),
    .eq_est_valid_q (eq_est_valid_q),
    .eq_est_re_q    (eq_est_re),
    .eq_est_im_q    (eq_est_im),
    .coef           (config_core[318:31]),
    .center         (center),
    .epoch          (epoch),
    .epoch_pos      (epoch_pos),
    .bank_rd_en     (interp_rd_en),
    .bank_rd_addr   (interp_rd_addr),
    .bank_rdata     (bank_rdata)
  );

  // pilot banks
  logic [3:0]   bank_en;
  logic [3:0]   bank_we;
  logic [43:0]  bank_addr;
  logic [155:0] bank_wdata;

  bank_arbiter u_arbiter (
    .clk         (core_clk),
    .rst         (rst),
    .sweep_done  (sweep_done),
    .interp_en   (interp_rd_en),
    .interp_addr (interp_rd_addr),
    .ext_req     (ext_req),
    .ext_we      (ext_we),
    .ext_bank    (ext_bank),
    .ext_addr    (ext_addr),
    .ext_wdata   (ext_wdata),
    .ext_gnt     (ext_gnt),
    .cor_req     (cor_req),
    .cor_bank    (cor_bank),
    .cor_addr    (cor_addr),
    .cor_gnt     (cor_gnt),
    .bank_en     (bank_en),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata)
  );

  pilot_bank u_bank0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[10:0]),
    .wdata     (bank_wdata[38:0]),
    .rdata     (bank_rdata[38:0])
  );

  pilot_bank u_bank1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[21:11]),
    .wdata     (bank_wdata[77:39]),
    .rdata     (bank_rdata[77:39])
  );

  pilot_bank u_bank2 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[32:22]),
    .wdata     (bank_wdata[116:78]),
    .rdata     (bank_rdata[116:78])
  );

  pilot_bank u_bank3 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[43:33]),
    .wdata     (bank_wdata[155:117]),
    .rdata     (bank_rdata[155:117])
  );

  // handshake outputs drop in the first cycle of a reset
  assign fft_ready = fft_ready_q & ~rst;
  assign eq_req_ready = eq_req_ready_q & ~rst;
  assign eq_est_valid = eq_est_valid_q & ~rst;
  assign offset_valid = offset_valid_q & ~rst;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
