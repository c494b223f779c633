module gate_duty (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      enabled++;
  end

  final
    $display("gate duty: %m: %0d of %0d cycles", enabled, cycles);

endmodule

bind clock_gate gate_duty u_gate_duty (.clk(clk), .enable(enable));
