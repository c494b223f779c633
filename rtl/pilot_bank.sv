module pilot_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [38:0] data_q;
  logic        read_q;
  logic [38:0] macro_data;
  logic        macro_clk;

  // macro-side registers
  always_ff @(posedge clk) begin
    enable_q <= en;
    write_q <= we;
    address_q <= addr;
    data_q <= wdata;
    read_q <= enable_q & ~write_q & ~test_mode;
  end

  // the macro is clocked only in the cycles that it is enabled, since its Liberty
  // charges every clock edge whether ce_in is set or not
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_2048x39 u_ram (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (data_q),
    .clk     (macro_clk),
    .ce_in   (enable_q & ~test_mode)
  );

  // read register, loaded only after a read
  always_ff @(posedge clk) begin
    if (read_q)
      rdata <= macro_data;
  end

endmodule
