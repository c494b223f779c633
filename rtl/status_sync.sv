module status_sync #(
  parameter int WIDTH = 102
) (
  input  logic             core_clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             core_rst,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             scan_en,
  input  logic [WIDTH-1:0] core_value,

  input  logic             fabric_clk,
  input  logic             fabric_rst,
  output logic [WIDTH-1:0] fabric_value
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic [WIDTH-1:0] hold;
  logic             req;
  logic             ack_sync;

  logic             req_sync;
  logic             req_seen;
  logic [2:0]       settle_count;
  logic             flush;
  logic             take;

  // The core side has no reset and keeps copying through a core reset, so
  // that the registers show the core's reset state rather than a stale copy.
  // the status comes from across the block, so it takes a register on the way
  logic [WIDTH-1:0] core_value_q;

  always_ff @(posedge core_clk) begin
    core_value_q <= core_value;
  end

  // the holding register is clocked only in the cycle that it loads
  logic hold_enable;
  logic hold_clk;

  assign hold_enable = req == ack_sync;

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= core_value_q;
  end

  always_ff @(posedge core_clk) begin
    req <= ~ack_sync;
  end

  sync_cell u_ack_sync (
    .clk (core_clk),
    .d   (req_seen),
    .q   (ack_sync)
  );

  // fabric side
  sync_cell u_req_sync (
    .clk (fabric_clk),
    .d   (req),
    .q   (req_sync)
  );

  // After a fabric reset, wait until the core side has answered the forced
  // acknowledge, then acknowledge the first request without taking it.
  // At power-up that request can carry a holding register never loaded.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      req_seen <= 1'b0;
      settle_count <= SETTLE_CYCLES;
      flush <= 1'b1;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end else if (req_sync != req_seen) begin
      req_seen <= req_sync;
      flush <= 1'b0;
    end
  end

  assign take = settle_count == '0 && !flush && req_sync != req_seen;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst)
      fabric_value <= '0;
    else if (take)
      fabric_value <= hold;
  end

endmodule
