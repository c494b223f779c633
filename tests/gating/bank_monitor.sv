module bank_monitor (
  input logic        clk,
  input logic [38:0] rdata
);

  logic [38:0] shadow [2048];
  bit          written [2048];

  realtime clock_edge = -1.0;
  realtime macro_edge = -1.0;
  logic    enabled;
  logic    write;
  logic [10:0] address;
  logic [38:0] data;

  logic        check_due = 1'b0;
  logic [38:0] expected;

  longint enabled_edges = 0;
  longint missed_edges = 0;
  longint idle_edges = 0;
  longint reads = 0;
  longint unknown_reads = 0;
  longint stale_reads = 0;
  longint writes = 0;

  // the pins of the macro, as it sees them at the edge
  always @(posedge clk) begin
    clock_edge = $realtime;
    enabled = u_ram.ce_in;
    write = u_ram.we_in;
    address = u_ram.addr_in;
    data = u_ram.wd_in;
  end

  always @(posedge u_ram.clk) begin
    macro_edge = $realtime;
    if (u_ram.ce_in !== 1'b1)
      idle_edges++;
  end

  always @(negedge clk) begin
    if (check_due) begin
      reads++;
      if (rdata !== expected) begin
        stale_reads++;
        if (stale_reads <= 5)
          $display("bank check: %m read register %h at %t, expected %h", rdata, $realtime, expected);
      end
    end
    check_due = 1'b0;

    if (enabled === 1'b1) begin
      enabled_edges++;
      if (macro_edge != clock_edge) begin
        missed_edges++;
        if (missed_edges <= 5)
          $display("bank check: %m ce_in set at %t without a macro clock edge", clock_edge);
      end
      if (write === 1'b1) begin
        writes++;
        shadow[address] = data;
        written[address] = 1'b1;
      end else if (written[address]) begin
        check_due = 1'b1;
        expected = shadow[address];
      end else begin
        unknown_reads++;
      end
    end
  end

  final
    $display("bank check: %m: %0d enabled edges, %0d without a macro edge, %0d reads checked, %0d stale, %0d unknown, %0d writes, %0d macro edges with ce_in low",
             enabled_edges, missed_edges, reads, stale_reads, unknown_reads, writes, idle_edges);

endmodule

bind pilot_bank bank_monitor u_bank_monitor (.clk(clk), .rdata(rdata));
