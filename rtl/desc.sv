// ============================================================================
// desc.sv : BRISK descriptor engine, one keypoint at a time
// ============================================================================

module desc
  import mullion_pkg::*;
  import brisk_pattern_pkg::*;
#(
  parameter int LANES = 256
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dims_t                        dims,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         frame_open,

  input  logic      [LAYERS-1:0]       kq_head_valid,
  input  keypoint_t [LAYERS-1:0]       kq_head,
  output logic      [LAYERS-1:0]       kq_pop,
  input  logic      [LAYERS-1:0]       patch_ready,
  input  hold_t     [LAYERS-1:0]       time_left,

  output logic                         desc_rd_req,
  output layer_t                       desc_rd_layer,
  output slot_t                        desc_rd_slot,
  output word_t                        desc_rd_word,
  input  logic                         desc_rd_gnt,
  input  logic                         desc_rd_valid,
  input  word_data_t                   desc_rd_data,

  output logic                         desc_item_valid,
  output layer_t                       desc_item_layer,
  output row_t                         desc_item_row,
  output col_t                         desc_item_col,
  input  logic                         drop_desc,

  output logic                         rec_valid,
  input  logic                         rec_ready,
  output layer_t                       rec_layer,
  output keypoint_t                    rec_keypoint,
  output logic [5:0]                   rec_orient,
  output logic [511:0]                 rec_descriptor,
  output logic                         idle,
  output logic                         active
);

  localparam int    PHASES        = SHORT_PAIRS / LANES;
  localparam int    PATCH         = 15;
  localparam int    RAW           = PATCH + 2;
  localparam int    PASS_STEPS    = POINTS / 2;
  localparam int    PRODUCT_BITS  = WEIGHT_BITS + 9;

  localparam int    GUARD_DELAY   = 6;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    GRADIENT,
    ORIENT,
    SAMPLE,
    COMPARE,
    PUSH
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Head selection
  // ==========================================================================

  // The least time left wins, the finer layer on a tie. All pairs are
  // compared at once and each layer checks its wins, which keeps the choice
  // one comparator deep instead of a three-level tree.
  logic [LAYERS-1:0]             eligible;
  logic [LAYERS-1:0][LAYERS-1:0] sooner;
  logic [LAYERS-1:0]             winner;
  logic                          any_choice;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++)
      eligible[layer] = kq_head_valid[layer] && patch_ready[layer] && (time_left[layer] != '0);

    sooner = '0;
    for (int finer = 0; finer < LAYERS; finer++)
      for (int other = finer + 1; other < LAYERS; other++)
        sooner[finer][other] = time_left[finer] <= time_left[other];

    for (int layer = 0; layer < LAYERS; layer++) begin
      winner[layer] = eligible[layer];
      for (int other = 0; other < LAYERS; other++) begin
        if (other < layer)
          winner[layer] = winner[layer] && !(eligible[other] && sooner[other][layer]);
        else if (other > layer)
          winner[layer] = winner[layer] && !(eligible[other] && !sooner[layer][other]);
      end
    end
  end

  assign any_choice = |eligible;

  // The winner is registered and taken in the next cycle if its head is
  // still eligible, so that the comparators and the head select do not share
  // a cycle. A keypoint waits one cycle more for its service.
  logic [LAYERS-1:0] choice_q;
  logic              chosen;
  keypoint_t         chosen_head;
  layer_t            chosen_layer;

  always_ff @(posedge clk) begin
    if (rst)
      choice_q <= '0;
    else
      choice_q <= winner;
  end

  always_comb begin
    chosen       = |(choice_q & eligible);
    chosen_layer = '0;
    chosen_head  = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (choice_q[layer]) begin
        chosen_layer = chosen_layer | layer_t'(layer);
        chosen_head  = chosen_head | kq_head[layer];
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic fetch_busy;
  logic fetch_row_soon;
  logic fetch_row_valid;
  logic fetch_row_last;
  logic vert_valid;
  logic vert_last;
  logic vert_valid_next;
  logic step_valid;
  logic second_pass;

  logic main_enable;
  logic raw_enable;
  logic pair_enable;
  logic patch_enable;
  logic sample_enable;
  logic main_clk;
  logic raw_clk;
  logic pair_clk;
  logic patch_clk;
  logic sample_clk;

  always_ff @(posedge clk) begin
    main_enable   <= rst || (state_next != IDLE) || any_choice;
    raw_enable    <= rst || fetch_row_soon;
    pair_enable   <= rst || vert_valid_next;
    patch_enable  <= rst || vert_valid;
    sample_enable <= rst || (step_valid && second_pass);
  end

  clock_gate main_gate   (.clk(clk), .enable(main_enable),   .test_enable(scan_en), .gated_clk(main_clk));
  clock_gate raw_gate    (.clk(clk), .enable(raw_enable),    .test_enable(scan_en), .gated_clk(raw_clk));
  clock_gate pair_gate   (.clk(clk), .enable(pair_enable),   .test_enable(scan_en), .gated_clk(pair_clk));
  clock_gate patch_gate  (.clk(clk), .enable(patch_enable),  .test_enable(scan_en), .gated_clk(patch_clk));
  clock_gate sample_gate (.clk(clk), .enable(sample_enable), .test_enable(scan_en), .gated_clk(sample_clk));

  // ==========================================================================
  // Service control
  // ==========================================================================

  keypoint_t keypoint;
  layer_t    layer;
  col_t      head_x;
  row_t      head_y;
  logic      head_same;
  logic      take;
  logic      start_fetch;
  logic      pushed;
  logic      claim_lost;
  logic      patch_done;
  logic      gradient_done;
  logic      orient_done;
  logic      sample_done;
  logic      compare_done;

  logic [2:0] claim_count;
  logic [2:0] settle_count;

  assign take   = (state == IDLE) && main_enable && !fetch_busy && chosen
                  && (claim_count == '0) && (settle_count == '0);
  assign pushed = (state == PUSH) && rec_ready && !drop_desc;

  // A head that vanishes while it is claimed was dropped by the guard
  assign head_x     = kq_head[layer].x;
  assign head_y     = kq_head[layer].y;
  assign head_same  = kq_head_valid[layer] && (head_x == keypoint.x) && (head_y == keypoint.y);
  assign claim_lost = (claim_count != '0) && !head_same;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:     if (take)          state_next = LOAD;
      LOAD:     if (patch_done)    state_next = GRADIENT;
      GRADIENT: if (gradient_done) state_next = ORIENT;
      ORIENT:   if (orient_done)   state_next = SAMPLE;
      SAMPLE:   if (sample_done)   state_next = COMPARE;
      COMPARE:  if (compare_done)  state_next = PUSH;
      PUSH:     if (pushed)        state_next = IDLE;
      default:  state_next = IDLE;
    endcase
    if ((drop_desc || claim_lost) && (state != IDLE))
      state_next = IDLE;
  end

  // The guard sees a new holder GUARD_DELAY cycles late, and a drop it
  // sends meanwhile is still aimed at the queue head. The head is therefore
  // popped only after that window, and the next take waits as long after a
  // release for patch_ready and time_left to describe the new oldest item.
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      start_fetch     <= 1'b0;
      claim_count     <= '0;
      settle_count    <= '0;
      kq_pop          <= '0;
      desc_item_valid <= 1'b0;
      idle            <= 1'b1;
    end else begin
      state       <= state_next;
      start_fetch <= take;

      if (take)
        claim_count <= 3'(GUARD_DELAY + 1);
      else if (claim_lost)
        claim_count <= '0;
      else if (claim_count != '0)
        claim_count <= claim_count - 3'd1;

      if ((state != IDLE) && (state_next == IDLE))
        settle_count <= 3'(GUARD_DELAY);
      else if (settle_count != '0)
        settle_count <= settle_count - 3'd1;

      kq_pop          <= ((claim_count == 3'd1) && head_same) ? LAYERS'(1) << layer : '0;
      desc_item_valid <= state_next != IDLE;
      idle            <= (state_next == IDLE) && !fetch_busy && (claim_count == '0);
    end
  end

  // Loaded in every free cycle, so that the take is not its enable
  always_ff @(posedge main_clk) begin
    if ((state == IDLE) && (claim_count == '0)) begin
      keypoint <= chosen_head;
      layer    <= chosen_layer;
    end
  end

  assign desc_item_layer = layer;
  assign desc_item_row   = keypoint.y;
  assign desc_item_col   = keypoint.x;

  // ==========================================================================
  // Patch load
  // ==========================================================================

  logic [RAW-1:0][7:0] fetch_row;

  row_fetch #(
    .ROWS   (RAW),
    .PIXELS (RAW)
  ) fetch (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start_fetch),
    .start_layer (layer),
    .start_row   (keypoint.y - row_t'(8)),
    .start_col   (keypoint.x - col_t'(8)),
    .cancel      ((drop_desc || claim_lost) && (state != IDLE)),
    .rd_req      (desc_rd_req),
    .rd_layer    (desc_rd_layer),
    .rd_slot     (desc_rd_slot),
    .rd_word     (desc_rd_word),
    .rd_gnt      (desc_rd_gnt),
    .rd_valid    (desc_rd_valid),
    .rd_data     (desc_rd_data),
    .row_soon    (fetch_row_soon),
    .row_valid   (fetch_row_valid),
    .row_last    (fetch_row_last),
    .row_pixels  (fetch_row),
    .busy        (fetch_busy)
  );

  // ==========================================================================
  // Binomial smoothing
  // ==========================================================================

  // The filter takes three cycles a row, one more than the rows need, so
  // each cycle holds one two-input add. A patch row lands a cycle after
  // patch_done, which is still a cycle before the first pick reads it.
  logic [1:0]                raw_count;
  logic [RAW-1:0][7:0]       previous_row;
  logic [RAW-1:0][9:0]       upper_sum;
  logic [RAW-1:0][9:0]       column_sum;
  logic [PATCH:0][10:0]      column_pair;
  logic [PATCH-1:0][7:0]     smooth_row;
  logic [PATCH-1:0][PATCH-1:0][7:0] patch;

  // Rows and column sums
  always_ff @(posedge main_clk) begin
    if (start_fetch)
      raw_count <= '0;
    else if (fetch_row_valid && (raw_count != 2'd2))
      raw_count <= raw_count + 2'd1;
  end

  // Upper rows weighted a row ahead
  always_ff @(posedge raw_clk) begin
    previous_row <= fetch_row;
    for (int c = 0; c < RAW; c++) begin
      upper_sum[c]  <= 10'(previous_row[c]) + {1'b0, fetch_row[c], 1'b0};
      column_sum[c] <= upper_sum[c] + 10'(fetch_row[c]);
    end
  end

  assign vert_valid_next = (state == LOAD) && fetch_row_valid && (raw_count == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      vert_valid <= 1'b0;
      vert_last  <= 1'b0;
    end else begin
      vert_valid <= vert_valid_next;
      vert_last  <= vert_valid_next && fetch_row_last;
    end
  end

  // Neighbour pairs, then row sums and rounding
  always_ff @(posedge pair_clk) begin
    for (int c = 0; c <= PATCH; c++)
      column_pair[c] <= 11'(column_sum[c]) + 11'(column_sum[c+1]);
  end

  always_comb begin
    for (int u = 0; u < PATCH; u++) begin
      logic [11:0] total;
      total = 12'(column_pair[u]) + 12'(column_pair[u+1]) + 12'd8;
      smooth_row[u] = 8'(total >> 4);
    end
  end

  // Patch rows shift upward, so row 0 holds v = -7 once all are in
  always_ff @(posedge patch_clk) begin
    for (int v = 0; v < PATCH - 1; v++)
      patch[v] <= patch[v+1];
    patch[PATCH-1] <= smooth_row;
  end

  assign patch_done = (state == LOAD) && vert_valid && vert_last;

  // ==========================================================================
  // Point sampling, two points a cycle
  // ==========================================================================

  // Port 0 takes points 0 to 29 and port 1 points 30 to 59. Each port only
  // decodes the patch cells its points reach at some orientation.
  function automatic logic [PATCH*PATCH-1:0] reach(int first);
    logic [PATCH*PATCH-1:0] mask;
    mask = '0;
    for (int turn = 0; turn < 64; turn++)
      for (int point = first; point < first + PASS_STEPS; point++)
        mask[(int'(POINT_DY[turn][point]) + 7) * PATCH + int'(POINT_DX[turn][point]) + 7] = 1'b1;
    return mask;
  endfunction

  localparam logic [1:0][PATCH*PATCH-1:0] REACH = {reach(PASS_STEPS), reach(0)};

  // Offsets are stored for one quadrant and turned by the upper orientation bits
  function automatic logic [7:0] point_position(logic [5:0] turn, logic [5:0] point);
    logic signed [3:0] dx;
    logic signed [3:0] dy;
    logic signed [3:0] across;
    logic signed [3:0] down;
    dx = POINT_DX[{2'b00, turn[3:0]}][point];
    dy = POINT_DY[{2'b00, turn[3:0]}][point];
    case (turn[5:4])
      2'd0:    begin across = dx;  down = dy;  end
      2'd1:    begin across = -dy; down = dx;  end
      2'd2:    begin across = -dx; down = -dy; end
      default: begin across = dy;  down = -dx; end
    endcase
    return {4'(down + 4'sd7), 4'(across + 4'sd7)};
  endfunction

  logic [5:0]      orient;
  logic [5:0]      turn;
  logic [4:0]      step;
  logic            step_last;
  logic            start_pass;
  logic            pick_valid;
  logic            pick_last;
  logic [1:0][3:0] pick_u;
  logic [1:0][3:0] pick_v;
  logic [4:0]      pick_step;
  logic [1:0][7:0] picked;

  assign start_pass = patch_done || ((state == ORIENT) && orient_done);
  assign step_last  = step == 5'(PASS_STEPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid  <= 1'b0;
      second_pass <= 1'b0;
      pick_valid  <= 1'b0;
      pick_last   <= 1'b0;
    end else begin
      if (start_pass && !drop_desc) begin
        step_valid  <= 1'b1;
        second_pass <= state == ORIENT;
      end else if (step_last || drop_desc) begin
        step_valid <= 1'b0;
      end
      pick_valid <= step_valid && !drop_desc;
      pick_last  <= step_valid && step_last;
    end
  end

  // Turn latched at pass start
  always_ff @(posedge main_clk) begin
    if (start_pass) begin
      step <= '0;
      turn <= (state == ORIENT) ? orient : 6'd0;
    end else if (step_valid) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge main_clk) begin
    if (step_valid) begin
      for (int i = 0; i < 2; i++) begin
        logic [7:0] position;
        position  = point_position(turn, 6'(step) + 6'(i * PASS_STEPS));
        pick_u[i] <= position[3:0];
        pick_v[i] <= position[7:4];
      end
      pick_step <= step;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      picked[i] = '0;
      for (int v = 0; v < PATCH; v++)
        for (int u = 0; u < PATCH; u++)
          if (REACH[i][v*PATCH + u] && (pick_v[i] == 4'(v)) && (pick_u[i] == 4'(u)))
            picked[i] |= patch[v][u];
    end
  end

  // ==========================================================================
  // Gradient
  // ==========================================================================

  logic                            weigh_valid;
  logic                            weigh_last;
  logic [1:0][7:0]                 weigh_sample;
  logic signed [WEIGHT_BITS-1:0]   weight_x [2];
  logic signed [WEIGHT_BITS-1:0]   weight_y [2];
  logic                            sum_valid;
  logic                            sum_last;
  logic signed [PRODUCT_BITS-1:0]  product_x [2];
  logic signed [PRODUCT_BITS-1:0]  product_y [2];
  logic signed [GRADIENT_BITS-1:0] gx;
  logic signed [GRADIENT_BITS-1:0] gy;
  logic signed [GRADIENT_BITS-1:0] gx_negated;
  logic signed [GRADIENT_BITS-1:0] gy_negated;

  always_ff @(posedge clk) begin
    if (rst) begin
      weigh_valid <= 1'b0;
      weigh_last  <= 1'b0;
      sum_valid   <= 1'b0;
      sum_last    <= 1'b0;
    end else begin
      weigh_valid <= pick_valid && !second_pass && !drop_desc;
      weigh_last  <= pick_last;
      sum_valid   <= weigh_valid && !drop_desc;
      sum_last    <= weigh_last;
    end
  end

  always_ff @(posedge main_clk) begin
    if (pick_valid) begin
      for (int i = 0; i < 2; i++) begin
        weigh_sample[i] <= picked[i];
        weight_x[i]     <= WEIGHT_X[6'(pick_step) + 6'(i * PASS_STEPS)];
        weight_y[i]     <= WEIGHT_Y[6'(pick_step) + 6'(i * PASS_STEPS)];
      end
    end
  end

  always_ff @(posedge main_clk) begin
    if (weigh_valid) begin
      for (int i = 0; i < 2; i++) begin
        product_x[i] <= $signed({(PRODUCT_BITS-8)'(0), weigh_sample[i]}) * PRODUCT_BITS'(weight_x[i]);
        product_y[i] <= $signed({(PRODUCT_BITS-8)'(0), weigh_sample[i]}) * PRODUCT_BITS'(weight_y[i]);
      end
    end
  end

  // Negated sums run beside the sums, so that the orientation takes a
  // magnitude with a select instead of an increment
  always_ff @(posedge main_clk) begin
    if (patch_done) begin
      gx         <= '0;
      gy         <= '0;
      gx_negated <= '0;
      gy_negated <= '0;
    end else if (sum_valid) begin
      gx         <= gx + GRADIENT_BITS'(product_x[0]) + GRADIENT_BITS'(product_x[1]);
      gy         <= gy + GRADIENT_BITS'(product_y[0]) + GRADIENT_BITS'(product_y[1]);
      gx_negated <= gx_negated - GRADIENT_BITS'(product_x[0]) - GRADIENT_BITS'(product_x[1]);
      gy_negated <= gy_negated - GRADIENT_BITS'(product_y[0]) - GRADIENT_BITS'(product_y[1]);
    end
  end

  assign gradient_done = (state == GRADIENT) && sum_valid && sum_last;

  // ==========================================================================
  // Orientation
  // ==========================================================================

  logic orient_start;

  always_ff @(posedge clk) begin
    if (rst)
      orient_start <= 1'b0;
    else
      orient_start <= gradient_done && !drop_desc;
  end

  desc_orient #(
    .GRADIENT_BITS (GRADIENT_BITS)
  ) orientation (
    .clk        (main_clk),
    .rst        (rst),
    .start      (orient_start),
    .gx         (gx),
    .gy         (gy),
    .gx_negated (gx_negated),
    .gy_negated (gy_negated),
    .done       (orient_done),
    .orient     (orient)
  );

  // ==========================================================================
  // Rotated samples
  // ==========================================================================

  logic [POINTS-1:0][7:0] sample;

  always_ff @(posedge sample_clk) begin
    sample[PASS_STEPS-1:0]      <= {picked[0], sample[PASS_STEPS-1:1]};
    sample[POINTS-1:PASS_STEPS] <= {picked[1], sample[POINTS-1:PASS_STEPS+1]};
  end

  assign sample_done = (state == SAMPLE) && pick_valid && pick_last;

  // ==========================================================================
  // Compare lanes
  // ==========================================================================

  // Operands stay at zero outside the compare cycles, so the comparator bank
  // is quiet while samples shift in.
  logic [PHASES-1:0] compare_phase;
  logic [PHASES-1:0] compare_phase_next;
  logic [PHASES-1:0] bank_enable;
  logic [LANES-1:0]  lane_result;

  always_comb begin
    compare_phase_next = '0;
    if (!drop_desc) begin
      compare_phase_next[0] = sample_done;
      for (int p = 1; p < PHASES; p++)
        compare_phase_next[p] = compare_phase[p-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_phase <= '0;
      bank_enable   <= '1;
    end else begin
      compare_phase <= compare_phase_next;
      bank_enable   <= compare_phase_next;
    end
  end

  assign compare_done = compare_phase[PHASES-1];

  // Each group of lanes takes its operand select from its own copy of the
  // phase register. The copies are kept reset_copy flops, because synthesis
  // would merge plain copies back into one net that drives every lane.
  localparam int GROUP_LANES = 8;
  localparam int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic [GROUPS-1:0][PHASES-1:0] group_phase;

  for (genvar group = 0; group < GROUPS; group++) begin : phase_copies
    for (genvar p = 0; p < PHASES; p++) begin : phases
      reset_copy copy (.clk(clk), .rst_in(compare_phase_next[p] && !rst), .rst(group_phase[group][p]));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [PHASES-1:0] phase;
    logic [7:0]        first;
    logic [7:0]        second;

    assign phase = group_phase[lane / GROUP_LANES];

    always_comb begin
      first  = '0;
      second = '0;
      for (int p = 0; p < PHASES; p++) begin
        first  |= {8{phase[p]}} & sample[PAIR_I[p*LANES + lane]];
        second |= {8{phase[p]}} & sample[PAIR_J[p*LANES + lane]];
      end
    end

    assign lane_result[lane] = first > second;
  end

  logic [PHASES-1:0][LANES-1:0] descriptor;

  for (genvar p = 0; p < PHASES; p++) begin : banks
    logic             bank_clk;
    logic [LANES-1:0] bank;

    clock_gate bank_gate (.clk(clk), .enable(bank_enable[p]), .test_enable(scan_en), .gated_clk(bank_clk));

    always_ff @(posedge bank_clk)
      bank <= lane_result;

    assign descriptor[p] = bank;
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  logic record_valid;

  always_ff @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= state_next == PUSH;
  end

  // A drop in the push cycle must stop the record, so the guard's pulse is
  // the one input that reaches rec_valid without a register.
  assign rec_valid      = record_valid && !drop_desc;
  assign rec_layer      = layer;
  assign rec_keypoint   = keypoint;
  assign rec_orient     = orient;
  assign rec_descriptor = descriptor;

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign active = (|kq_head_valid) || (state != IDLE) || (claim_count != '0) || (settle_count != '0)
               || fetch_busy || (|choice_q) || (|kq_pop) || desc_item_valid || !idle || start_fetch
               || vert_valid || vert_last || step_valid || pick_valid || pick_last || weigh_valid
               || weigh_last || sum_valid || sum_last || orient_start || (|compare_phase)
               || record_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(frame_open && (state != IDLE)));
      assert (record_valid == (state == PUSH));
      assert ((winner & (winner - LAYERS'(1))) == '0);
      assert ((winner != '0) == any_choice);
    end
  end

endmodule
