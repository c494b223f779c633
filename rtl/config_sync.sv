module config_sync #(
  parameter int WIDTH = 320,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             fabric_clk,
  input  logic             fabric_rst,
  input  logic [WIDTH-1:0] fabric_value,

  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,
  output logic [WIDTH-1:0] core_value,
  output logic             core_bus_reset
);

  // A fabric reset can pull back a request that the core has not yet taken.
  // Keep the holding register still until that pulse has passed the core
  // side and its acknowledge has come back.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic [WIDTH-1:0] hold;
  logic             req;
  logic             ack_sync;
  logic [2:0]       settle_count;
  logic             copy_start;

  logic             req_sync;
  logic             req_seen;

  // fabric side
  assign copy_start = !fabric_rst && settle_count == '0 && req == ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      req <= 1'b0;
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end else if (copy_start) begin
      req <= ~req;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (copy_start)
      hold <= fabric_value;
  end

  sync_cell u_ack_sync (
    .clk (fabric_clk),
    .d   (req_seen),
    .q   (ack_sync)
  );

  // the bus reset as the core sees it, so that a reset of both domains can clear what a core reset keeps
  logic bus_reset_q;

  always_ff @(posedge fabric_clk) begin
    bus_reset_q <= fabric_rst;
  end

  sync_cell u_bus_reset_sync (
    .clk (core_clk),
    .d   (bus_reset_q),
    .q   (core_bus_reset)
  );

  // core side
  sync_cell u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  // no reset here, so that a core reset never makes an old request look new
  always_ff @(posedge core_clk) begin
    req_seen <= req_sync;
  end

  // the copy is clocked only when it loads or resets, and keeps its load enable so that the
  // crossing stays qualified at the data pin too; the synchronizer and req_seen stay on the free clock
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = core_rst || req_sync != req_seen;

  clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_rst)
      core_value <= RESET_VALUE;
    else if (req_sync != req_seen)
      core_value <= hold;
  end

endmodule
