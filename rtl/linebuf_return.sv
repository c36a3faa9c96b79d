// ============================================================================
// linebuf_return.sv : one bank's stage of one reader's chained read return
// ============================================================================
//
// Each reader's read data passes along the strip from bank to bank. A stage
// adds its bank's read register to the word that enters from the
// neighbouring bank, so that one 256-bit bus of each reader crosses any point
// of the strip, where a central select would take the read data of every
// bank to one place. The stage is kept as a module so that synthesis cannot
// rebalance a chain into a tree that pairs distant banks.
//
// The select register is the one that a central select would hold for this
// bank: it is set two cycles after the grant, when the bank's read register
// holds the word.

(* keep_hierarchy *)
module linebuf_return
  import mullion_pkg::*;
#(
  parameter int MACRO   = 0,
  parameter bit CHAINED = 1'b1
)(
  input  logic       return_clk,
  input  macro_t     read_macro,
  input  word_data_t rdata,
  // The first stage of a chain has nothing to add to its word
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_data_t chain_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output word_data_t chain_out
);

  logic select_q;

  always_ff @(posedge return_clk) begin
    select_q <= (read_macro == macro_t'(MACRO));
  end

  if (CHAINED) begin : g_chained
    assign chain_out = chain_in | (select_q ? rdata : '0);
  end else begin : g_first
    assign chain_out = select_q ? rdata : '0;
  end

endmodule
