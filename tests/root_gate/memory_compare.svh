// ----------------------------------------------------------------------------
// memory_compare.svh  SRAM contents of two copies, row by row
// ----------------------------------------------------------------------------

// DESIGN_ROOT and REFERENCE_ROOT name the two instances. Each bank's
// function compares its three macros and reports the first rows that differ.
`define MEMORY_ROWS(root, bank_index, kind) root.gen_bank[bank_index].bank.kind.macro.memory

int memory_rows_differing;
int memory_reports;

for (genvar bank_index = 0; bank_index < 4; bank_index++) begin : gen_memory_compare
  function automatic int compare_bank();
    string kinds [3] = '{"state_low", "state_high", "accumulator"};
    logic [127:0] design_row;
    logic [127:0] reference_row;
    int differing = 0;

    for (int kind = 0; kind < 3; kind++) begin
      for (int row = 0; row < 256; row++) begin
        case (kind)
          0: begin
            design_row    = `MEMORY_ROWS(`DESIGN_ROOT, bank_index, state_low)[row];
            reference_row = `MEMORY_ROWS(`REFERENCE_ROOT, bank_index, state_low)[row];
          end
          1: begin
            design_row    = 128'(`MEMORY_ROWS(`DESIGN_ROOT, bank_index, state_high)[row]);
            reference_row = 128'(`MEMORY_ROWS(`REFERENCE_ROOT, bank_index, state_high)[row]);
          end
          default: begin
            design_row    = `MEMORY_ROWS(`DESIGN_ROOT, bank_index, accumulator)[row];
            reference_row = `MEMORY_ROWS(`REFERENCE_ROOT, bank_index, accumulator)[row];
          end
        endcase
        if (design_row !== reference_row) begin
          differing++;
          memory_reports++;
          if (memory_reports <= 20) begin
            $display("LOCKSTEP ERROR: memory gen_bank[%0d].bank.%s row %0d: design %0h reference %0h",
                     bank_index, kinds[kind], row, design_row, reference_row);
          end
        end
      end
    end
    return differing;
  endfunction
end

function automatic void compare_memories();
  memory_rows_differing = gen_memory_compare[0].compare_bank() + gen_memory_compare[1].compare_bank()
                          + gen_memory_compare[2].compare_bank() + gen_memory_compare[3].compare_bank();
  $display("LOCKSTEP memories: 12 macros, %0d rows compared, %0d differ", 12 * 256, memory_rows_differing);
endfunction
