module correlator_pair #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                sym_start_valid,
  input  logic [1:0]          sym_start_channel,
  input  logic                sym_end_valid,
  input  logic [1:0]          sym_end_channel,
  input  logic [1:0]          sym_end_phase,
  input  logic [31:0]         config_core,

  output logic                bank_req,
  output logic [1:0]          bank_sel,
  output logic [10:0]         bank_addr,
  input  logic                bank_gnt,
  input  logic [155:0]        bank_rdata,

  output logic                busy,
  output logic [7:0]          epoch,
  output logic [3:0]          switch_due,
  output logic [143:0]        epoch_pos,
  output logic [39:0]         center,
  output logic                offset_valid,
  output logic [1:0]          offset_channel,
  output logic [13:0]         offset_value,
  output logic [15:0]         mask,
  output logic [3:0]          pending,
  output logic [31:0]         passes
);

  logic                pass_start;
  logic [1:0]          pass_channel;
  logic                bin_valid;
  logic [7:0]          bin_first;
  logic [LANES*36-1:0] bin_power;
  logic                pass_end;

  profile_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .pass_req_valid   (sym_end_valid),
    .pass_req_channel (sym_end_channel),
    .bank_req         (bank_req),
    .bank_sel         (bank_sel),
    .bank_addr        (bank_addr),
    .bank_gnt         (bank_gnt),
    .bank_rdata       (bank_rdata),
    .pass_start       (pass_start),
    .pass_channel     (pass_channel),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .bin_power        (bin_power),
    .pass_end         (pass_end),
    .busy             (busy)
  );

  echo_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .threshold         (config_core[10:3]),
    .pre_span          (config_core[18:11]),
    .target            (config_core[26:19]),
    .tolerance         (config_core[30:27]),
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
    .offset_valid_q    (offset_valid),
    .offset_channel_q  (offset_channel),
    .offset_value_q    (offset_value),
    .mask              (mask),
    .pending           (pending),
    .passes            (passes)
  );

endmodule
