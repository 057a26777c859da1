# ----------------------------------------------------------------------------
# srstrack.toml  Sign-off configuration of the srstrack block
# ----------------------------------------------------------------------------

include = "signoff/srstrack.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/srstrack/synth/srstrack.v"
def   = "build/srstrack/final/srstrack.def"
gds   = "build/srstrack/final/srstrack.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srstrack.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srstrack.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------

# core_rst_n holds the stream handshakes directly and comes from a register
# beside the block (specification, section 6.2)
[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.100]

# every input driven by a BUFx2 and every output loaded with 5 fF
# (specification, section 6.2)
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan ports are held still in functional mode and carry the core budget
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]
optional  = true

# shift mode keeps the functional budgets and gives scan 2 ns each way
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["ingress_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = ["egress_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name     = ["slot_strobe"]
modes    = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["shift"]
input_ns = [0.0, 0.100]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and chains are stitched after placement"
