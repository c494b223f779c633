`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 0.869ns;
  localparam realtime FABRIC_PERIOD = 2.5ns;
  localparam int SWEEP_CYCLES = 2048;

  // settling of the configuration and status copies, 16 fabric cycles plus 8 core cycles, with margin
  localparam int COPY_FABRIC_CYCLES = 40;

  // clocks start unknown, as at power-up, and run asynchronously to each other
  logic core_clk;
  logic fabric_clk;

  initial begin
    #0.1ns core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.35ns fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // inputs idle at defined values, both resets asserted from power-up
  logic        core_rst_n = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'd0;

  wire         fft_ready;
  wire         offset_valid;
  wire  [1:0]  offset_channel;
  wire  [13:0] offset_value;
  wire         eq_req_ready;
  wire         eq_est_valid;
  wire  [15:0] eq_est_re;
  wire  [15:0] eq_est_im;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [7:0]  scan_out;

  quemado_ce dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fft_valid      (1'b0),
    .fft_ready      (fft_ready),
    .fft_channel    (2'd0),
    .fft_phase      (2'd0),
    .fft_carrier    (13'd0),
    .fft_re         (16'd0),
    .fft_im         (16'd0),
    .offset_valid   (offset_valid),
    .offset_channel (offset_channel),
    .offset_value   (offset_value),
    .eq_req_valid   (1'b0),
    .eq_req_ready   (eq_req_ready),
    .eq_req_channel (2'd0),
    .eq_req_carrier (13'd0),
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
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // control outputs, one bit each
  localparam int CONTROLS = 14;

  wire [CONTROLS-1:0] control = {scan_out, ahb_hresp, ahb_hreadyout, eq_est_valid, eq_req_ready, offset_valid, fft_ready};

  function automatic string control_name(int index);
    case (index)
      0: return "fft_ready";
      1: return "offset_valid";
      2: return "eq_req_ready";
      3: return "eq_est_valid";
      4: return "ahb_hreadyout";
      5: return "ahb_hresp";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  // The core's handshakes are defined from the edge at which the core enters reset, the second
  // or third core edge after core_rst_n falls, and the bus outputs from the first fabric edge
  // in reset. scan_out has no reset timing of its own, so it is held to the later of the two.
  logic [CONTROLS-1:0] armed = '0;
  int core_edges_in_reset = 0;

  always @(posedge core_clk) begin
    core_edges_in_reset <= core_rst_n ? 0 : core_edges_in_reset + 1;
    if (!core_rst_n && core_edges_in_reset >= 2)
      armed[3:0] <= '1;
  end

  always @(posedge fabric_clk) begin
    if (!ahb_hresetn)
      armed[5:4] <= '1;
  end

  wire armed_scan = &armed[5:0];

  always @(posedge armed_scan)
    armed[CONTROLS-1:6] = '1;

  // every cycle of both clocks, between edges
  longint core_cycles = 0;
  longint fabric_cycles = 0;
  longint samples = 0;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  int data_unknown = 0;
  bit checking = 1'b1;

  // flip-flops that a metal-only change put into use, listed by the build
  xprop_watch watch ();

  task automatic check_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if (!armed[index])
        continue;
      samples++;
      if ($isunknown(control[index])) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("%t: %s is %b", $realtime, control_name(index), control[index]);
        end
        unknown_samples[index]++;
      end
    end
  endtask

  // data buses count only while their strobe is high
  task automatic check_data();
    if (offset_valid === 1'b1 && $isunknown({offset_channel, offset_value})) begin
      data_unknown++;
      $display("%t: offset_channel/offset_value %h/%h with offset_valid high", $realtime, offset_channel, offset_value);
    end
    if (eq_est_valid === 1'b1 && $isunknown({eq_est_re, eq_est_im})) begin
      data_unknown++;
      $display("%t: eq_est_re/eq_est_im %h/%h with eq_est_valid high", $realtime, eq_est_re, eq_est_im);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      check_controls();
      check_data();
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycles++;
      check_controls();
    end
  end

  // the lane count in the identity register is a parameter of the build
  localparam logic [31:0] IDENTITY = 32'h5143_0300;
  localparam logic [31:0] IDENTITY_MASK = 32'hFFFF_FF00;

  // bus reads, each started at a falling fabric edge and ended at the next
  int reads = 0;
  int read_faults = 0;

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;

    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    @(negedge fabric_clk);
    value = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd0;
    ahb_haddr = 8'd0;
    reads++;
    if ($isunknown(value) || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      read_faults++;
      $display("%t: read of 0x%02h gave %h, hreadyout %b, hresp %b", $realtime, address, value, ahb_hreadyout, ahb_hresp);
    end else if ((value & mask) !== (expected & mask)) begin
      read_faults++;
      $display("%t: read of 0x%02h gave %h, expected %h", $realtime, address, value, expected);
    end
  endtask

  // every mapped register; the status reads expect a core out of reset with no traffic
  task automatic read_all();
    logic [31:0] coef_reset [9] = '{
      32'h0000_0000, 32'h0000_4000, 32'h0000_0000,
      32'hF9DB_00B4, 32'h1895_312A, 32'h009D_FB15,
      32'hFB15_009D, 32'h312A_1895, 32'h00B4_F9DB
    };

    @(negedge fabric_clk);
    read_register(8'h00, IDENTITY, IDENTITY_MASK);
    read_register(8'h04, 32'h0000_0002);
    read_register(8'h08, 32'h0100_201A);
    for (int n = 0; n < 9; n++)
      read_register(8'h10 + 8'(4 * n), coef_reset[n]);
    for (int ch = 0; ch < 4; ch++)
      read_register(8'h40 + 8'(4 * ch), 32'd0);
    read_register(8'h50, 32'h0000_0002);
  endtask

  // resets
  int sweep_cycles;
  int ready_faults = 0;

  task automatic wait_for_ready();
    sweep_cycles = 0;
    while (!(fft_ready === 1'b1 && eq_req_ready === 1'b1)) begin
      @(posedge core_clk);
      sweep_cycles++;
      if (sweep_cycles > SWEEP_CYCLES + 64) begin
        ready_faults++;
        $display("%t: fft_ready and eq_req_ready did not rise within %0d cycles of the reset release",
                 $realtime, sweep_cycles);
        break;
      end
    end
  endtask

  // a read follows in the first cycle after the release
  task automatic fabric_reset(input int cycles);
    @(negedge fabric_clk);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    read_register(8'h00, IDENTITY, IDENTITY_MASK);
  endtask

  task automatic core_reset(input int cycles);
    #(0.3 * CORE_PERIOD) core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(0.3 * CORE_PERIOD) core_rst_n = 1'b1;
  endtask

  int window;
  int failures;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("window=%d", window))
      window = 4096;
    for (int index = 0; index < CONTROLS; index++)
      unknown_samples[index] = 0;

    // power-up with both resets together, then each domain's reset alone
    wait (core_clk === 1'b0 && fabric_clk === 1'b0);
    repeat (16) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    read_register(8'h00, IDENTITY, IDENTITY_MASK);
    repeat (8) @(posedge core_clk);
    #(0.3 * CORE_PERIOD) core_rst_n = 1'b1;
    wait_for_ready();
    $display("%t: power-up: ready %0d core cycles after the release of core_rst_n", $realtime, sweep_cycles);
    repeat (COPY_FABRIC_CYCLES) @(posedge fabric_clk);
    read_all();
    watch.check("power-up");
    repeat (window) @(posedge core_clk);

    fabric_reset(8);
    repeat (COPY_FABRIC_CYCLES) @(posedge fabric_clk);
    read_all();
    watch.check("fabric reset");
    $display("%t: fabric reset alone: registers read back", $realtime);
    repeat (window / 4) @(posedge core_clk);

    core_reset(16);
    wait_for_ready();
    $display("%t: core reset alone: ready %0d core cycles after the release of core_rst_n", $realtime, sweep_cycles);
    repeat (COPY_FABRIC_CYCLES) @(posedge fabric_clk);
    read_all();
    watch.check("core reset");
    repeat (window) @(posedge core_clk);

    // verdict
    checking = 1'b0;
    failures = read_faults + data_unknown + ready_faults + watch.unknown;
    for (int index = 0; index < CONTROLS; index++) begin
      if (!armed[index]) begin
        failures++;
        $display("%s was never checked", control_name(index));
      end else if (unknown_samples[index] != 0) begin
        failures++;
        $display("%s: %0d unknown samples, the first at %t", control_name(index), unknown_samples[index],
                 first_unknown[index]);
      end
    end
    $display("xprop: %0d core cycles, %0d fabric cycles, %0d control outputs, %0d samples, %0d register reads, %0d added flip-flops, %0d faults, %s",
             core_cycles, fabric_cycles, CONTROLS, samples, reads, watch.FLOPS, failures, failures == 0 ? "PASS" : "FAIL");
    if (failures != 0)
      $fatal(1, "%0d faults", failures);
    $finish;
  end

endmodule
