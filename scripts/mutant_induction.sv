module mutant_induction #(
  parameter int LANES = 3
) (
  input logic                clk,
  input logic                rst,
  input logic                scan_en,
  input logic                sym_start_valid,
  input logic [1:0]          sym_start_channel,
  input logic                sym_end_valid,
  input logic [1:0]          sym_end_channel,
  input logic [1:0]          sym_end_phase,
  input logic [31:0]         config_core,
  input logic                bank_gnt,
  input logic [155:0]        bank_rdata
);

  localparam int OUTPUT_BITS = 1 + 2 + 11 + 1 + 8 + 4 + 144 + 40 + 1 + 2 + 14 + 16 + 4 + 32;

  logic [OUTPUT_BITS-1:0] gold_outputs;
  logic [OUTPUT_BITS-1:0] gate_outputs;

  correlator_pair #(
    .LANES (LANES)
  ) gold (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .sym_start_valid (sym_start_valid), .sym_start_channel (sym_start_channel),
    .sym_end_valid (sym_end_valid), .sym_end_channel (sym_end_channel), .sym_end_phase (sym_end_phase),
    .config_core (config_core), .bank_gnt (bank_gnt), .bank_rdata (bank_rdata),
    .bank_req (gold_outputs[0]), .bank_sel (gold_outputs[2:1]), .bank_addr (gold_outputs[13:3]),
    .busy (gold_outputs[14]), .epoch (gold_outputs[22:15]), .switch_due (gold_outputs[26:23]),
    .epoch_pos (gold_outputs[170:27]), .center (gold_outputs[210:171]), .offset_valid (gold_outputs[211]),
    .offset_channel (gold_outputs[213:212]), .offset_value (gold_outputs[227:214]), .mask (gold_outputs[243:228]),
    .pending (gold_outputs[247:244]), .passes (gold_outputs[279:248])
  );

  correlator_pair_mutant #(
    .LANES (LANES)
  ) gate (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .sym_start_valid (sym_start_valid), .sym_start_channel (sym_start_channel),
    .sym_end_valid (sym_end_valid), .sym_end_channel (sym_end_channel), .sym_end_phase (sym_end_phase),
    .config_core (config_core), .bank_gnt (bank_gnt), .bank_rdata (bank_rdata),
    .bank_req (gate_outputs[0]), .bank_sel (gate_outputs[2:1]), .bank_addr (gate_outputs[13:3]),
    .busy (gate_outputs[14]), .epoch (gate_outputs[22:15]), .switch_due (gate_outputs[26:23]),
    .epoch_pos (gate_outputs[170:27]), .center (gate_outputs[210:171]), .offset_valid (gate_outputs[211]),
    .offset_channel (gate_outputs[213:212]), .offset_value (gate_outputs[227:214]), .mask (gate_outputs[243:228]),
    .pending (gate_outputs[247:244]), .passes (gate_outputs[279:248])
  );

  // outputs
  always_comb
    assert (gold_outputs == gate_outputs);

  // the mutant's own invariants over the registers that it may change
`ifdef MUTANT_INVARIANTS
  mutant_invariants #(
    .LANES (LANES)
  ) invariants ();
`endif

endmodule
