# ----------------------------------------------------------------------------
# srstrack_sram_gate.toml  Sign-off of the block with SRAM clock gates
# ----------------------------------------------------------------------------

include = ["signoff/srstrack.limits.toml", "signoff/srstrack.power.toml", "signoff/srstrack_sram_gate.frozen.toml"]
design  = "$build/srstrack/sram_gate/design.json"
patience = 3

# build folder, given by make as -D build=FOLDER
[vars]
build = "build"

# The design file and the netlist are those of the patched RTL, which make
# writes from eco/sram_gate.patch.
[files]
synth = "$build/srstrack/sram_gate/synth/srstrack.v"
def   = "$build/srstrack/sram_gate/layout/srstrack.def"
gds   = "$build/srstrack/sram_gate/layout/srstrack.gds"

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The [frozen] table, which names what the ECO may change, stands in
# signoff/srstrack_sram_gate.frozen.toml.

# The Vt-swap ECO's leakage goal holds with twelve gates and twelve enable
# buffers in and five clock buffers out.
[[goal]]
figure = "leakage_power_mw"
max    = 1.690

[[goal]]
figure = "cell_leakage_mw"
value  = "leakage_power_mw - 1.547"

# Full-load power may not rise above release 1.0's (111.4 mW, run r09).
[[goal]]
figure = "power_mw"
max    = 111.4

# Macro power at full load may not rise above release 1.0's (69.0 mW, run
# r09), since each macro is now clocked only when it is accessed.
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
# Faults of the own checks
# ----------------------------------------------------------------------------

# Each check reads the copy's build as it stands, with the ECO's DEF or the
# views' stamp named to make with -o so that neither is redone. Views that
# are not built yet are written once. Their work folder is made first,
# since the stamp's rule, which -o skips, would make it. The idle-power
# fault runs its workload and power windows again on the damaged netlist,
# which takes about ten minutes.

[[fault]]
name    = "dropped_abstract_pin"
build   = "mkdir -p build/srstrack/views_work && make views -o build/srstrack/views_work/views.sha THREADS=4 && python3 tests/faults/drop_lef_pin.py build/srstrack/views/srstrack.lef 'ingress_tdata[0]'"
command = "mkdir -p build/srstrack/views_work && make views-check -o build/srstrack/views_work/views.sha THREADS=4"
says    = "srstrack.lef lacks 1 ports of the netlist"
needs   = ["build/srstrack/views/*", "build/srstrack/sram_gate/layout/srstrack.odb", "build/srstrack/sram_gate/layout/srstrack.v",
           "build/srstrack/sram_gate/layout/srstrack.ss.spef", "build/srstrack/sram_gate/layout/srstrack.ff.spef"]

[[fault]]
name    = "shifted_model_arc"
build   = "python3 tests/faults/shift_lib_arc.py build/srstrack/handoff/srstrack.ss.lib ingress_tvalid setup_rising 50"
command = "make handoff-timing -o build/srstrack/handoff/SHA256SUMS -o build/srstrack/views_work/srstrack.func.sdc THREADS=4"
says    = "ingress_tvalid differs by -50.0 ps"
needs   = ["build/srstrack/handoff/*", "build/srstrack/views_work/srstrack.func.sdc"]

[[fault]]
name    = "sram_gates_open_in_rtl"
build   = "make -f tests/faults/plant_sram_gate.mk plant-open-sram-gates THREADS=4"
command = "make sram-clock-edges -o build/srstrack/sram_gate/design.json THREADS=4"
says    = "SRAM clock check failed"
needs   = ["build/srstrack/sram_gate/design.json"]

[[fault]]
name    = "sram_gate_enables_tied_high"
build   = "make -f tests/faults/plant_sram_gate.mk plant-tie-sram-enables"
command = "make sram-clock-edges-netlist -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "SRAM clock check failed"
needs   = ["build/srstrack/sram_gate/layout/srstrack.v", "build/srstrack/sram_gate/layout/srstrack.def"]

[[fault]]
name    = "sram_gates_held_open"
build   = "make -f tests/faults/plant_sram_gate.mk plant-tie-sram-enables"
command = "make sram-gate-idle-power -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "FAIL: whole-block idle power is"
needs   = ["build/srstrack/sram_gate/layout/srstrack.v", "build/srstrack/sram_gate/layout/srstrack.def", "build/srstrack/sram_gate/layout/srstrack.ss.spef", "build/srstrack/sram_gate/idle/*"]

[[fault]]
name    = "sram_gate_test_enables_tied_low"
build   = "make -f tests/faults/plant_sram_gate.mk plant-tie-sram-test-enables"
command = "make sram-gate-scan -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "SRAM SCAN FAIL"
needs   = ["build/srstrack/sram_gate/layout/srstrack.v", "build/srstrack/sram_gate/layout/srstrack.def"]

[[fault]]
name    = "late_macro_clock_hold"
build   = "make -f tests/faults/plant.mk plant-slow_macro_clock PLANT_DB=build/srstrack/sram_gate/layout/srstrack.odb THREADS=4"
command = "make sram-gate-hold -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "macro input pins miss hold"
needs   = ["build/srstrack/sram_gate/layout/srstrack.odb", "build/srstrack/sram_gate/layout/srstrack.ff.spef"]

[[fault]]
name    = "late_macro_clock_arrival"
build   = "make -f tests/faults/plant.mk plant-slow_macro_clock PLANT_DB=build/srstrack/sram_gate/layout/srstrack.odb THREADS=4"
command = "make sram-gate-arrivals -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "macro clock pins come more than 5.0 ps later at FF"
needs   = ["build/srstrack/sram_gate/layout/srstrack.odb", "build/srstrack/sram_gate/layout/srstrack.ss.spef", "build/srstrack/sram_gate/layout/srstrack.ff.spef", "build/srstrack/sram_gate/layout/arrivals_before_*"]

[[fault]]
name    = "slow_clock_root_after_gates"
build   = "make -f tests/faults/plant.mk plant-slow_clock_root PLANT_DB=build/srstrack/sram_gate/layout/srstrack.odb THREADS=4"
command = "make sram-gate-clock-tree -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "faults against 380.0 ps insertion"
needs   = ["build/srstrack/sram_gate/layout/srstrack.odb", "build/srstrack/sram_gate/layout/srstrack.ss.spef", "build/srstrack/sram_gate/layout/srstrack.ff.spef"]

[[fault]]
name    = "frozen_table_short"
build   = "sed -i '/clkbuf_3_3__f_core_clk/d' signoff/srstrack_sram_gate.frozen.toml"
command = "make sram-gate-frozen-check -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "differs from the layout's"
needs   = ["build/srstrack/sram_gate/layout/edit.rpt", "build/srstrack/sram_gate/layout/changed_nets.txt"]

[[fault]]
name    = "swapped_gate_after_sram_gates"
build   = "python3 tests/faults/swap_gate.py build/srstrack/sram_gate/layout/srstrack.v"
command = "make sram-gate-equivalence -o build/srstrack/sram_gate/layout/srstrack.def -o build/srstrack/sram_gate/synth/srstrack.v THREADS=4"
says    = "sram_gate_final: exit 1"
needs   = ["build/srstrack/sram_gate/layout/srstrack.v", "build/srstrack/sram_gate/synth/srstrack.v", "build/srstrack/synth/srstrack.v"]

[[fault]]
name    = "rvt_shortfall_after_gates"
build   = "make -f tests/faults/plant.mk plant-swap_vt PLANT_DB=build/srstrack/sram_gate/layout/srstrack.odb PLANT_FROM=R PLANT_TO=L PLANT_SHARE=0.35 THREADS=4"
command = "make sram-gate-vt-mix -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "FAIL: Vt mix"
needs   = ["build/srstrack/sram_gate/layout/srstrack.odb"]

[[fault]]
name    = "ungated_flops_after_gates"
build   = "make -f tests/faults/plant.mk plant-ungate_flops PLANT_DB=build/srstrack/sram_gate/layout/srstrack.odb THREADS=4"
command = "make sram-gate-gated-share -o build/srstrack/sram_gate/layout/srstrack.def THREADS=4"
says    = "FAIL: gated share below the limit"
needs   = ["build/srstrack/sram_gate/layout/srstrack.odb"]
