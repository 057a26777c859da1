# ----------------------------------------------------------------------------
# srstrack.toml  Sign-off configuration of the srstrack block
# ----------------------------------------------------------------------------

include = ["signoff/srstrack.limits.toml", "signoff/srstrack.power.toml"]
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

# Each check reads the copy's build as it stands. The stage that it reads is
# named to make with -o, because the copy's stamps may hash another build
# folder or thread count, and a rebuild would undo the fault.

[[fault]]
name    = "walk_without_reset"
patch   = "tests/faults/walk_without_reset.patch"
command = "make xcheck THREADS=4"
says    = "XCHECK FAIL"

[[fault]]
name    = "truncated_advance"
patch   = "tests/faults/truncated_advance.patch"
command = "make unit THREADS=4"
says    = "lane: UNIT FAIL"

[[fault]]
name    = "fixed_sum_cycles"
patch   = "tests/faults/fixed_sum_cycles.patch"
command = "make bench-two-lanes THREADS=4"
says    = "test=workload: BENCH FAIL"

[[fault]]
name    = "turned_macro"
build   = "python3 tests/faults/turn_macro.py build/srstrack/placed.def"
command = "make check-floorplan -o build/srstrack/placed.odb THREADS=4"
says    = "only R0 and MY keep its pins upright on M4"
needs   = ["build/srstrack/placed.def", "build/srstrack/synth/srstrack.v"]

[[fault]]
name    = "swapped_edge_pins"
build   = "python3 tests/faults/swap_edge_pins.py build/srstrack/placed.def"
command = "make check-floorplan -o build/srstrack/placed.odb THREADS=4"
says    = "is on the east edge, not the west edge"
needs   = ["build/srstrack/placed.def", "build/srstrack/synth/srstrack.v"]

[[fault]]
name    = "ungated_flops"
build   = "make -f tests/faults/plant.mk plant-ungate_flops PLANT_DB=build/srstrack/placed.odb THREADS=4"
command = "make gated-share -o build/srstrack/placed.odb THREADS=4"
says    = "FAIL: gated share below the limit"
needs   = ["build/srstrack/placed.odb"]

[[fault]]
name    = "skipped_scan_flop"
build   = "python3 tests/faults/skip_scan_flop.py build/srstrack/placed.v"
command = "make scan-check -o place THREADS=4"
says    = "15 passed, 1 failed"
needs   = ["build/srstrack/placed.def", "build/srstrack/placed.v"]

# The release 2.0 stitching: chain 15 changes clock with no lockup latch.
[[fault]]
name    = "scan_crossing_without_latch"
build   = "python3 tests/faults/remove_lockup.py build/srstrack/placed.def build/srstrack/placed.v"
command = "make scan-check -o place THREADS=4"
says    = "without a lockup latch"
needs   = ["build/srstrack/placed.def", "build/srstrack/placed.v"]

# The spare clusters of the core's west half removed
[[fault]]
name    = "spares_removed_from_one_half"
build   = "make -f tests/faults/plant.mk plant-drop_spares PLANT_DB=build/srstrack/placed.odb THREADS=4"
command = "make check-floorplan -o build/srstrack/placed.odb THREADS=4"
says    = "holds no spare cluster"
needs   = ["build/srstrack/placed.odb", "build/srstrack/placed.def", "build/srstrack/synth/srstrack.v"]

[[fault]]
name    = "slow_clock_root"
build   = "make -f tests/faults/plant.mk plant-slow_clock_root PLANT_DB=build/srstrack/cts.odb THREADS=4"
command = "make check-clock-tree -o build/srstrack/cts.odb THREADS=4"
says    = "faults against 380.0 ps insertion"
needs   = ["build/srstrack/cts.odb"]

[[fault]]
name    = "router_markers"
build   = "python3 tests/faults/set_figure.py build/srstrack/route.rpt router_markers_signal 3"
command = "make route-check -o build/srstrack/final/srstrack.def THREADS=4"
says    = "FAIL: router_markers_signal 3"

[[fault]]
name    = "hold_violation"
build   = "python3 tests/faults/set_figure.py build/srstrack/finish.rpt hold_wns_ff_ps -2.6"
command = "make route-check -o build/srstrack/final/srstrack.def THREADS=4"
says    = "FAIL: hold_wns_ff_ps -2.6 ps"

[[fault]]
name    = "slvt_overuse"
build   = "make -f tests/faults/plant.mk plant-swap_vt PLANT_DB=build/srstrack/final/srstrack.odb PLANT_FROM=R PLANT_TO=SL PLANT_SHARE=0.10 THREADS=4"
command = "make vt-mix -o build/srstrack/final/srstrack.def THREADS=4"
says    = "FAIL: Vt mix"
needs   = ["build/srstrack/final/srstrack.odb"]

[[fault]]
name    = "swapped_output_gate"
build   = "python3 tests/faults/swap_gate.py build/srstrack/final/srstrack.v"
command = "make equivalence -o build/srstrack/final/srstrack.def THREADS=4"
says    = "final: exit 1"
needs   = ["build/srstrack/final/srstrack.v", "build/srstrack/synth/srstrack.v"]

[[fault]]
name    = "control_without_reset"
patch   = "tests/faults/control_without_reset.patch"
command = "make xcheck THREADS=4"
says    = "XCHECK FAIL"

[[fault]]
name    = "missing_hold_figure"
build   = "sed -i '/^hold_wns_ff_ps/d' build/srstrack/finish.rpt"
command = "make route-check -o build/srstrack/final/srstrack.def THREADS=4"
says    = "FAIL: no figure hold_wns_ff_ps"

# Faults of the root clock gate's checks (release 2.0)

[[fault]]
name    = "root_gate_held_open"
patch   = "tests/faults/root_gate_held_open.patch"
command = "make root-gate-idle-edges THREADS=4"
says    = "edges at core_gated_clk with the gate closed"

[[fault]]
name    = "skid_wake_cut"
patch   = "tests/faults/skid_wake_cut.patch"
command = "make root-gate-lockstep THREADS=4"
says    = "port mismatches"

[[fault]]
name    = "wake_not_quiet"
patch   = "tests/faults/wake_not_quiet.patch"
command = "make root-gate-wake THREADS=4"
says    = "gate closing with the estimate still held"

[[fault]]
name    = "settled_without_reset"
patch   = "tests/faults/settled_without_reset.patch"
command = "make xcheck THREADS=4"
says    = "core_clock_enable is x"

# Faults of the resets across the clock crossing (release 2.3)

[[fault]]
name    = "crossing_released_early"
patch   = "tests/faults/crossing_released_early.patch"
command = "make reset-crossing THREADS=4"
says    = "SLOT reads 574 after the strobe, expected 1"

[[fault]]
name    = "load_kept_across_fabric_reset"
patch   = "tests/faults/load_kept_across_fabric_reset.patch"
command = "make reset-crossing THREADS=4"
says    = "SLOT reads 600 after the strobe while SLOT_LOAD reads 0, expected 2"

[[fault]]
name    = "no_control_wait"
patch   = "tests/faults/no_control_wait.patch"
command = "make reset-crossing THREADS=4"
says    = "ingress_tready rose while ahb_hclk was stopped"

[[fault]]
name    = "answer_holds_gate_open"
patch   = "tests/faults/answer_holds_gate_open.patch"
command = "make reset-crossing THREADS=4"
says    = "root gate closed at 0 of"

# REVISION reading release 2.2's value
[[fault]]
name    = "revision_reads_0x22"
build   = "sed -i \"s/REVISION          = 8'h23;/REVISION          = 8'h22;/\" rtl/ahb_regs.sv && grep -q \"8'h22;\" rtl/ahb_regs.sv"
command = "make revision-bench THREADS=4"
says    = "REVISION reads 00000022, expected 00000023"

# Fault of the netlist bench (make netlist-bench, outside make signoff).
# Two egress bits swap drivers in the synthesized netlist, and the logs of
# earlier runs are removed, so that every run is made anew on it.
[[fault]]
name    = "swapped_egress_bits_in_netlist"
build   = "python3 tests/faults/swap_output_bits.py build/srstrack/synth/srstrack.v 'egress_tdata[0]' 'egress_tdata[1]' && rm -rf build/netlist_bench/synth"
command = "make -j 4 netlist-bench-synth -o build/srstrack/synth/srstrack.v THREADS=4"
says    = "runs fail on the synth netlist"
needs   = ["build/srstrack/synth/srstrack.v"]

# Fault of the spare isolation check, which the equivalence step runs before
# its proof. A spare buffer's output is wired to a kept inverter's input in
# the final netlist, and the proof's copy of the netlist drops every spare.
[[fault]]
name    = "spare_drives_functional_pin"
build   = "python3 tests/faults/spare_drives_pin.py build/srstrack/final/srstrack.v"
command = "make equivalence -o build/srstrack/final/srstrack.def THREADS=4"
says    = "FAIL: spare output net"
needs   = ["build/srstrack/final/srstrack.v", "build/srstrack/synth/srstrack.v"]
