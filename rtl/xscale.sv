// ============================================================================
// xscale.sv : cross-layer test, refinement and keypoint queues
// ============================================================================

module xscale
  import mullion_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dims_t                        dims,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         frame_open,

  input  logic      [LAYERS-1:0]       cq_head_valid,
  input  cand_t     [LAYERS-1:0]       cq_head,
  output logic      [LAYERS-1:0]       cq_pop,

  input  row_t      [LAYERS-1:0]       wr_row,
  input  word_t     [LAYERS-1:0]       wr_word,

  output logic                         xs_rd_req,
  output layer_t                       xs_rd_layer,
  output slot_t                        xs_rd_slot,
  output word_t                        xs_rd_word,
  input  logic                         xs_rd_gnt,
  input  logic                         xs_rd_valid,
  input  word_data_t                   xs_rd_data,

  output logic                         xs_item_valid,
  output layer_t                       xs_item_layer,
  output row_t                         xs_item_row,
  output col_t                         xs_item_col,
  input  logic                         drop_xs,

  output logic      [LAYERS-1:0]       kq_head_valid,
  output keypoint_t [LAYERS-1:0]       kq_head,
  input  logic      [LAYERS-1:0]       kq_pop,
  input  logic      [LAYERS-1:0]       drop_kq,

  output logic                         ev_cand_adjacent_drop,
  output logic                         ev_kq_overflow,
  output logic                         idle,
  output logic                         kp_push,
  output logic                         active
);

  localparam int WINDOW      = 9;
  localparam int POSITIONS   = 9;
  localparam int GUARD_DELAY = 6;

  localparam int KQ_DEPTH [LAYERS] = '{4, 4, 4, 8, 4, 8};

  // Circle offsets by index, clockwise from the top
  localparam int CIRCLE_DX [16] = '{0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3, -3, -3, -2, -1};
  localparam int CIRCLE_DY [16] = '{-3, -3, -2, -1, 0, 1, 2, 3, 3, 3, 2, 1, 0, -1, -2, -3};

  typedef enum logic [2:0] {
    IDLE,
    MAP,
    FETCH,
    SCORE,
    TEST,
    DIVIDE,
    PUSH
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Layer mapping
  // ==========================================================================

  // A position maps by (v N + D/2) div D, N/D = 2/3 or 3/4 toward the
  // coarser layer and 4/3 or 3/2 toward the finer one, by layer parity.
  function automatic logic [2:0] ratio_n(int layer, logic coarser);
    if (coarser)
      return (layer % 2 == 0) ? 3'd2 : 3'd3;
    return (layer % 2 == 0) ? 3'd4 : 3'd3;
  endfunction

  function automatic logic [2:0] ratio_d(int layer, logic coarser);
    if (coarser)
      return (layer % 2 == 0) ? 3'd3 : 3'd4;
    return (layer % 2 == 0) ? 3'd3 : 3'd2;
  endfunction

  // ==========================================================================
  // Head readiness
  // ==========================================================================

  // Rows up to min(y' + 4, h' - 1) of each adjacent layer must be complete.
  // With R complete rows, y' + 4 < R is tested as N y + D/2 + 4 D < D R,
  // which needs no division.
  logic [LAYERS-1:0] ready;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      ready[layer] = cq_head_valid[layer];
      for (int side = 0; side < 2; side++) begin
        int          other;
        logic        coarser;
        logic [10:0] complete;
        logic [13:0] need;
        logic [13:0] have;
        coarser = side == 1;
        other   = coarser ? layer + 1 : layer - 1;
        if (other >= 0 && other < LAYERS) begin
          complete = 11'(wr_row[other]) + 11'(wr_word[other] == dims.words[other]);
          need     = 14'(ratio_n(layer, coarser)) * 14'(cq_head[layer].y)
                     + 14'(ratio_d(layer, coarser) / 3'd2) + 14'(ratio_d(layer, coarser)) * 14'd4;
          have     = 14'(ratio_d(layer, coarser)) * 14'(complete);
          ready[layer] = ready[layer] && ((need < have) || (complete >= 11'(dims.height[other])));
        end
      end
    end
  end

  // The take uses the readiness registered a cycle earlier, because the test
  // above fills a cycle on its own. Rows only complete during a frame, and a
  // head that was ready then is still ready now if it has not changed.
  logic [LAYERS-1:0] ready_q;
  row_t [LAYERS-1:0] ready_y;
  col_t [LAYERS-1:0] ready_x;
  logic [LAYERS-1:0] usable;

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= '0;
    else
      ready_q <= ready;
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      ready_y[layer] <= cq_head[layer].y;
      ready_x[layer] <= cq_head[layer].x;
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++)
      usable[layer] = ready_q[layer] && cq_head_valid[layer]
                      && (cq_head[layer].y == ready_y[layer]) && (cq_head[layer].x == ready_x[layer]);
  end

  // The finest registered ready head is chosen, and its comparison only
  // confirms it, so that no comparator lies ahead of the head select. A head
  // that changed in the meantime waits a cycle for its readiness.
  logic   any_ready;
  layer_t first_ready;

  always_comb begin
    first_ready = '0;
    for (int layer = LAYERS - 1; layer >= 0; layer--)
      if (ready_q[layer])
        first_ready = layer_t'(layer);
    any_ready = usable[first_ready];
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic fetch_row_soon;
  logic main_enable;
  logic window_enable;
  logic main_clk;
  logic window_clk;

  always_ff @(posedge clk) begin
    main_enable   <= rst || (state_next != IDLE) || (|cq_head_valid);
    window_enable <= rst || fetch_row_soon;
  end

  clock_gate main_gate   (.clk(clk), .enable(main_enable),   .test_enable(scan_en), .gated_clk(main_clk));
  clock_gate window_gate (.clk(clk), .enable(window_enable), .test_enable(scan_en), .gated_clk(window_clk));

  // ==========================================================================
  // Service control
  // ==========================================================================

  cand_t  cand;
  layer_t layer;
  logic   coarser;
  logic   has_finer;
  logic   has_coarser;
  logic   take;
  logic   head_same;
  logic   claim_lost;
  logic   fetch_busy;
  logic   map_done;
  logic   rows_done;
  logic   adjacent_late;
  logic   side_done;
  logic   keypoint;
  logic   divide_done;

  logic [2:0] claim_count;

  assign take = (state == IDLE) && main_enable && !fetch_busy && (claim_count == '0) && any_ready;

  assign has_finer   = layer != 3'd0;
  assign has_coarser = layer != 3'(LAYERS - 1);

  // The guard sees a new holder GUARD_DELAY cycles late and may still drop
  // the queue head meanwhile. The head is popped only after that window, and
  // a head that vanishes inside it was dropped, so its service is abandoned.
  assign head_same  = cq_head_valid[layer] && (cq_head[layer].x == cand.x) && (cq_head[layer].y == cand.y);
  assign claim_lost = (claim_count != '0) && !head_same;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (take)        state_next = MAP;
      MAP:     if (map_done)    state_next = FETCH;
      FETCH:   if (rows_done)   state_next = adjacent_late ? IDLE : SCORE;
      SCORE:   if (side_done)   state_next = (!coarser && has_coarser) ? MAP : TEST;
      TEST:    state_next = keypoint ? DIVIDE : IDLE;
      DIVIDE:  if (divide_done) state_next = PUSH;
      PUSH:    state_next = IDLE;
      default: state_next = IDLE;
    endcase
    if ((drop_xs || claim_lost) && (state != IDLE))
      state_next = IDLE;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state                 <= IDLE;
      claim_count           <= '0;
      cq_pop                <= '0;
      xs_item_valid         <= 1'b0;
      ev_cand_adjacent_drop <= 1'b0;
    end else begin
      state <= state_next;

      if (take)
        claim_count <= 3'(GUARD_DELAY + 1);
      else if (claim_lost)
        claim_count <= '0;
      else if (claim_count != '0)
        claim_count <= claim_count - 3'd1;

      cq_pop                <= ((claim_count == 3'd1) && head_same) ? LAYERS'(1) << layer : '0;
      xs_item_valid         <= state_next != IDLE;
      ev_cand_adjacent_drop <= (state == FETCH) && rows_done && adjacent_late && !drop_xs && !claim_lost;
    end
  end

  // The chosen head is loaded in every free cycle, so that its enable does
  // not wait for the comparison. Nothing reads it before the take.
  logic choosing;

  assign choosing = (state == IDLE) && (claim_count == '0);

  always_ff @(posedge main_clk) begin
    if (choosing) begin
      cand  <= cq_head[first_ready];
      layer <= first_ready;
    end
  end

  assign xs_item_layer = layer;
  assign xs_item_row   = cand.y;
  assign xs_item_col   = cand.x;

  // ==========================================================================
  // Mapped position
  // ==========================================================================

  logic        map_second;
  logic [2:0]  map_n;
  logic [2:0]  map_d;
  logic [12:0] numerator_x;
  logic [12:0] numerator_y;
  col_t        map_x;
  row_t        map_y;
  layer_t      other;

  // Finer side first, because its rows leave the buffers first
  always_ff @(posedge main_clk) begin
    if (choosing)
      coarser <= first_ready == 3'd0;
    else if ((state == SCORE) && side_done)
      coarser <= 1'b1;
  end

  always_comb begin
    map_n = 3'd0;
    map_d = 3'd1;
    for (int l = 0; l < LAYERS; l++) begin
      if (layer == layer_t'(l)) begin
        map_n = ratio_n(l, coarser);
        map_d = ratio_d(l, coarser);
      end
    end
  end

  function automatic logic [12:0] divide_by(logic [12:0] value, logic [2:0] d);
    case (d)
      3'd2:    return value >> 1;
      3'd4:    return value >> 2;
      default: return 13'((27'(value) * 27'd10923) >> 15);
    endcase
  endfunction

  assign map_done = (state == MAP) && map_second;

  always_ff @(posedge clk) begin
    if (rst)
      map_second <= 1'b0;
    else
      map_second <= (state == MAP) && !map_second && !drop_xs && !claim_lost;
  end

  always_ff @(posedge main_clk) begin
    if ((state == MAP) && !map_second) begin
      numerator_x <= 13'(map_n) * 13'(cand.x) + 13'(map_d >> 1);
      numerator_y <= 13'(map_n) * 13'(cand.y) + 13'(map_d >> 1);
      other       <= coarser ? layer + 3'd1 : layer - 3'd1;
    end
    if (map_done) begin
      map_x <= col_t'(divide_by(numerator_x, map_d));
      map_y <= row_t'(divide_by(numerator_y, map_d));
    end
  end

  // ==========================================================================
  // Window fetch
  // ==========================================================================

  logic                     start_fetch;
  logic                     fetch_row_valid;
  logic                     fetch_row_last;
  logic [WINDOW-1:0][7:0]   fetch_row;
  logic [WINDOW-1:0][WINDOW-1:0][7:0] window;

  always_ff @(posedge clk) begin
    if (rst)
      start_fetch <= 1'b0;
    else
      start_fetch <= map_done && !drop_xs && !claim_lost;
  end

  row_fetch #(
    .ROWS   (WINDOW),
    .PIXELS (WINDOW)
  ) fetch (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start_fetch),
    .start_layer (other),
    .start_row   (map_y - row_t'(4)),
    .start_col   (map_x - col_t'(4)),
    .cancel      ((drop_xs || claim_lost) && (state != IDLE)),
    .rd_req      (xs_rd_req),
    .rd_layer    (xs_rd_layer),
    .rd_slot     (xs_rd_slot),
    .rd_word     (xs_rd_word),
    .rd_gnt      (xs_rd_gnt),
    .rd_valid    (xs_rd_valid),
    .rd_data     (xs_rd_data),
    .row_soon    (fetch_row_soon),
    .row_valid   (fetch_row_valid),
    .row_last    (fetch_row_last),
    .row_pixels  (fetch_row),
    .busy        (fetch_busy)
  );

  always_ff @(posedge window_clk) begin
    for (int r = 0; r < WINDOW - 1; r++)
      window[r] <= window[r+1];
    window[WINDOW-1] <= fetch_row;
  end

  // Row y' + 13 shares the slot of row y' - 4, so once its writer has begun
  // the window may hold a mix of two rows.
  row_t  late_row;
  row_t  other_row;
  word_t other_word;

  assign late_row      = map_y + row_t'(13);
  assign other_row     = wr_row[other];
  assign other_word    = wr_word[other];
  assign rows_done     = (state == FETCH) && fetch_row_valid && fetch_row_last;
  assign adjacent_late = (other_row > late_row) || ((other_row == late_row) && (other_word != '0));

  // ==========================================================================
  // Neighbour scores
  // ==========================================================================

  logic [3:0]       position;
  logic             issuing;
  logic             issue_last;
  logic [7:0]       center;
  logic [15:0][7:0] circle;
  logic [7:0]       score;
  logic [SCORE_LATENCY:0] scored;
  logic [SCORE_LATENCY:0] scored_last;
  logic [7:0]       maximum;
  logic [7:0]       larger;
  logic [7:0]       max_finer;
  logic [7:0]       max_coarser;
  logic             above_finer;
  logic             above_coarser;

  assign issue_last = position == 4'(POSITIONS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing     <= 1'b0;
      scored      <= '0;
      scored_last <= '0;
    end else begin
      if (rows_done && !adjacent_late)
        issuing <= 1'b1;
      else if (issue_last || drop_xs || claim_lost)
        issuing <= 1'b0;
      scored      <= {scored[SCORE_LATENCY-1:0], issuing && !drop_xs && !claim_lost};
      scored_last <= {scored_last[SCORE_LATENCY-1:0], issuing && issue_last};
    end
  end

  always_ff @(posedge main_clk) begin
    if (rows_done)
      position <= '0;
    else if (issuing)
      position <= position + 4'd1;
  end

  always_ff @(posedge main_clk) begin
    if (issuing) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (position == 4'(p)) begin
          center <= window[3 + p / 3][3 + p % 3];
          for (int n = 0; n < 16; n++)
            circle[n] <= window[3 + p / 3 + CIRCLE_DY[n]][3 + p % 3 + CIRCLE_DX[n]];
        end
      end
    end
  end

  fast_score scorer (
    .clk    (main_clk),
    .center (center),
    .circle (circle),
    .score  (score)
  );

  assign larger    = (score > maximum) ? score : maximum;
  assign side_done = (state == SCORE) && scored[SCORE_LATENCY] && scored_last[SCORE_LATENCY];

  always_ff @(posedge main_clk) begin
    if (rows_done)
      maximum <= '0;
    else if (scored[SCORE_LATENCY])
      maximum <= larger;
    if (side_done) begin
      if (coarser)
        max_coarser <= larger;
      else
        max_finer <= larger;
    end
  end

  // The keypoint test is settled with each side's maximum, a cycle ahead of
  // TEST, because the wide fan-out of cand leaves no room for the compare
  // in front of divide_start
  always_ff @(posedge main_clk) begin
    if (side_done) begin
      if (coarser)
        above_coarser <= (cand.score > score) && (cand.score > maximum);
      else
        above_finer <= (cand.score > score) && (cand.score > maximum);
    end
  end

  // ==========================================================================
  // Keypoint test and refinement
  // ==========================================================================

  assign keypoint = (!has_finer || above_finer) && (!has_coarser || above_coarser);

  logic [1:0]        divide_index;
  logic              divide_start;
  logic              divider_done;
  logic [1:0]        operand_index;
  logic              operand_wide;
  logic signed [9:0] operand_n;
  logic [9:0]        operand_d;
  logic              divide_wide;
  logic              divide_negative;
  logic [8:0]        divide_size;
  logic [9:0]        divide_d;
  logic signed [4:0] quotient;
  logic signed [4:0] offset_x;
  logic signed [4:0] offset_y;
  logic signed [4:0] offset_octave;
  logic              divide_last;

  // Scale is refined only between two neighbours
  assign divide_last = (divide_index == 2'd2) || ((divide_index == 2'd1) && !(has_finer && has_coarser));
  assign divide_done = (state == DIVIDE) && divider_done && divide_last;

  // The operands of the next division are registered as the division before
  // it ends, so that its first step starts from the scores' registers
  assign operand_index = (state == TEST) ? 2'd0 : divide_index + 2'd1;

  always_comb begin
    case (operand_index)
      2'd0: begin
        operand_wide = 1'b1;
        operand_n    = 10'(cand.right) - 10'(cand.left);
        operand_d    = {1'b0, cand.score, 1'b0} - 10'(cand.left) - 10'(cand.right);
      end
      2'd1: begin
        operand_wide = 1'b1;
        operand_n    = 10'(cand.down) - 10'(cand.up);
        operand_d    = {1'b0, cand.score, 1'b0} - 10'(cand.up) - 10'(cand.down);
      end
      default: begin
        operand_wide = 1'b0;
        operand_n    = 10'(max_coarser) - 10'(max_finer);
        operand_d    = {1'b0, cand.score, 1'b0} - 10'(max_finer) - 10'(max_coarser);
      end
    endcase
  end

  always_ff @(posedge main_clk) begin
    if ((state == TEST) || ((state == DIVIDE) && divider_done)) begin
      divide_wide     <= operand_wide;
      divide_negative <= operand_n[9];
      divide_size     <= 9'(operand_n[9] ? -operand_n : operand_n);
      divide_d        <= operand_d;
    end
  end

  // The claim window is closed in TEST and DIVIDE, so claim_lost and its
  // queue head compare are left out
  always_ff @(posedge clk) begin
    if (rst)
      divide_start <= 1'b0;
    else
      divide_start <= !drop_xs && (((state == TEST) && keypoint)
                                   || ((state == DIVIDE) && divider_done && !divide_last));
  end

  always_ff @(posedge main_clk) begin
    if (state == TEST)
      divide_index <= '0;
    else if ((state == DIVIDE) && divider_done)
      divide_index <= divide_index + 2'd1;
  end

  refine_divider divider (
    .clk       (main_clk),
    .rst       (rst),
    .start     (divide_start),
    .wide      (divide_wide),
    .negative  (divide_negative),
    .size      (divide_size),
    .divisor   (divide_d),
    .done      (divider_done),
    .quotient  (quotient)
  );

  always_ff @(posedge main_clk) begin
    if (state == TEST)
      offset_octave <= '0;
    if ((state == DIVIDE) && divider_done) begin
      case (divide_index)
        2'd0:    offset_x      <= quotient;
        2'd1:    offset_y      <= quotient;
        default: offset_octave <= quotient;
      endcase
    end
  end

  // ==========================================================================
  // Keypoint queues
  // ==========================================================================

  keypoint_t         result;
  logic              push;
  logic              push_soon;
  logic [LAYERS-1:0] overflow;
  logic [LAYERS-1:0] empty;

  always_comb begin
    result       = '0;
    result.x     = cand.x;
    result.y     = cand.y;
    result.score = cand.score;
    result.dx    = offset_x;
    result.dy    = offset_y;
    for (int l = 0; l < LAYERS; l++)
      if (layer == layer_t'(l))
        result.oct16 = 8'(LAYER_OCTAVE[l]) + 8'(offset_octave);
  end

  // The claim window closes long before DIVIDE, so claim_lost is left out of
  // the push terms to keep the candidate queue heads off the queue enables.
  assign push      = (state == PUSH) && !drop_xs;
  assign push_soon = (state == DIVIDE) && divide_done && !drop_xs;

  for (genvar l = 0; l < LAYERS; l++) begin : queues
    kp_queue #(
      .DEPTH (KQ_DEPTH[l])
    ) queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .clear      (frame_open),
      .push_soon  (push_soon && (layer == layer_t'(l))),
      .push       (push && (layer == layer_t'(l))),
      .push_data  (result),
      .pop        (kq_pop[l] || drop_kq[l]),
      .head_valid (kq_head_valid[l]),
      .head       (kq_head[l]),
      .overflow   (overflow[l])
    );

    assign empty[l] = !kq_head_valid[l];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_kq_overflow <= 1'b0;
      idle           <= 1'b1;
    end else begin
      ev_kq_overflow <= |overflow;
      idle           <= (state == IDLE) && !take && !fetch_busy && (claim_count == '0) && (&empty);
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign kp_push = push;
  assign active  = (|cq_head_valid) || (|kq_head_valid) || (state != IDLE) || (claim_count != '0)
                || fetch_busy || (|cq_pop) || xs_item_valid || ev_cand_adjacent_drop || ev_kq_overflow
                || !idle || map_second || start_fetch || issuing || (|scored) || (|scored_last)
                || divide_start;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(frame_open && (state != IDLE)));
      if (state == FETCH)
        assert (32'(map_x) + 4 < 32'(dims.width[other]) && 32'(map_y) + 4 < 32'(dims.height[other]));
      if (divide_start)
        assert (divide_d >= 10'd2);
      if (state inside {SCORE, TEST, DIVIDE, PUSH})
        assert (claim_count == '0);
      assert (push_soon == (state_next == PUSH));
    end
  end

endmodule
