// ----------------------------------------------------------------------------
// sram_taps.svh  Pins of the twelve SRAM macros
// ----------------------------------------------------------------------------

// SRAM_ROOT names the design instance. With GATE_NETLIST the macros are
// found under their flat netlist names, whose escapes end at the space
// before each pin name.
`define SRAM_TAP(index, path) \
  assign macro_clk[index]  = path .clk; \
  assign macro_ce[index]   = path .ce_in; \
  assign macro_we[index]   = path .we_in; \
  assign macro_addr[index] = path .addr_in; \
  assign macro_wd[index]   = 128'(path .wd_in); \
  assign macro_rd[index]   = 128'(path .rd_out);

`ifdef GATE_NETLIST
  `SRAM_TAP(0,  `SRAM_ROOT.\gen_bank[0].bank.state_low.macro )
  `SRAM_TAP(1,  `SRAM_ROOT.\gen_bank[0].bank.state_high.macro )
  `SRAM_TAP(2,  `SRAM_ROOT.\gen_bank[0].bank.accumulator.macro )
  `SRAM_TAP(3,  `SRAM_ROOT.\gen_bank[1].bank.state_low.macro )
  `SRAM_TAP(4,  `SRAM_ROOT.\gen_bank[1].bank.state_high.macro )
  `SRAM_TAP(5,  `SRAM_ROOT.\gen_bank[1].bank.accumulator.macro )
  `SRAM_TAP(6,  `SRAM_ROOT.\gen_bank[2].bank.state_low.macro )
  `SRAM_TAP(7,  `SRAM_ROOT.\gen_bank[2].bank.state_high.macro )
  `SRAM_TAP(8,  `SRAM_ROOT.\gen_bank[2].bank.accumulator.macro )
  `SRAM_TAP(9,  `SRAM_ROOT.\gen_bank[3].bank.state_low.macro )
  `SRAM_TAP(10, `SRAM_ROOT.\gen_bank[3].bank.state_high.macro )
  `SRAM_TAP(11, `SRAM_ROOT.\gen_bank[3].bank.accumulator.macro )
`else
  `SRAM_TAP(0,  `SRAM_ROOT.gen_bank[0].bank.state_low.macro)
  `SRAM_TAP(1,  `SRAM_ROOT.gen_bank[0].bank.state_high.macro)
  `SRAM_TAP(2,  `SRAM_ROOT.gen_bank[0].bank.accumulator.macro)
  `SRAM_TAP(3,  `SRAM_ROOT.gen_bank[1].bank.state_low.macro)
  `SRAM_TAP(4,  `SRAM_ROOT.gen_bank[1].bank.state_high.macro)
  `SRAM_TAP(5,  `SRAM_ROOT.gen_bank[1].bank.accumulator.macro)
  `SRAM_TAP(6,  `SRAM_ROOT.gen_bank[2].bank.state_low.macro)
  `SRAM_TAP(7,  `SRAM_ROOT.gen_bank[2].bank.state_high.macro)
  `SRAM_TAP(8,  `SRAM_ROOT.gen_bank[2].bank.accumulator.macro)
  `SRAM_TAP(9,  `SRAM_ROOT.gen_bank[3].bank.state_low.macro)
  `SRAM_TAP(10, `SRAM_ROOT.gen_bank[3].bank.state_high.macro)
  `SRAM_TAP(11, `SRAM_ROOT.gen_bank[3].bank.accumulator.macro)
`endif

// Name and data width of each tap
function automatic string sram_name(int index);
  string kinds [3] = '{"state_low", "state_high", "accumulator"};
  return $sformatf("gen_bank[%0d].bank.%s", index / 3, kinds[index % 3]);
endfunction

// name padded to the width of the longest, for tables
function automatic string sram_column(int index);
  string name = sram_name(index);
  while (name.len() < 28) name = {name, " "};
  return name;
endfunction

function automatic int sram_width(int index);
  return index % 3 == 1 ? 64 : 128;
endfunction
