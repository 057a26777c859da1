# ----------------------------------------------------------------------------
# srstrack.func.sdc  Functional mode constraints, in ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 709  [get_ports core_clk]
create_clock -name ahb_hclk -period 2000 [get_ports ahb_hclk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_hclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional mode, which selects D at every scan flop
# and leaves the clock gates to their own enables. The layout flow may set
# sdc_scan_en_free so that repair also sees the shift paths.
if {![info exists ::sdc_scan_en_free] || !$::sdc_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# and chain 15 ends on the ahb_hclk flops, behind a lockup latch. The ports carry no function in
# this mode but keep 40% of the period outside, the share they get in shift
# mode, so that they stay timed in both modes. scan_en counts from core_clk
# alone, which also bounds its crossing into the ahb_hclk flops when the
# layout leaves it free.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  if {$chain < 15} { lappend core_scan_out "scan_out\[$chain\]" }
}

set_input_delay  {*}$core   -max 284 [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core   -min 0   [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core   -max 284 [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0   [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ahb_hclk
# ----------------------------------------------------------------------------

# Every crossing passes a two-stage synchronizer or a handshake whose data
# is held while the request is open. Each is bounded by one period of its
# destination clock, and hold between the asynchronous clocks is not checked.
# The bound also takes the path from chain 15's lockup latch into its first
# ahb_hclk flop, which carries nothing while scan_en is low. Shift mode
# times that path without an exception.
set_max_delay 709  -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# Each reset also enters the other domain's synchronizer straight from its
# port, after the budget of its own interface. Those paths get that budget
# and one period of the destination clock.
set_max_delay 1609 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
set_max_delay 2100 -ignore_clock_latency -from [get_ports core_rst_n]  -to [get_clocks ahb_hclk]

# The clocks are asynchronous, so hold between them means nothing.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
