include = "signoff/quemado_ce.limits.toml"
design = "design.json"

[vars]
build = "build"

# release 2.0: the RTL of record synthesized and laid out on every layer, in release 1.3's
# outline and pins, as the 1.15 GHz speed grade
[files]
synth = "$build/synth/quemado_ce.v"
def = "$build/final/quemado_ce.def"
gds = "$build/final/quemado_ce.gds"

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
scheme = "synchroniser"
from = ["u_config_sync.bus_reset_q"]
reason = "the registered bus reset, taken into the core through two flip-flops, lets a reset of both domains clear the offset that a core reset keeps"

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

# hand-off views, committed under views/ and built again by make views
[[rebuilt]]
committed = "views/quemado_ce.lef"
built = "$build/views/quemado_ce.lef"

[[rebuilt]]
committed = "views/quemado_ce_pins.csv"
built = "$build/views/quemado_ce_pins.csv"

[[rebuilt]]
committed = "views/quemado_ce_ss.lib"
built = "$build/views/quemado_ce_ss.lib"

[[rebuilt]]
committed = "views/quemado_ce_ff.lib"
built = "$build/views/quemado_ce_ff.lib"

[[rebuilt]]
committed = "views/quemado_ce_func.sdc"
built = "$build/views/quemado_ce_func.sdc"

[[rebuilt]]
committed = "views/quemado_ce_func_ff.sdc"
built = "$build/views/quemado_ce_func_ff.sdc"

[[rebuilt]]
committed = "views/quemado_ce_shift.sdc"
built = "$build/views/quemado_ce_shift.sdc"

[[rebuilt]]
committed = "views/quemado_ce_shift_ff.sdc"
built = "$build/views/quemado_ce_shift_ff.sdc"

# faults of the function, each a patch of the RTL that the bench must catch
[[fault]]
patch = "tests/faults/offset_hold_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_restored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/epoch_turn_from_carrier0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_forgets_offset.patch"
fails = "bench"

# faults of this design; each damages the copy's routed database and final netlist, and its own check must catch it
[[fault]]
name = "slice_register_moved"
build = "make plant-fault FAULT_CASE=layout_slice_register_moved THREADS=1"
command = "make check-layout-built THREADS=1"
says = "FAIL slices:"
needs = ["build/place/12_final.odb", "build/final/quemado_ce.v"]

[[fault]]
name = "east_pins_swapped"
build = "make plant-fault FAULT_CASE=floorplan_pins_swapped THREADS=1"
command = "make check-layout-built THREADS=1"
says = "FAIL pins east order:"
needs = ["build/place/12_final.odb", "build/final/quemado_ce.v"]

[[fault]]
name = "scan_chain_relinked"
build = "make plant-fault FAULT_CASE=layout_chain_relinked THREADS=1"
command = "make check-layout-built THREADS=1"
says = "FAIL scan_chains:"
needs = ["build/place/12_final.odb", "build/final/quemado_ce.v"]

[[fault]]
name = "scan_chain_relinked_shift"
build = "make plant-fault FAULT_CASE=layout_chain_relinked THREADS=1"
command = "make scan-shift-final-built THREADS=1"
says = "scan chains do not shift"
needs = ["build/place/12_final.odb", "build/final/quemado_ce.v"]

[[fault]]
name = "bank_flipped"
build = "make plant-fault FAULT_CASE=floorplan_bank_flipped THREADS=1"
command = "make check-layout-built THREADS=1"
says = "FAIL macro u_bank2 orientation:"
needs = ["build/place/12_final.odb", "build/final/quemado_ce.v"]

[[fault]]
name = "slvt_swapped"
build = "make plant-fault FAULT_CASE=layout_slvt_swapped THREADS=1"
command = "make check-layout-built THREADS=1"
says = "FAIL slvt_share:"
needs = ["build/place/12_final.odb", "build/final/quemado_ce.v"]
