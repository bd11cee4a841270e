# =============================================================================
# wcb_slice_eco.toml
# Sign-off configuration of the slice after the kit-update ECO
# =============================================================================
include = "signoff/wcb_slice.limits.toml"
design  = "designs/wcb_slice.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[files]
synth = "build/wcb_slice/synth.v"
odb   = "build/wcb_slice_eco/final.odb"
gds   = "build/wcb_slice_eco/final.gds"

# =============================================================================
# Corners
# =============================================================================
# Every corner is extracted with the kit update's rules, whose wire
# capacitance is 10% higher on M1 to M3 and 6% on M4 to M7
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# =============================================================================
# Frozen start
# =============================================================================
# The ECO replaces each banned hold buffer in place and adds cells beside
# it. Pins, pin order and outline must not move.
[frozen]
start  = "build/wcb_slice/final.odb"
keep   = ["pins", "pin_order", "outline", "logic"]
reason = "kit update: banned cells replaced, timing repaired with the updated wire capacitance"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["flow/sdc/wcb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/wcb_slice.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan is added after synthesis"

# Port budgets
[[timing.port]]
name      = "cfg_merge_timeout*"
modes     = ["func"]
input_ns  = [0.02, 0.741]

[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.02, 0.741]

[[timing.port]]
name      = "out_pop"
modes     = ["func"]
input_ns  = [0.02, 0.641]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.881]
output_ns = [0.0, 0.941]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4
