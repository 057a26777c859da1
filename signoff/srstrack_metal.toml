# ----------------------------------------------------------------------------
# srstrack_metal.toml  Sign-off of release 2.2, the metal-only REVISION change
# ----------------------------------------------------------------------------

include = ["signoff/srstrack.limits.toml", "signoff/srstrack.power.toml", "signoff/srstrack_metal.frozen.toml"]
design  = "$build/srstrack/revision/design.json"
patience = 3

# build folder, given by make as -D build=FOLDER
[vars]
build = "build"

# The design file, with the patched RTL and bench, and the netlist of the
# patched RTL's own synthesis are written by make from eco/revision.patch
# and eco/revision_bench.patch.
[files]
synth = "$build/srstrack/revision/synth/srstrack.v"
def   = "$build/srstrack/metal/srstrack.def"
gds   = "$build/srstrack/metal/srstrack.gds"

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------

# The [frozen] table and the cap on rerouted nets stand in
# signoff/srstrack_metal.frozen.toml, which make metal-frozen writes from
# the ECO's list of changed nets.

# Every cell of release 2.1 stays with its master and place, so its area
# and count stay exactly those of run r12.
[[goal]]
figure = "cell_area_um2"
max    = 11750.35

[[goal]]
figure = "placed_cells"
max    = 78520
min    = 78520

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Leakage and power keep release 2.1's goals (run r12), since the change
# uses spare cells that already leaked and adds only wire.
[[goal]]
figure = "leakage_power_mw"
max    = 1.690

[[goal]]
figure = "cell_leakage_mw"
value  = "leakage_power_mw - 1.547"

[[goal]]
figure = "power_mw"
max    = 111.4

[[goal]]
figure = "macro_power_mw"
max    = 69.0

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

# every input driven by a BUFx2, and outputs loaded with 5 fF, or 10 fF
# where they cross a channel or a bus (specification, section 6.2)
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = ["egress_tvalid", "egress_tdata*", "egress_tlast", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata*"]
load_ff = 10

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_15"]
reason = "lockup latch where scan chain 15 passes from core_clk into ahb_hclk (specification, section 12.1)"

[[allow]]
what   = "constant_output"
names  = ["egress_tdata[244]", "egress_tdata[245]", "egress_tdata[246]", "egress_tdata[247]", "egress_tdata[248]", "egress_tdata[249]", "egress_tdata[250]", "egress_tdata[251]", "egress_tdata[252]", "egress_tdata[253]", "egress_tdata[254]", "egress_tdata[255]"]
reason = "the egress word's bits 255:244 are zero (interface, section 2.3)"

[[allow]]
what   = "unread_input"
names  = ["ingress_tdata[212]", "ingress_tdata[213]", "ingress_tdata[214]", "ingress_tdata[215]", "ingress_tdata[216]", "ingress_tdata[217]", "ingress_tdata[218]", "ingress_tdata[219]", "ingress_tdata[220]", "ingress_tdata[221]", "ingress_tdata[222]", "ingress_tdata[223]", "ingress_tdata[224]", "ingress_tdata[225]", "ingress_tdata[226]", "ingress_tdata[227]", "ingress_tdata[228]", "ingress_tdata[229]", "ingress_tdata[230]", "ingress_tdata[231]", "ingress_tdata[232]", "ingress_tdata[233]", "ingress_tdata[234]", "ingress_tdata[235]", "ingress_tdata[236]", "ingress_tdata[237]", "ingress_tdata[238]", "ingress_tdata[239]", "ingress_tdata[240]", "ingress_tdata[241]", "ingress_tdata[242]", "ingress_tdata[243]", "ingress_tdata[244]", "ingress_tdata[245]", "ingress_tdata[246]", "ingress_tdata[247]", "ingress_tdata[248]", "ingress_tdata[249]", "ingress_tdata[250]", "ingress_tdata[251]", "ingress_tdata[252]", "ingress_tdata[253]", "ingress_tdata[254]", "ingress_tdata[255]"]
reason = "the ingress word's bits 255:212 are ignored (interface, section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 9 (interface, section 5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "only HTRANS[1] tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and every transfer is single"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["cdc.control_acknowledge", "cdc.control_request", "cdc.readback_request", "cdc.readback_response", "cdc.status_acknowledge", "cdc.status_request"]
reason = "toggle request and acknowledge of the three handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["cdc.fabric_reset_sync.first_stage"]
modes  = ["func"]
reason = "the fabric reset clears the core half of every crossing through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["cdc.core_reset_sync.first_stage"]
modes  = ["func"]
reason = "the core reset clears the fabric half of every crossing through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["cdc.status_sent"]
to     = ["cdc.status_copy"]
reason = "status word held while its request is open, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["cdc.readback_entry"]
to     = ["cdc.core_readback_entry"]
reason = "read-back entry held while its request is open, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["cdc.control_word"]
to     = ["cdc.core_control_enable", "cdc.core_control_k", "cdc.core_control_load_request", "cdc.core_control_load_value", "cdc.core_control_overrun_clear"]
reason = "control word held while its request is open, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["crossbar.readback_word"]
to     = ["ahb_regs.readback_data"]
reason = "read-back words held in the core until acknowledged, taken on the synchronized response"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points stand in signoff/srstrack.power.toml (scripts/power_sources.py).
# Power is taken over the workload's full-load window.
[power]
from_ns = "load_start_ns"
to_ns   = "load_end_ns"

# ----------------------------------------------------------------------------
# Faults of the metal ECO's own checks
# ----------------------------------------------------------------------------

# The stage's start check, on a DEF that differs from release 2.1's by one
# coordinate
[[fault]]
name    = "start_def_differs"
build   = "python3 tests/faults/shift_def_row.py build/srstrack/eco/srstrack.def"
command = "make metal-start -o build/srstrack/eco/srstrack.def THREADS=4"
says    = "not release 2.1's"
needs   = ["build/srstrack/eco/srstrack.def"]

# A used gate left off the change list, so that a spare wired into the
# logic is unlisted
[[fault]]
name    = "used_spare_unlisted"
build   = "python3 tests/faults/spare_unlisted.py build/srstrack/metal/changes.txt"
command = "make metal-isolation -o build/srstrack/metal/srstrack.def THREADS=4"
says    = "FAIL: spare output net"
needs   = ["build/srstrack/metal/srstrack.v", "build/srstrack/metal/changes.txt"]

# A used gate's tie cell left off the change list
[[fault]]
name    = "used_tie_unlisted"
build   = "python3 tests/faults/spare_tie_unlisted.py build/srstrack/metal/changes.txt"
command = "make metal-isolation -o build/srstrack/metal/srstrack.def THREADS=4"
says    = "FAIL: spare output net"
needs   = ["build/srstrack/metal/srstrack.v", "build/srstrack/metal/changes.txt"]

# A spare moved by one site, which the frozen check must find
[[fault]]
name    = "spare_moved_one_site"
build   = "python3 tests/faults/move_spare.py build/srstrack/metal/srstrack.def spare_054_nand2_0"
fails   = "frozen"
needs   = ["build/srstrack/metal/srstrack.def", "build/srstrack/eco/srstrack.def"]

# REVISION reading 0x21 in the patched RTL
[[fault]]
name    = "revision_reads_0x21"
build   = "python3 tests/faults/revision_value.py build/srstrack/revision/rtl/ahb_regs.sv"
command = "make revision-bench -o build/srstrack/revision/design.json THREADS=4"
says    = "REVISION reads 00000021, expected 00000022"
needs   = ["build/srstrack/revision/*"]
