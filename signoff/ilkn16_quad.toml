# -----------------------------------------------------------------------------
# ilkn16_quad.toml : lane quad sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/ilkn16_quad.limits.toml"
design  = "designs/ilkn16_quad.json"

[files]
synth = "build/ilkn16_quad/synth/ilkn16_quad.v"
def   = "build/ilkn16_quad/final.def"
gds   = "build/ilkn16_quad/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ilkn16_quad.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ilkn16_quad.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets, derived in the ilkn specification
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["ln_*"]                         # west edge, abutting the top's lane pins
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = ["tq_*", "scan_in*", "scan_out*", "scan_en", "test_mode"]   # east edge
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["ln_*", "tq_*", "scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]                       # 20% of the shift period
output_ns = [0.0, 1.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The channel buffer lies outside the quad; the top's testbench needs its model
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["tq_cfg_mfl[13]"]
reason = "MFL is at most 8192, so the last framing position, MFL - 1, fits in 13 bits and never depends on bit 13; the port keeps the register's width"

# -----------------------------------------------------------------------------
# Scan, added by the layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out to 0"
