// ============================================================================
// sched.sv : round-robin choice of the next detector row
// ============================================================================

module sched
  import mullion_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dims_t                 dims,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  frame_open,

  input  row_t  [LAYERS-1:0]    wr_row,
  input  word_t [LAYERS-1:0]    wr_word,

  output logic                  next_valid,
  output layer_t                next_layer,
  output row_t                  next_row,
  output slot_t                 next_window_slot,
  output score_slot_t           next_score_slot,
  output col_t                  next_width,
  output word_t                 next_words,
  output logic                  next_tested,
  output logic                  next_closes,
  input  logic                  next_take,

  output row_t  [LAYERS-1:0]    pending_row,
  output logic                  all_given,
  output logic                  active
);

  // First scored row, and first row r whose pass also tests row r - 1
  localparam int FIRST_ROW    = 3;
  localparam int FIRST_TESTED = 9;

  // Cycles after the frame is opened in which no row is chosen, so that the
  // write progress of the previous frame has left the input registers.
  localparam int SETTLE = 4;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic open_q;
  logic enable_q;
  logic all_given_q;

  always_ff @(posedge clk) begin
    open_q   <= frame_open && !rst;
    enable_q <= rst || frame_open || open_q || !all_given_q;
  end

  logic sched_clk;

  clock_gate u_cg_sched (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  // --------------------------------------------------------------------------
  // Write progress
  // --------------------------------------------------------------------------

  row_t  [LAYERS-1:0] wr_row_q;
  word_t [LAYERS-1:0] wr_word_q;

  always_ff @(posedge sched_clk) begin
    wr_row_q  <= wr_row;
    wr_word_q <= wr_word;
  end

  // --------------------------------------------------------------------------
  // Per-layer row counters
  // --------------------------------------------------------------------------

  // target_q is the next row to hand over plus 3, the last image row that it
  // needs. slot_q and score_slot_q follow it as (row - 3) mod 17 and
  // row mod 3, so that no modulo is taken.
  row_t        [LAYERS-1:0] target_q;
  slot_t       [LAYERS-1:0] slot_q;
  score_slot_t [LAYERS-1:0] score_slot_q;
  logic        [LAYERS-1:0] done_q;
  logic        [LAYERS-1:0] ready_q;
  logic        [LAYERS-1:0] tested_q;
  logic        [LAYERS-1:0] closes_q;
  logic        [SETTLE-1:0] settle_q;

  logic        [LAYERS-1:0] done_next;
  logic        [LAYERS-1:0] ready_next;
  logic        [LAYERS-1:0] tested_next;
  logic        [LAYERS-1:0] closes_next;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [10:0] target;
      logic [10:0] height;
      logic        complete;

      target   = {1'b0, target_q[layer]};
      height   = {1'b0, dims.height[layer]};
      complete = (wr_row_q[layer] > target_q[layer])
              || (wr_row_q[layer] == target_q[layer] && wr_word_q[layer] == dims.words[layer]);

      done_next[layer]   = target >= height;
      ready_next[layer]  = !done_next[layer] && complete;
      tested_next[layer] = target >= 11'(FIRST_TESTED + 3) && target + 11'd5 <= height;
      closes_next[layer] = target + 11'd5 >= height;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin choice
  // --------------------------------------------------------------------------

  layer_t last_q;
  logic   pick_found;
  layer_t pick_layer;

  always_comb begin
    pick_found = 1'b0;
    pick_layer = '0;
    for (int step = 1; step <= LAYERS; step++) begin
      int     index;
      layer_t layer;

      index = int'(last_q) + step;
      layer = layer_t'((index >= LAYERS) ? index - LAYERS : index);
      if (!pick_found && ready_q[layer]) begin
        pick_found = 1'b1;
        pick_layer = layer;
      end
    end
  end

  logic pick;

  assign pick = pick_found && !next_valid && settle_q == '0;

  // --------------------------------------------------------------------------
  // Counters and the row slot
  // --------------------------------------------------------------------------

  always_ff @(posedge sched_clk) begin
    if (rst || open_q) begin
      target_q         <= {LAYERS{row_t'(FIRST_ROW + 3)}};
      slot_q           <= '0;
      score_slot_q     <= '0;
      done_q           <= '0;
      ready_q          <= '0;
      tested_q         <= '0;
      closes_q         <= '0;
      settle_q         <= rst ? '0 : '1;
      last_q           <= layer_t'(LAYERS - 1);
      next_valid       <= 1'b0;
      next_layer       <= '0;
      next_row         <= '0;
      next_window_slot <= '0;
      next_score_slot  <= '0;
      next_width       <= '0;
      next_words       <= '0;
      next_tested      <= 1'b0;
      next_closes      <= 1'b0;
      pending_row      <= {LAYERS{row_t'(FIRST_ROW)}};
      all_given_q      <= !open_q;
    end else begin
      done_q   <= done_next;
      ready_q  <= ready_next;
      tested_q <= tested_next;
      closes_q <= closes_next;
      settle_q <= settle_q << 1;

      for (int layer = 0; layer < LAYERS; layer++) begin
        if (next_valid && next_layer == layer_t'(layer)) begin
          pending_row[layer] <= next_row;
        end else begin
          pending_row[layer] <= target_q[layer] - row_t'(3);
        end
      end

      all_given_q <= (&done_q) && !next_valid;

      if (next_take) begin
        next_valid <= 1'b0;
      end

      if (pick) begin
        target_q[pick_layer]     <= target_q[pick_layer] + row_t'(1);
        slot_q[pick_layer]       <= (slot_q[pick_layer] == slot_t'(SLOTS - 1)) ? '0 : slot_q[pick_layer] + slot_t'(1);
        score_slot_q[pick_layer] <= (score_slot_q[pick_layer] == 2'd2) ? '0 : score_slot_q[pick_layer] + 2'd1;
        last_q                   <= pick_layer;
        next_valid               <= 1'b1;
        next_layer               <= pick_layer;
        next_row                 <= target_q[pick_layer] - row_t'(3);
        next_window_slot         <= slot_q[pick_layer];
        next_score_slot          <= score_slot_q[pick_layer];
        next_width               <= dims.width[pick_layer];
        next_words               <= dims.words[pick_layer];
        next_tested              <= tested_q[pick_layer];
        next_closes              <= closes_q[pick_layer];
      end
    end
  end

  assign all_given = all_given_q;

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  // A row on offer, a ready layer or the settle count. The row counters and
  // flags settle within two edges of the last of these. A write grant wakes
  // the unit from the top, since the write progress moves without it.
  assign active = next_valid || (|ready_q) || (settle_q != '0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pick && next_take));
    end
  end

endmodule
