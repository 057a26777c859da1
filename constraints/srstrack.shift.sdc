# ----------------------------------------------------------------------------
# srstrack.shift.sdc  Scan shift mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# One tester clock shifts both domains at 200 MHz. It reaches the two clock
# pins with the same waveform, so the clocks are timed together.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ahb_hclk -period 5000 [get_ports ahb_hclk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high at the scan flops, which selects SI. The clock
# gates' test enables stay free. A gate whose enable is known to be high
# passes only the falling edge in a stock timer, because the cell model
# keeps its rising arc only while that condition is unknown.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% each
# way and their setup and hold checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input is driven by an RVT BUFx2, a mid-size buffer on the far side.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Outputs see one input pin and a short wire (5 fF). The egress and AHB-Lite
# ports cross a channel or a bus to their readers, so they see 10 fF.
set_load 5  [get_ports {ingress_tready scan_out[*]}]
set_load 10 [get_ports {egress_tvalid egress_tdata[*] egress_tlast}]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Outputs reach their readers with a sharp edge, well inside the 320 ps
# that the cells allow, so that a long wire to a port gets repaired.
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival ahb_hclk]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# ingress
set_input_delay  {*}$core -max 285 [get_ports {ingress_tvalid ingress_tdata[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ingress_tvalid ingress_tdata[*]}]
set_output_delay {*}$core -max 285 [get_ports ingress_tready]
set_output_delay {*}$core -min 0   [get_ports ingress_tready]

# egress
set_input_delay  {*}$core -max 355 [get_ports egress_tready]
set_input_delay  {*}$core -min 0   [get_ports egress_tready]
set_output_delay {*}$core -max 355 [get_ports {egress_tvalid egress_tdata[*] egress_tlast}]
set_output_delay {*}$core -min 0   [get_ports {egress_tvalid egress_tdata[*] egress_tlast}]

# slot strobe
set_input_delay  {*}$core -max 390 [get_ports slot_strobe]
set_input_delay  {*}$core -min 0   [get_ports slot_strobe]

# core_rst_n holds ingress_tready and egress_tvalid low directly, so it needs
# a short budget of its own.
set_input_delay  {*}$core -max 100 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0   [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# ahb_hclk interfaces
# ----------------------------------------------------------------------------

# AHB-Lite slave and ahb_hresetn
set_input_delay  {*}$fabric -max 900 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric -min 0   [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 900 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0   [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Every chain starts on a core_clk flop. Chains 0 to 14 end on one too,
# and chain 15 ends on the ahb_hclk flops, behind a lockup latch. The
# tester and the chip's pads and wires take 40% of the shift period on each
# side (2.0 ns), which leaves 3.0 ns for a port, a buffer tree and one flop.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  if {$chain < 15} { lappend core_scan_out "scan_out\[$chain\]" }
}

set_input_delay  {*}$core   -max 2000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core   -min 0    [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric -min 0    -add_delay [get_ports scan_en]
set_output_delay {*}$core   -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0    [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ahb_hclk
# ----------------------------------------------------------------------------

# Scan paths from core_clk into ahb_hclk, through chain 15's lockup latch,
# are timed as in one clock. Nothing shifts from ahb_hclk into core_clk, so
# the paths that way are functional ones, which carry nothing in shift
# mode. Their synchronizers sit on the later core tree, where hold would be
# missed by the difference of the two insertions, so they keep the
# functional bound.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
