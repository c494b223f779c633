module ahb_registers #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic [319:0] config_value,
  input  logic [101:0] status_value
);

  // ID: 0x5143, the revision (0x03 from release 2.1) and the lane count
  localparam logic [31:0] IDENTITY = {16'h5143, 8'h03, 8'(LANES)};

  // reset values
  localparam logic [2:0]       SMOOTH_SHIFT_RESET = 3'd2;
  localparam logic [27:0]      DETECT_RESET = 28'h100_201A;

  // COEF8 down to COEF0, the six-point Lagrange interpolator
  localparam logic [8:0][31:0] COEF_RESET = {
    32'h00B4_F9DB, 32'h312A_1895, 32'hFB15_009D,
    32'h009D_FB15, 32'h1895_312A, 32'hF9DB_00B4,
    32'h0000_0000, 32'h0000_4000, 32'h0000_0000
  };

  logic [5:0]       word;
  logic             mapped;
  logic             writable;
  logic             transfer;
  logic             legal;

  logic             write_pending;
  logic [5:0]       write_word;
  logic             write_ctrl;
  logic             write_detect;
  logic [8:0]       write_coef;

  logic             register_clk;
  logic [2:0]       smooth_shift;
  logic             offset_hold;
  logic             offset_hold_next;
  logic [27:0]      detect;
  logic [8:0][31:0] coef;
  logic [2:0]       smooth_shift_next;
  logic [27:0]      detect_next;
  logic [8:0][31:0] coef_next;

  logic [31:0]      read_value;
  logic [31:0]      hrdata_q;
  logic             hreadyout_q;
  logic             hresp_q;

  // address phase decode
  assign word = ahb_haddr[7:2];
  assign writable = word inside {6'd1, 6'd2, [6'd4 : 6'd12]};
  assign mapped = ahb_haddr[1:0] == 2'b00 && (writable || word inside {6'd0, [6'd16 : 6'd20]});
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign legal = ahb_hsize == 3'd2 && mapped;

  always_ff @(posedge clk) begin
    if (!ahb_hresetn)
      write_pending <= 1'b0;
    else
      write_pending <= transfer && legal && ahb_hwrite && writable;
  end

  always_ff @(posedge clk) begin
    if (transfer)
      write_word <= word;
  end

  // data phase write
  assign write_ctrl = write_pending && write_word == 6'd1;
  assign write_detect = write_pending && write_word == 6'd2;

  always_comb begin
    for (int n = 0; n < 9; n++)
      write_coef[n] = write_pending && write_word == 6'(4 + n);
  end

  assign smooth_shift_next = write_ctrl ? ahb_hwdata[2:0] : smooth_shift;
  assign offset_hold_next = write_ctrl ? ahb_hwdata[3] : offset_hold;
  assign detect_next = write_detect ? ahb_hwdata[27:0] : detect;

  always_comb begin
    for (int n = 0; n < 9; n++)
      coef_next[n] = write_coef[n] ? ahb_hwdata : coef[n];
  end

  // The gate must also open in reset, because the registers reset synchronously.
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (write_pending || !ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!ahb_hresetn) begin
      smooth_shift <= SMOOTH_SHIFT_RESET;
      offset_hold <= 1'b0;
      detect <= DETECT_RESET;
      coef <= COEF_RESET;
    end else begin
      smooth_shift <= smooth_shift_next;
      offset_hold <= offset_hold_next;
      detect <= detect_next;
      coef <= coef_next;
    end
  end

  assign config_value = {offset_hold, coef, detect, smooth_shift};

  // read data, including a write in its data phase
  always_comb begin
    read_value = '0;
    case (word)
      6'd0: read_value = IDENTITY;
      6'd1: read_value = {28'd0, offset_hold_next, smooth_shift_next};
      6'd2: read_value = {4'd0, detect_next};
      6'd20: read_value = {30'd0, status_value[101:100]};
      default: begin
        for (int n = 0; n < 9; n++)
          if (word == 6'(4 + n))
            read_value = coef_next[n];
        for (int ch = 0; ch < 4; ch++)
          if (word == 6'(16 + ch))
            read_value = {
              status_value[25 * ch + 17 +: 8], 3'd0,
              status_value[25 * ch + 16], status_value[25 * ch + 12 +: 4], 2'd0,
              status_value[25 * ch + 10 +: 2], 2'd0,
              status_value[25 * ch +: 10]
            };
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!ahb_hresetn)
      hrdata_q <= '0;
    else if (transfer && legal && !ahb_hwrite)
      hrdata_q <= read_value;
  end

  // response, with the two-cycle error
  always_ff @(posedge clk) begin
    if (!ahb_hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (transfer && !legal) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= !hreadyout_q;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
