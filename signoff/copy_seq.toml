# ==============================================================================
# copy_seq.toml
# Sign-off configuration of the copy sequencer
# ==============================================================================

include  = "signoff/copy_seq.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/copy_seq.v"
def   = "build/flow/final/copy_seq.def"
gds   = "build/flow/final/copy_seq.gds"

# ------------------------------------------------------------------------------
# Macros, with behavioural models that carry the LEF pins
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# scan_en and scan_mode are held at 0 by case analysis in func, so the scan
# ports carry no functional data; their budget there is the whole period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# ------------------------------------------------------------------------------
# Scan, added in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
