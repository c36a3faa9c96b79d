// ============================================================================
// reset_copy.sv : registered reset copy for one unit
// ============================================================================

// Every copy has the same input, so synthesis would merge them into one flop
// that drives the whole strip. The kept hierarchy holds each copy apart.
(* keep_hierarchy *)
module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

endmodule
