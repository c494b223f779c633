include = "signoff/quemado_ce.limits.toml"
name = "quemado_ce-eco"
design = "$eco/design.json"

# the trial change on the routed layout of release 2.0; the base is the build's own layout, and
# the variant, its patched sources and their synthesis lie in their own folder beside it
[vars]
build = "build"
base = "$build"
eco = "$build/eco_trial"

[files]
synth = "$eco/synth/quemado_ce.v"
def = "$eco/final/quemado_ce.def"
gds = "$eco/final/quemado_ce.gds"

[frozen]
start = "$base/final/quemado_ce.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change connects spare cells of the base and reroutes the touched nets, so every cell, pin and the outline stay"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after synthesis, and test_mode only bypasses the reset synchronizer and disables the banks"

[power]
workload = "test=workload"

# release 2.0 runs core_clk at 869 ps (1.15 GHz); the locked 941 ps stays the longest period
[[goal]]
figure = "period_ns"
max = 0.869

# the energy per cycle of the 41.0 mW goal at 941 ps (38.58 pJ), at 869 ps
[[goal]]
figure = "power_mw"
max = 44.4

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and is synchronized for assertion and release alike"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer is bypassed so that the tester drives the core reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.req", "u_config_sync.req_seen", "u_status_sync.req", "u_status_sync.req_seen"]
reason = "request and acknowledge toggles of the configuration and status copies"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold", "u_status_sync.hold"]
reason = "the holding registers stand still while their copy's request toggle is outstanding, and the receiving side loads them only when the synchronized toggle changes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from a fabric flop to a core flop"

[[allow]]
what = "constant_output"
names = ["offset_value[0]", "offset_value[1]", "offset_value[2]", "offset_value[3]"]
reason = "timing offsets are multiples of 16 samples, so the four low bits of offset_value are zero by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ transfers alike, so the bit that tells them apart is not read"
