# ----------------------------------------------------------------------------
# setup.tcl  Settings of the srstrack level
# ----------------------------------------------------------------------------

set design    srstrack
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS corner (0.63 V, 100 C). RVT and LVT serve synthesis, and SLVT joins in
# layout for repair only.
proc corner_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}

set synth_flavours  {R L}
set layout_flavours {R L SL}
set macro_masters   {fakeram_256x128 fakeram_256x64}
set macro_libs      [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $layout_flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Small cells crowd the pins of ASAP7 rows. DFFHQx4 and the other flops
# listed have no scan twin, and the only clock gate is ICGx2 in LVT.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8*
  ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL
}
set clock_gate_master ICGx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL: a 3:2 core that the frozen netlist
# filled to 62%, with its margin. The chip plans around these numbers.
set utilization   0.62
set aspect        1.5
set core_margin   2.16
set die_width     241.488
set die_height    162.54
set site_width    0.054
set row_height    0.27

# Macro row along the north edge, west to east. Each column is a list of
# {master bank role} from the bottom up. The left column of each pair turns
# its pins east, the right one west, so that every pair shares a channel.
set macro_columns {
  {{fakeram_256x128 0 accumulator}}
  {{fakeram_256x128 0 state}}
  {{fakeram_256x64 1 state} {fakeram_256x64 0 state}}
  {{fakeram_256x128 1 state}}
  {{fakeram_256x128 1 accumulator}}
  {{fakeram_256x128 2 accumulator}}
  {{fakeram_256x128 2 state}}
  {{fakeram_256x64 2 state} {fakeram_256x64 3 state}}
  {{fakeram_256x128 3 state}}
  {{fakeram_256x128 3 accumulator}}
}
set channel_width 10.044
set macro_pitch_y 0.048

# Bank index and role are read from the macro's instance name.
set bank_pattern        {bank[^0-9]*([0-9]+)}
set accumulator_pattern {acc}

# Rows keep this far from macros. The channels get no rows, because no M9
# strap would feed them, and their buffers stand at the mouths.
set halo_x 5.40
set halo_y 2.16

# soft blockage reaching below each channel
set channel_mouth 5.4

set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_h M4
set pin_layer_v M5
set west_pins   {ingress_*}
set east_pins   {egress_*}
set south_pins  {ahb_* slot_strobe core_clk core_rst_n ahb_hclk ahb_hresetn scan_*}
set middle_pin  core_clk

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------

# The root gate and the always-on branch's head buffer stand in the lowest
# row beside the core_clk pin, each with a buffer beside it that drives its
# branch. An ICGx2 that drove the run to the die's centre itself took about
# 120 ps at SS.
set always_on_head always_on_head.buffer
set entry_buffer   BUFx16f_ASAP7_75t_L
set entry_gap      0.216

# ----------------------------------------------------------------------------
# Layers and power grid
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set top_signal    M7

# Resistance of the thick layers, which the platform leaves out.
set thick_layer_rc {M8 8.4e-3 M9 8.9e-3}

# M9 straps alternate VDD and VSS every 2.7 um, each with stacks down to the
# rails and to the macro pins below it.
set rail_width    0.018
set strap_width   1.6
set strap_spacing 1.1
set strap_pitch   5.4
set cut_pitch_top 0.114

# Under the macro row's logic, every rail has an M8 strap of its own net
# above it, so that the stacks of both nets pass through their own metal.
set upper_width   0.22
set upper_spacing 0.05
set upper_pitch   0.54
set upper_offset  0.54

# Over the macro row, M8 straps lie on the macros' M4 supply pins, which
# alternate VSS and VDD every 0.384 um from the macro's lower edge. Every
# macro stands on the same 0.768 um phase, so that one set of straps
# matches all of them.
set pin_pitch     0.768
set pin_offsets   {VSS 0.048 VDD 0.432}
set band_width    0.34
set band_cuts     {13 3}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       16
set scan_twins        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master     DLLx1_ASAP7_75t_R
set sync_first_stage  *first_stage*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.70

# Global placement alone left the egress FIFO spread under the macro row
# and the ingress skid registers 150 um from their pins. Regions at the west
# and east edges hold each of those units' cells, named or given by their
# loads, at 60 to 70% of their area while the cells are placed globally.
set unit_regions {
  ingress     {2.16 2.16 8.64 74.25}
  egress      {220.914 2.16 239.328 74.25}
}

# The root gate's enable is timed against the gate's clock, which has no
# tree latency, so clock_control and the enable's fan-in stand in a region
# beside the clock entry. The ingress count and drop registers leave the
# ingress region for it.
set entry_region  {116.694 2.16 124.794 5.4}
set entry_members clock_control.*

# SLVT may reach 28% of the cells. Placement leaves it a point below, for
# the clock tree and later repair, and takes back only cells with slack.
set slvt_limit    0.28
set slvt_cap      0.27
set slvt_margin   20
