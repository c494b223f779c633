`timescale 1ns/1ps

module gating_reset_tb;

  localparam real CORE_PERIOD = 0.869;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int EXTRACTOR = 0;
  localparam int DETECTOR = 1;
  localparam int CONFIG_COPY = 2;
  localparam string GROUP_NAMES [3] = '{"extractor", "detector", "configuration copy"};
  localparam bit [7:0] ADDR_DETECT = 8'h08;
  localparam bit [31:0] DETECT_WRITTEN = 32'h0100_2040;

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
  logic        eq_req_ready;
  logic        eq_est_valid;
  logic [15:0] eq_est_re;
  logic [15:0] eq_est_im;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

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
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.1731;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // verdicts
  int passed = 0;
  int failed = 0;

  function automatic void check(bit good, string text);
    if (good) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  // registers with a reset behind the three gates, against their reset values
  int    differing [3];
  string names [3];

  function automatic void note(int group, string name, bit differs);
    if (differs) begin
      differing[group]++;
      names[group] = {names[group], " ", name};
    end
  endfunction

  function automatic void survey();
    for (int group = 0; group < 3; group++) begin
      differing[group] = 0;
      names[group] = "";
    end

    note(EXTRACTOR, "sym_start_valid", dut.u_extractor.sym_start_valid !== 1'b0);
    note(EXTRACTOR, "sym_end_valid", dut.u_extractor.sym_end_valid !== 1'b0);
    note(EXTRACTOR, "prbs", dut.u_extractor.prbs !== 11'h7ff);
    note(EXTRACTOR, "symbol_epoch", dut.u_extractor.symbol_epoch !== 2'd0);
    note(EXTRACTOR, "pilot_valid", dut.u_extractor.pilot_valid !== 1'b0);
    note(EXTRACTOR, "flight_valid", dut.u_extractor.flight_valid !== 3'b000);
    note(EXTRACTOR, "fetch_valid", dut.u_extractor.fetch_valid !== 1'b0);
    note(EXTRACTOR, "delta_valid", dut.u_extractor.delta_valid !== 1'b0);
    note(EXTRACTOR, "scale_valid", dut.u_extractor.scale_valid !== 1'b0);
    note(EXTRACTOR, "held", dut.u_extractor.held !== 1'b0);
    note(EXTRACTOR, "queue_ready", dut.u_extractor.queue_ready !== '0);
    note(EXTRACTOR, "queue_tail", dut.u_extractor.queue_tail !== 5'd1);
    note(EXTRACTOR, "queue_next", dut.u_extractor.queue_next !== 5'd1);
    note(EXTRACTOR, "queue_head", dut.u_extractor.queue_head !== 5'd1);
    note(EXTRACTOR, "queued_count", dut.u_extractor.queued_count !== 3'd0);
    note(EXTRACTOR, "open_count", dut.u_extractor.open_count !== 2'd0);

    note(DETECTOR, "multiply_count", dut.u_detector.multiply_count !== 4'd0);
    note(DETECTOR, "group_valid_q", dut.u_detector.group_valid_q !== 1'b0);
    note(DETECTOR, "peak_valid_q", dut.u_detector.peak_valid_q !== 4'd0);
    note(DETECTOR, "pending_q", dut.u_detector.pending_q !== 4'd0);
    note(DETECTOR, "result_valid_q", dut.u_detector.result_valid_q !== 4'd0);
    note(DETECTOR, "divide_valid_q", dut.u_detector.divide_valid_q !== 1'b0);
    note(DETECTOR, "quotient_valid_q", dut.u_detector.quotient_valid_q !== 1'b0);
    for (int ch = 0; ch < 4; ch++) begin
      note(DETECTOR, $sformatf("epoch_q[%0d]", ch), dut.u_detector.epoch_q[ch] !== 2'd0);
      note(DETECTOR, $sformatf("center_q[%0d]", ch), dut.u_detector.center_q[ch] !== 10'd0);
      note(DETECTOR, $sformatf("mask_q[%0d]", ch), dut.u_detector.mask_q[ch] !== 4'd0);
      note(DETECTOR, $sformatf("peak_q[%0d]", ch), dut.u_detector.peak_q[ch] !== 36'd0);
      note(DETECTOR, $sformatf("passes_q[%0d]", ch), dut.u_detector.passes_q[ch] !== 8'd0);
      note(DETECTOR, $sformatf("start_count_q[%0d]", ch), dut.u_detector.start_count_q[ch] !== 2'd0);
      for (int e = 0; e < 4; e++)
        note(DETECTOR, $sformatf("position_q[%0d][%0d]", ch, e), dut.u_detector.position_q[ch][e] !== 9'd0);
    end

    note(CONFIG_COPY, "core_value", dut.u_config_sync.core_value !== dut.u_config_sync.RESET_VALUE);
  endfunction

  function automatic bit gates_closed();
    return dut.u_extractor.pipeline_enable === 1'b0 && dut.u_detector.state_enable === 1'b0
        && dut.u_config_sync.copy_enable === 1'b0;
  endfunction

  // gated clock edges
  int gated_edges [3] = '{0, 0, 0};

  always @(posedge dut.u_extractor.pipeline_clk)
    gated_edges[EXTRACTOR]++;

  always @(posedge dut.u_detector.state_clk)
    gated_edges[DETECTOR]++;

  always @(posedge dut.u_config_sync.copy_clk)
    gated_edges[CONFIG_COPY]++;

  // stimulus
  task automatic wait_until_running();
    int count;
    count = 0;
    while (fft_ready !== 1'b1 && count < 5000) begin
      @(negedge core_clk);
      count++;
    end
    check(fft_ready === 1'b1, $sformatf("fft_ready raised %0d cycles after the reset", count));
  endtask

  // every carrier of the symbol up to last, one a cycle while the block is ready
  task automatic send_symbol(int channel, int phase, int last);
    @(negedge core_clk);
    for (int k = 0; k <= last; k++) begin
      fft_valid = 1'b1;
      fft_channel = 2'(channel);
      fft_phase = 2'(phase);
      fft_carrier = 13'(k);
      fft_re = 16'(1500 + 3 * k);
      fft_im = 16'(-700 + k);
      do
        @(posedge core_clk);
      while (fft_ready !== 1'b1);
      @(negedge core_clk);
    end
    fft_valid = 1'b0;
  endtask

  task automatic register_write(bit [7:0] address, bit [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    do
      @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do
      @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1);
  endtask

  task automatic wait_for(string what, int limit, ref int count);
    count = 0;
    while (count < limit) begin
      @(negedge core_clk);
      count++;
      case (what)
        "idle":   if (dut.u_correlator.pass_on === 1'b0 && dut.u_correlator.queue_count === 3'd0 && gates_closed()) return;
        "copied": if (dut.u_config_sync.core_value[10:3] === DETECT_WRITTEN[7:0]) return;
        "closed": if (gates_closed()) return;
        "load":   if (dut.u_config_sync.req_sync !== dut.u_config_sync.req_seen) return;
      endcase
    end
    check(1'b0, $sformatf("%s not reached in %0d cycles", what, limit));
  endtask

  initial begin
    int count;
    int held_away [3];
    int edges_before [3];

    // power-on reset of both domains
    repeat (8) @(posedge fabric_clk);
    ahb_hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_until_running();

    // state away from reset: four phases and a pass of channel 0, a new DETECT in the core
    // copy, and a symbol of channel 1 cut after carrier 300 so that the sequence stops midway
    for (int phase = 0; phase < 4; phase++)
      send_symbol(0, phase, 5616);
    wait_for("idle", 400000, count);
    $display("correlator idle %0d cycles after the last symbol", count);
    register_write(ADDR_DETECT, DETECT_WRITTEN);
    wait_for("copied", 200, count);
    send_symbol(1, 2, 300);
    wait_for("closed", 200, count);

    survey();
    for (int group = 0; group < 3; group++) begin
      held_away[group] = differing[group];
      check(differing[group] > 0, $sformatf("%s: %0d registers away from reset:%s", GROUP_NAMES[group], differing[group], names[group]));
    end

    // the pin falls just after a load edge, because the next request of the copy needs two fabric
    // cycles to come back and so reaches the core side only after the reset edge
    wait_for("load", 100, count);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    edges_before = gated_edges;

    // two edges through the synchronizer, with every gate closed
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(negedge core_clk);
      check(dut.rst === 1'b0 && gates_closed(), $sformatf("gates closed and no reset yet after synchronizer edge %0d", edge_count));
    end

    @(negedge core_clk);
    survey();
    check(dut.rst === 1'b1, "synchronized reset asserted after the second edge");
    check(gated_edges == edges_before, "no gated clock edge before the reset edge");
    for (int group = 0; group < 3; group++)
      check(differing[group] == held_away[group], $sformatf("%s: unchanged before the reset edge", GROUP_NAMES[group]));

    // the reset edge
    @(posedge core_clk);
    #0.1;
    survey();
    for (int group = 0; group < 3; group++)
      check(differing[group] == 0 && gated_edges[group] == edges_before[group] + 1,
            $sformatf("%s: reset at the first edge of the synchronized reset, %0d gated edge, away from reset:%s",
                      GROUP_NAMES[group], gated_edges[group] - edges_before[group], names[group]));

    // out of reset, the copy takes the register again
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_until_running();
    wait_for("copied", 200, count);
    check(count < 200, "core copy of DETECT renewed after the reset");

    $display("gating reset: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2000000 * CORE_PERIOD);
    $display("FAIL watchdog");
    $display("gating reset: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
