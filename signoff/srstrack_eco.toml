# ----------------------------------------------------------------------------
# srstrack_eco.toml  Sign-off of the srstrack block after the Vt swap
# ----------------------------------------------------------------------------

include = ["signoff/srstrack.limits.toml", "signoff/srstrack.power.toml"]
design  = "design.json"
patience = 3

# build folder, given by make as -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/srstrack/synth/srstrack.v"
def   = "$build/srstrack/eco/srstrack.def"
gds   = "$build/srstrack/eco/srstrack.gds"

# ----------------------------------------------------------------------------
# Vt swap
# ----------------------------------------------------------------------------

# A flavour swap is a resize in the same footprint, so cells, places, clock
# tree, pins and every wire of the routed layout stay as they were.
[frozen]
start  = "$build/srstrack/final/srstrack.def"
keep   = ["ports", "placement", "clock_tree", "pins", "outline", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the Vt-swap ECO changes only the threshold-voltage flavour of cells off the clock tree"

# Leakage at the typical corner was 1.738 mW before the swap (r06), and the
# SRAMs hold a fixed 1.547 mW of it. The swap must recover at least a quarter
# of the cells' 0.191 mW. The RVT share (at least 35%) is checked by make
# eco-vt-mix, since sign-off does not measure it.
[[goal]]
figure = "leakage_power_mw"
max    = 1.690

[[goal]]
figure = "cell_leakage_mw"
value  = "leakage_power_mw - 1.547"

# Full-load power and macro power may not rise above release 1.0's (111.4
# and 69.0 mW, run r09). The root gate is open through every walk and all
# traffic, so full load changes only by the gate's own power.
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
gated_by = ["cdc.core_reset_sync.data_out", "cdc.core_reset_held", "cdc.fabric_answer_sync.data_out"]
reason = "toggle request and acknowledge of the three handshakes, each through a two-stage synchronizer, cleared with its half of the crossing by the core reset request or the fabric's answer to it"

[[crossing]]
scheme = "synchroniser"
from   = ["cdc.core_reset_held", "cdc.core_reset_sync.data_out"]
reason = "core reset request held until the fabric side answers, and the fabric's answer, each through a two-stage synchronizer"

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
# Faults of the own checks
# ----------------------------------------------------------------------------

# Each check reads the copy's build as it stands, with the ECO's DEF or the
# views' stamp named to make with -o so that neither is redone. Views that
# are not built yet are written once. Their work folder is made first,
# since the stamp's rule, which -o skips, would make it. Idle power runs its
# workload and power windows again on the damaged netlist, which takes some
# minutes. The hand-off views come from the layout after the ECO, so their
# faults stand here.

[[fault]]
name    = "rvt_shortfall"
build   = "make -f tests/faults/plant.mk plant-swap_vt PLANT_DB=build/srstrack/eco/srstrack.odb PLANT_FROM=R PLANT_TO=L PLANT_SHARE=0.35 THREADS=4"
command = "make eco-vt-mix -o build/srstrack/eco/srstrack.def THREADS=4"
says    = "FAIL: Vt mix"
needs   = ["build/srstrack/eco/srstrack.odb"]

[[fault]]
name    = "ungated_flops"
build   = "make -f tests/faults/plant.mk plant-ungate_flops PLANT_DB=build/srstrack/eco/srstrack.odb THREADS=4"
command = "make eco-gated-share -o build/srstrack/eco/srstrack.def THREADS=4"
says    = "FAIL: gated share below the limit"
needs   = ["build/srstrack/eco/srstrack.odb"]

# The root gate is held open in the netlist. It stops the tree at idle, so
# the register-group gates alone change nothing there, and holding every
# gate open breaks the function.
[[fault]]
name    = "root_gate_held_open_in_netlist"
build   = "python3 tests/faults/tie_gates.py build/srstrack/eco/srstrack.v --gate '.core_clock_gate.gate$'"
command = "make idle-power -o build/srstrack/eco/srstrack.def THREADS=4"
says    = "FAIL: idle power of the standard cells is"
needs   = ["build/srstrack/eco/srstrack.v", "build/srstrack/eco/srstrack.ss.spef", "build/idle/*"]

[[fault]]
name    = "slow_clock_root"
build   = "make -f tests/faults/plant.mk plant-slow_clock_root PLANT_DB=build/srstrack/eco/srstrack.odb THREADS=4"
command = "make eco-clock-tree -o build/srstrack/eco/srstrack.def THREADS=4"
says    = "faults against 380.0 ps insertion"
needs   = ["build/srstrack/eco/srstrack.odb", "build/srstrack/eco/srstrack.ss.spef", "build/srstrack/eco/srstrack.ff.spef"]

[[fault]]
name    = "dropped_abstract_pin"
build   = "mkdir -p build/srstrack/views_work && make views -o build/srstrack/views_work/views.sha THREADS=4 && python3 tests/faults/drop_lef_pin.py build/srstrack/views/srstrack.lef 'ingress_tdata[0]'"
command = "mkdir -p build/srstrack/views_work && make views-check -o build/srstrack/views_work/views.sha THREADS=4"
says    = "srstrack.lef lacks 1 ports of the netlist"
needs   = ["build/srstrack/views/*", "build/srstrack/eco/srstrack.odb", "build/srstrack/eco/srstrack.v",
           "build/srstrack/eco/srstrack.ss.spef", "build/srstrack/eco/srstrack.ff.spef"]

[[fault]]
name    = "shifted_model_arc"
build   = "python3 tests/faults/shift_lib_arc.py build/srstrack/handoff/srstrack.ss.lib ingress_tvalid setup_rising 50"
command = "make handoff-timing -o build/srstrack/handoff/SHA256SUMS -o build/srstrack/views_work/srstrack.func.sdc THREADS=4"
says    = "ingress_tvalid differs by -50"
needs   = ["build/srstrack/handoff/*", "build/srstrack/views_work/srstrack.func.sdc"]

[[fault]]
name    = "sram_gates_open_in_rtl"
build   = "make -f tests/faults/plant_sram_gate.mk plant-open-sram-gates"
command = "make sram-clock-edges THREADS=4"
says    = "SRAM clock check failed"

[[fault]]
name    = "sram_gate_enables_tied_high"
build   = "make -f tests/faults/plant_sram_gate.mk plant-tie-sram-enables"
command = "make sram-clock-edges-netlist -o build/srstrack/eco/srstrack.def THREADS=4"
says    = "SRAM clock check failed"
needs   = ["build/srstrack/eco/srstrack.v", "build/srstrack/eco/srstrack.def"]

[[fault]]
name    = "sram_gate_test_enables_tied_low"
build   = "make -f tests/faults/plant_sram_gate.mk plant-tie-sram-test-enables"
command = "make sram-gate-scan -o build/srstrack/eco/srstrack.def THREADS=4"
says    = "SRAM SCAN FAIL"
needs   = ["build/srstrack/eco/srstrack.v", "build/srstrack/eco/srstrack.def"]

# The release 2.0 arrangement: a gate with its enable tied high heads the
# always-on branch, and shift mode holds scan enable at its port. A stock
# timer then passes only the falling edge through the gates.
[[fault]]
name    = "always_on_gate_in_handoff"
build   = "python3 tests/faults/gate_always_on_head.py build/srstrack/handoff/srstrack.v && python3 tests/faults/hold_scan_en_port.py build/srstrack/handoff/srstrack.shift.sdc"
command = "make handoff-stock-timing -o build/srstrack/handoff/SHA256SUMS THREADS=4"
says    = "sinks of core_clk without a rising edge"
needs   = ["build/srstrack/handoff/*"]

# A hand-off constraint file that reads the sign-off helper again
[[fault]]
name    = "handoff_sdc_sources_helper"
build   = "python3 tests/faults/source_helper.py build/srstrack/handoff/srstrack.func.sdc"
command = "make handoff-stock-timing -o build/srstrack/handoff/SHA256SUMS THREADS=4"
says    = "srstrack.func.sdc stops with an error"
needs   = ["build/srstrack/handoff/*"]

# Faults of the full-load power and static drop checks, which stand in for
# power and ir (signoff/pending). Buffers and inverters of the ECO netlist
# move to SLVT, and the VDD feed points east of the die's middle are removed.
[[fault]]
name    = "slvt_buffers_in_netlist"
build   = "python3 tests/faults/swap_netlist_vt.py build/srstrack/eco/srstrack.v"
command = "make power-load -o build/srstrack/eco/srstrack.def -o build/srstrack/final/srstrack.def THREADS=4"
says    = "FAIL: full load after the ECO, leakage_power_mw is"
needs   = ["build/srstrack/eco/srstrack.v", "build/srstrack/eco/srstrack.ss.spef",
           "build/srstrack/final/srstrack.v", "build/srstrack/final/srstrack.ss.spef", "build/load_final/*"]

[[fault]]
name    = "vdd_feeds_removed_from_east_half"
build   = "python3 tests/faults/drop_feed_points.py signoff/srstrack.power.toml --net VDD"
command = "make static-drop -o build/srstrack/eco/srstrack.def -o build/srstrack/final/srstrack.def THREADS=4"
says    = "FAIL: worst drop on VDD is"
needs   = ["build/srstrack/eco/srstrack.def", "build/srstrack/eco/srstrack.v",
           "build/srstrack/eco/srstrack.ss.spef", "build/load_eco/*"]
