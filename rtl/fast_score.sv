// ============================================================================
// fast_score.sv : 9-of-16 segment score of one pixel
// ============================================================================

module fast_score
  import mullion_pkg::*;
(
  input  logic             clk,
  input  logic [7:0]       center,
  input  logic [15:0][7:0] circle,
  output logic [7:0]       score
);

  localparam int ARCS = 16;

  // --------------------------------------------------------------------------
  // Stage 1 : differences and pair minima
  // --------------------------------------------------------------------------

  // Every difference is taken less one and clamped at zero. Both operations
  // commute with min and max, so the maximum of the arc minima is already
  // min(max(M - 1, 0), 255) and no decrement is left for the last stage.
  // The bright difference rises with the pixel and the dark one falls, so
  // the pair compares run on the circle pixels beside the subtractors and
  // only pick a difference. The centre, which fans out to every pair, then
  // meets no compare.
  logic [ARCS-1:0][7:0] bright;
  logic [ARCS-1:0][7:0] dark;
  logic [ARCS-1:0]      rising;

  always_comb begin
    for (int i = 0; i < ARCS; i++) begin
      logic [8:0] bright_sum;
      logic [8:0] dark_sum;

      bright_sum = {1'b0, circle[i]} + {1'b0, ~center};
      dark_sum   = {1'b0, center} + {1'b0, ~circle[i]};
      bright[i]  = bright_sum[8] ? bright_sum[7:0] : 8'd0;
      dark[i]    = dark_sum[8] ? dark_sum[7:0] : 8'd0;
      rising[i]  = circle[i] < circle[(i + 1) % ARCS];
    end
  end

  function automatic logic [7:0] min8(logic [7:0] a, logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] max8(logic [7:0] a, logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [ARCS-1:0][7:0] bright_pair_q;
  logic [ARCS-1:0][7:0] dark_pair_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ARCS; i++) begin
      bright_pair_q[i] <= rising[i] ? bright[i] : bright[(i + 1) % ARCS];
      dark_pair_q[i]   <= rising[i] ? dark[(i + 1) % ARCS] : dark[i];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 : arc minima
  // --------------------------------------------------------------------------

  // Runs of 4 and 8 from the pairs, then the 9-pixel arc from two runs of 8
  // that overlap by 7.
  logic [2*ARCS-1:0][7:0] arc_min;

  always_comb begin
    logic [ARCS-1:0][7:0] bright_four;
    logic [ARCS-1:0][7:0] dark_four;
    logic [ARCS-1:0][7:0] bright_eight;
    logic [ARCS-1:0][7:0] dark_eight;

    for (int i = 0; i < ARCS; i++) begin
      bright_four[i] = min8(bright_pair_q[i], bright_pair_q[(i + 2) % ARCS]);
      dark_four[i]   = min8(dark_pair_q[i], dark_pair_q[(i + 2) % ARCS]);
    end

    for (int i = 0; i < ARCS; i++) begin
      bright_eight[i] = min8(bright_four[i], bright_four[(i + 4) % ARCS]);
      dark_eight[i]   = min8(dark_four[i], dark_four[(i + 4) % ARCS]);
    end

    for (int i = 0; i < ARCS; i++) begin
      arc_min[i]        = min8(bright_eight[i], bright_eight[(i + 1) % ARCS]);
      arc_min[ARCS + i] = min8(dark_eight[i], dark_eight[(i + 1) % ARCS]);
    end
  end

  logic [2*ARCS-1:0][7:0] arc_min_q;

  always_ff @(posedge clk) begin
    arc_min_q <= arc_min;
  end

  // --------------------------------------------------------------------------
  // Stage 3 : maximum of 32 down to 4
  // --------------------------------------------------------------------------

  logic [3:0][7:0] partial_max;

  always_comb begin
    logic [15:0][7:0] level_one;
    logic [7:0][7:0]  level_two;

    for (int i = 0; i < 16; i++) begin
      level_one[i] = max8(arc_min_q[2 * i], arc_min_q[2 * i + 1]);
    end

    for (int i = 0; i < 8; i++) begin
      level_two[i] = max8(level_one[2 * i], level_one[2 * i + 1]);
    end

    for (int i = 0; i < 4; i++) begin
      partial_max[i] = max8(level_two[2 * i], level_two[2 * i + 1]);
    end
  end

  logic [3:0][7:0] partial_max_q;

  always_ff @(posedge clk) begin
    partial_max_q <= partial_max;
  end

  // --------------------------------------------------------------------------
  // Stage 4 : final maximum
  // --------------------------------------------------------------------------

  logic [7:0] score_q;

  always_ff @(posedge clk) begin
    score_q <= max8(max8(partial_max_q[0], partial_max_q[1]),
                    max8(partial_max_q[2], partial_max_q[3]));
  end

  assign score = score_q;

endmodule
