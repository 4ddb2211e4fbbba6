include = "signoff/kottayam_str_t8.limits.toml"
design = "designs/kottayam_str_t8.json"
patience = 3

[files]
synth = "build/kottayam_str_t8/synth/kottayam_str_t8.v"
def = "build/kottayam_str_t8/flow/final.def"
gds = "build/kottayam_str_t8/flow/final.gds"

# functional traffic
[[mode]]
name = "func"
sdc = ["constraints/kottayam_str.sdc"]
vars = { CORE_PERIOD_NS = "8.70" }

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/kottayam_str.sdc"]
vars = { CORE_PERIOD_NS = "8.70" }

# memory BIST through the TAP
[[mode]]
name = "mbist"
sdc = ["constraints/kottayam_str.sdc"]
vars = { CORE_PERIOD_NS = "8.70" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the platform's copy of this view states DOUT max_capacitance in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Checks at the pins of the macros and clock gates, which the main bench may not reach: March C-
# at every BIST port, and capture and context word clock edges only after a read or during BIST
[[extra_bench]]
top = "kottayam_str_macro_tb"
files = ["model/str_model_pkg.sv", "tb/str_stimulus_pkg.sv", "tb/kottayam_str_tb.sv", "tb/kottayam_str_macro_tb.sv"]
plusargs = ["+test=bist", "+test=quarter"]
defines = { STR_TAPS = "8", STR_T8 = "1" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# The stream ports keep their functional budgets in scan shift.
[[timing.port]]
name = ["out_ready"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# The scan ports take half the period in the functional and memory BIST modes.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

# TAP run bit and status request into clk, acknowledge back into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_str.u_tap_controller.ack_q", "u_str.u_tap_controller.request_q", "u_str.u_tap_controller.run_q"]
reason = "single control bits, each through a two-flop bit_sync; the run bit is level, request and acknowledge are toggles"

# status holding register read by the TAP shift register
[[crossing]]
scheme = "qualified"
from = ["u_str.u_tap_controller.holding_q"]
to = ["u_str.u_tap_controller.dr_shift_q"]
reason = "the holding register loads once per request and is captured on tck only after the synchronized acknowledge shows it loaded"

# resets in the modes where the synchronizers are in use
[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_str.u_tap_controller.u_tap_reset_sync.stage1_q", "u_str.u_tap_controller.u_tap_reset_sync.stage2_q", "u_str.u_test_reset_sync.stage1_q", "u_str.u_test_reset_sync.stage2_q"]
modes = ["func", "mbist"]
reason = "an outside asynchronous reset, released through reset_sync on tck, and with rst_n into the BIST engine's reset on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_str.u_core_reset_sync.stage1_q", "u_str.u_result_reset_sync.stage1_q", "u_str.u_result_reset_sync.stage2_q", "u_str.u_test_reset_sync.stage1_q", "u_str.u_test_reset_sync.stage2_q"]
modes = ["func", "mbist"]
reason = "an outside asynchronous reset. The core's synchronizer takes it in on clk both ways, so the registers that drive the coefficient and context macros, whose rows outlive rst_n, change only in the cycle after a clk edge. The result and BIST engine synchronizers assert at once and release on clk: the BIST engine's registers drive only the macros' BIST inputs, which a macro ignores while its BIST_EN is low, and no row outlives a BIST run"

# scan shift drives the resets directly
[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester controls every reset directly; rst_n and trst_n are static during shift"

# Judge power and drop over the full-load window of the workload run. The macro views weigh each
# access condition by the product of independent enable duties and miss most SRAM access energy,
# so each macro gets the missing part, derived by scripts/macro_access_energy.py in make power
# (runs/power-2.rst). The values are this level's own (make power LEVEL=kottayam_str_t8, run
# t8-power-1), since the sixth context macro lowers the mean over the 64x64 macros.
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 0.879
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.471

# The level is laid out anew from the checkout and takes release 1.1's place in the chip, so its
# pins, their order and the outline are held to release 1.0's start file, which release 1.1 kept;
# placement is not held.
[frozen]
start = "signoff/kottayam_str_t8.release-1.0.def"
keep = ["pins", "pin_order", "outline"]
reason = "a new layout in the footprint of release 1.1: the chip's abstract of that release must stay valid for its pins and outline"

# The pick keys' clock gate must open after every FIFO event, which the scheduler's keys_held
# assertion sees in the bench.
[[fault]]
patch = "tests/faults/key_gate_event.patch"
fails = "bench"

# A carrier's drop flag must hold until the carrier's next settings write, which the overflow run
# reads through the TAP after every carrier has run on.
[[fault]]
patch = "tests/faults/drop_flag_event.patch"
fails = "bench"

# A row's last word that meets a row not yet written must hold the pipeline for that cycle, which
# the row_written_before_next assertion sees in the row runs.
[[fault]]
patch = "tests/faults/row_hold_removed.patch"
fails = "bench"
