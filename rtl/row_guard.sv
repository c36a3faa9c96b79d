// ============================================================================
// row_guard.sv : write progress, row guard and late drops
// ============================================================================

module row_guard
  import mullion_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dims_t                    dims,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     frame_open,

  input  logic                     c0_write,
  input  row_t                     c0_row,
  input  word_t                    c0_word,
  output logic                     c0_ok,

  input  logic                     pyr_write,
  input  layer_t                   pyr_layer,
  input  row_t                     pyr_row,
  input  word_t                    pyr_word,
  output logic                     pyr_ok,

  output row_t  [LAYERS-1:0]       wr_row,
  output word_t [LAYERS-1:0]       wr_word,

  input  row_t  [LAYERS-1:0]       cand_final_row,
  input  row_t  [3:0]              pyr_need_row,
  input  row_t  [LAYERS-1:0]       det_need_row,
  input  logic                     desc_item_valid,
  input  layer_t                   desc_item_layer,
  input  row_t                     desc_item_row,
  input  col_t                     desc_item_col,
  input  logic  [LAYERS-1:0]       kq_head_valid,
  input  row_t  [LAYERS-1:0]       kq_head_row,
  input  col_t  [LAYERS-1:0]       kq_head_col,
  input  logic                     xs_item_valid,
  input  layer_t                   xs_item_layer,
  input  row_t                     xs_item_row,
  input  col_t                     xs_item_col,
  input  logic  [LAYERS-1:0]       cq_head_valid,
  input  row_t  [LAYERS-1:0]       cq_head_row,
  input  col_t  [LAYERS-1:0]       cq_head_col,

  output logic                     drop_desc,
  output logic  [LAYERS-1:0]       drop_kq,
  output logic                     drop_xs,
  output logic  [LAYERS-1:0]       drop_cq,
  output logic  [LAYERS-1:0]       patch_ready,
  output hold_t [LAYERS-1:0]       time_left,
  output logic                     ev_drop_candidate,
  output logic                     ev_drop_keypoint
);

  localparam int TICK_BITS  = 10;
  localparam int ENTRIES    = 118;
  localparam int BLOCK_TIME = 8;

  localparam logic [1:0] HOLDER_DESC = 2'd0;
  localparam logic [1:0] HOLDER_KQ   = 2'd1;
  localparam logic [1:0] HOLDER_XS   = 2'd2;
  localparam logic [1:0] HOLDER_CQ   = 2'd3;

  localparam int LAYER_WORDS [LAYERS] = '{40, 27, 20, 14, 10, 7};

  localparam int FINER   = 0;
  localparam int COARSER = 1;

  typedef logic [TICK_BITS-1:0] tick_t;

  typedef struct packed {
    logic        valid;
    logic        in_xscale;
    logic [10:0] key;
  } adjacent_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  holder;
    logic [10:0] own_row;
    word_t       low;
    word_t       high;
    logic [10:0] limit;
  } guard_t;

  function automatic logic write_allowed(logic valid, logic [10:0] own_row, word_t low, word_t high,
                                         logic [10:0] limit, row_t row, word_t word);
    logic [10:0] wide_row;
    logic        owned;

    wide_row = {1'b0, row};
    owned    = valid && (wide_row > own_row || (wide_row == own_row && word >= low && word <= high));
    return (wide_row <= limit) && !owned;
  endfunction

  function automatic logic [10:0] min11(logic [10:0] a, logic [10:0] b);
    return (a < b) ? a : b;
  endfunction

  // Row y' + 13 of writer layer L for a candidate of row y on one side, by
  // the mapping of xscale. For a d layer it is left as N y + D/2 + 13 D with
  // D = 3, for a compare against three times the write row.
  function automatic logic [10:0] adjacent_key(int layer, int side, row_t row);
    logic [11:0] y;

    y = 12'(row);
    if (layer % 2 == 0) begin
      if (side == COARSER)
        return 11'((12'd3 * y + 12'd27) >> 1);
      return 11'((12'd3 * y + 12'd54) >> 2);
    end
    if (side == COARSER)
      return 11'(12'd4 * y + 12'd40);
    return 11'(12'd2 * y + 12'd40);
  endfunction

  // --------------------------------------------------------------------------
  // Write progress
  // --------------------------------------------------------------------------

  // A granted word is always the next word of its layer, so progress steps
  // from its own registers. The writers' row and word cross the strip from
  // pix_in and pyramid and are only compared in the checks below.
  logic [LAYERS-1:0][10:0] wr_row_triple;

  always_ff @(posedge clk) begin
    if (rst || frame_open) begin
      wr_row  <= '0;
      wr_word <= '0;
      wr_row_triple <= '0;
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        logic write;
        write = (layer == 0) ? c0_write : (pyr_write && pyr_layer == layer_t'(layer));
        if (write) begin
          if (wr_word[layer] == dims.words[layer] - word_t'(1)) begin
            wr_row[layer]  <= wr_row[layer] + row_t'(1);
            wr_word[layer] <= '0;
            if (layer % 2 == 1) begin
              wr_row_triple[layer] <= wr_row_triple[layer] + 11'd3;
            end
          end else begin
            wr_word[layer] <= wr_word[layer] + word_t'(1);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  logic [3:0] prescale_q;
  tick_t      now_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_q <= '0;
      now_q      <= '0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
      if (prescale_q == 4'hF) begin
        now_q <= now_q + tick_t'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word timestamps
  // --------------------------------------------------------------------------

  // One clock gate per entry, so the write needs no data mux and every
  // entry simply loads the time base.
  tick_t [ENTRIES-1:0] stamp;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_stamp_layer
    for (genvar word = 0; word < LAYER_WORDS[layer]; word++) begin : g_stamp_word
      localparam int ENTRY = int'(LAYER_BASE[layer]) + word;

      logic  stamp_en_q;
      logic  stamp_clk;
      logic  hit;
      tick_t stamp_q;

      if (layer == 0) begin : g_c0
        assign hit = c0_write && wr_word[0] == word_t'(word);
      end else begin : g_pyr
        assign hit = pyr_write && pyr_layer == layer_t'(layer) && wr_word[layer] == word_t'(word);
      end

      always_ff @(posedge clk) begin
        stamp_en_q <= rst || hit;
      end

      clock_gate u_cg_stamp (
        .clk         (clk),
        .enable      (stamp_en_q),
        .test_enable (scan_en),
        .gated_clk   (stamp_clk)
      );

      always_ff @(posedge stamp_clk) begin
        stamp_q <= now_q;
      end

      assign stamp[ENTRY] = stamp_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 : oldest item and row limit
  // --------------------------------------------------------------------------

  guard_t [LAYERS-1:0] guard_q;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic        valid;
      logic [1:0]  holder;
      row_t        row;
      col_t        col;
      logic [10:0] limit;

      valid  = 1'b1;
      holder = HOLDER_CQ;
      row    = cq_head_row[layer];
      col    = cq_head_col[layer];
      if (desc_item_valid && desc_item_layer == layer_t'(layer)) begin
        holder = HOLDER_DESC;
        row    = desc_item_row;
        col    = desc_item_col;
      end else if (kq_head_valid[layer]) begin
        holder = HOLDER_KQ;
        row    = kq_head_row[layer];
        col    = kq_head_col[layer];
      end else if (xs_item_valid && xs_item_layer == layer_t'(layer)) begin
        holder = HOLDER_XS;
        row    = xs_item_row;
        col    = xs_item_col;
      end else if (!cq_head_valid[layer]) begin
        valid = 1'b0;
      end

      limit = min11(11'(cand_final_row[layer]) + 11'd7, 11'(det_need_row[layer]) + 11'd16);
      if (layer < 4) begin
        limit = min11(limit, 11'(pyr_need_row[layer]) + 11'd16);
      end

      guard_q[layer].valid   <= valid && !rst;
      guard_q[layer].holder  <= holder;
      guard_q[layer].own_row <= 11'(row) + 11'd9;
      guard_q[layer].low     <= (col < col_t'(8)) ? word_t'(0) : word_t'((col - col_t'(8)) >> 5);
      guard_q[layer].high    <= word_t'((12'(col) + 12'd8) >> 5);
      guard_q[layer].limit   <= rst ? 11'd0 : limit;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 : oldest candidates of the adjacent layers
  // --------------------------------------------------------------------------

  // A candidate still needs the rows of both adjacent layers until xscale is
  // done with it, and xscale drops it as late once either writer has begun
  // row y' + 13, which takes the slot of row y' - 4. Each writer is therefore
  // held at word 0 of that row for the oldest candidate on either side.
  adjacent_t [LAYERS-1:0][1:0] adjacent_q;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int side = FINER; side <= COARSER; side++) begin
        int   other;
        logic valid;
        logic in_xscale;
        row_t row;

        other     = (side == COARSER) ? layer + 1 : layer - 1;
        valid     = 1'b0;
        in_xscale = 1'b0;
        row       = '0;
        if (other >= 0 && other < LAYERS) begin
          in_xscale = xs_item_valid && xs_item_layer == layer_t'(other);
          valid     = in_xscale || cq_head_valid[other];
          row       = in_xscale ? xs_item_row : cq_head_row[other];
        end

        adjacent_q[layer][side].valid     <= valid && !rst;
        adjacent_q[layer][side].in_xscale <= in_xscale;
        adjacent_q[layer][side].key       <= adjacent_key(layer, side, row);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write checks
  // --------------------------------------------------------------------------

  // A writer's pending word is always the next word of its layer, so every
  // layer is checked against its own write progress and the pyramid's layer
  // only picks a result. The writers' fields stay off the compare chains,
  // which would not fit a cycle after the wire from pix_in or pyramid.
  logic [LAYERS-1:0]      own_allowed;
  logic [LAYERS-1:0][1:0] adjacent_hit;
  logic [LAYERS-1:0]      allowed;
  logic [LAYERS-1:0]      pyr_target;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      own_allowed[layer] = write_allowed(guard_q[layer].valid, guard_q[layer].own_row, guard_q[layer].low,
                                         guard_q[layer].high, guard_q[layer].limit, wr_row[layer],
                                         wr_word[layer]);
      for (int side = FINER; side <= COARSER; side++) begin
        logic        at_row;
        logic [10:0] excess;

        excess = adjacent_q[layer][side].key - wr_row_triple[layer];
        if (layer % 2 == 0)
          at_row = adjacent_q[layer][side].key == 11'(wr_row[layer]);
        else
          at_row = excess < 11'd3;
        adjacent_hit[layer][side] = adjacent_q[layer][side].valid && at_row && wr_word[layer] == '0;
      end
      allowed[layer]    = own_allowed[layer] && !(|adjacent_hit[layer]);
      pyr_target[layer] = layer != 0 && pyr_layer == layer_t'(layer);
    end
  end

  // The checks are registered and so judge the request one cycle late. The
  // arbiter ignores them in the cycle after a grant, when the request fields
  // have moved on.
  always_ff @(posedge clk) begin
    if (rst) begin
      c0_ok  <= 1'b0;
      pyr_ok <= 1'b0;
    end else begin
      c0_ok  <= allowed[0];
      pyr_ok <= |(allowed & pyr_target);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 : patch state and the stamps of its word groups
  // --------------------------------------------------------------------------

  // The stamp of the patch's last word is selected in two cycles, first
  // within each group of eight words and then among the groups, because one
  // select over 40 words does not fit a cycle. The patch state and the time
  // base are sampled with the group stamps and follow them a cycle later.
  // xscale and desc count the stages from a holder to its drop in their
  // GUARD_DELAY, so a stage added here must be counted there.
  localparam int GROUP_BITS  = 3;
  localparam int GROUP_WORDS = 1 << GROUP_BITS;

  logic  [LAYERS-1:0]      select_complete_q;
  logic  [LAYERS-1:0][1:0] select_holder_q;
  tick_t                   select_now_q;

  always_ff @(posedge clk) begin
    select_now_q <= now_q;
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [10:0] written;

      written = 11'(wr_row[layer]);

      select_complete_q[layer] <= !rst && guard_q[layer].valid
                                  && (written >= guard_q[layer].own_row
                                      || (written + 11'd1 == guard_q[layer].own_row
                                          && wr_word[layer] > guard_q[layer].high));
      select_holder_q[layer]   <= guard_q[layer].holder;
    end
  end

  tick_t [LAYERS-1:0] stamp_high_q;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_stamp_select
    localparam int GROUPS = (LAYER_WORDS[layer] + GROUP_WORDS - 1) / GROUP_WORDS;

    tick_t [GROUPS-1:0]                   group_stamp_q;
    logic  [$bits(word_t)-GROUP_BITS-1:0] group_q;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST = GROUP_WORDS * group;
      localparam int WORDS = (LAYER_WORDS[layer] - FIRST < GROUP_WORDS) ? LAYER_WORDS[layer] - FIRST : GROUP_WORDS;

      always_ff @(posedge clk) begin
        tick_t group_stamp;

        group_stamp = '0;
        for (int offset = 0; offset < WORDS; offset++) begin
          if (guard_q[layer].high[GROUP_BITS-1:0] == GROUP_BITS'(offset)) begin
            group_stamp = stamp[int'(LAYER_BASE[layer]) + FIRST + offset];
          end
        end
        group_stamp_q[group] <= group_stamp;
      end
    end

    always_ff @(posedge clk) begin
      group_q <= guard_q[layer].high[$bits(word_t)-1:GROUP_BITS];
    end

    always_ff @(posedge clk) begin
      tick_t stamp_high;

      stamp_high = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group_q == $bits(group_q)'(group)) begin
          stamp_high = group_stamp_q[group];
        end
      end
      stamp_high_q[layer] <= stamp_high;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2b : stamp of the last word
  // --------------------------------------------------------------------------

  logic  [LAYERS-1:0]      complete_q;
  logic  [LAYERS-1:0][1:0] complete_holder_q;
  tick_t                   stamp_now_q;

  always_ff @(posedge clk) begin
    stamp_now_q <= select_now_q;
    for (int layer = 0; layer < LAYERS; layer++) begin
      complete_q[layer]        <= !rst && select_complete_q[layer];
      complete_holder_q[layer] <= select_holder_q[layer];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2c : patch age
  // --------------------------------------------------------------------------

  // The stamp select takes two cycles and the subtraction a third. The time
  // base is sampled with the group stamps, so the age is that of the first
  // select cycle.
  logic  [LAYERS-1:0]      patch_q;
  logic  [LAYERS-1:0][1:0] patch_holder_q;
  tick_t [LAYERS-1:0]      patch_age_q;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      patch_q[layer]        <= !rst && complete_q[layer];
      patch_holder_q[layer] <= complete_holder_q[layer];
      patch_age_q[layer]    <= stamp_now_q - stamp_high_q[layer];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3 : age against the hold time
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0]      expired_q;
  logic [LAYERS-1:0][1:0] expired_holder_q;
  logic [LAYERS-1:0][1:0] patch_history_q;

  // The word's stamp is written two cycles after the write that completes a
  // patch, while the progress count moves at once. Expiry therefore waits
  // until the patch has been complete for three cycles, to avoid judging a
  // fresh patch by the stamp of the row before.
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      hold_t elapsed;
      logic  over;

      elapsed = {patch_age_q[layer], 4'b0000};
      over    = elapsed >= dims.hold[layer];

      patch_history_q[layer]  <= rst ? 2'b00 : {patch_history_q[layer][0], patch_q[layer]};
      patch_ready[layer]      <= !rst && patch_q[layer];
      time_left[layer]        <= over ? hold_t'(0) : dims.hold[layer] - elapsed;
      expired_q[layer]        <= !rst && patch_q[layer] && (patch_history_q[layer] == 2'b11) && over;
      expired_holder_q[layer] <= patch_holder_q[layer];
    end
  end

  // --------------------------------------------------------------------------
  // Adjacent holds : wait and age
  // --------------------------------------------------------------------------

  // A writer held for an adjacent candidate waits at word 0, so the age is
  // that of word 0 of the row before, as for the items of its own layer. A
  // hold is timed only while it alone stops the writer. The word's stamp is
  // written two cycles after the write, so a wait counts from its second
  // cycle on. From holder to drop this path is two stages shorter than that
  // of the own items, which keeps it inside the GUARD_DELAY of xscale.
  logic  [LAYERS-1:0][1:0] adjacent_wait_q;
  logic  [LAYERS-1:0][1:0] adjacent_waited_q;
  logic  [LAYERS-1:0][1:0] adjacent_xscale_q;
  tick_t [LAYERS-1:0]      first_word_age_q;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int side = FINER; side <= COARSER; side++) begin
        adjacent_wait_q[layer][side]   <= !rst && adjacent_hit[layer][side] && own_allowed[layer]
                                          && wr_row[layer] != dims.height[layer];
        adjacent_waited_q[layer][side] <= !rst && adjacent_wait_q[layer][side];
        adjacent_xscale_q[layer][side] <= adjacent_q[layer][side].in_xscale;
      end
      first_word_age_q[layer] <= now_q - stamp[int'(LAYER_BASE[layer])];
    end
  end

  logic [LAYERS-1:0][1:0] adjacent_expired_q;
  logic [LAYERS-1:0][1:0] adjacent_expired_xscale_q;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic over;

      over = {first_word_age_q[layer], 4'b0000} >= dims.hold[layer];
      for (int side = FINER; side <= COARSER; side++) begin
        adjacent_expired_q[layer][side]        <= !rst && adjacent_wait_q[layer][side]
                                                  && adjacent_waited_q[layer][side] && over;
        adjacent_expired_xscale_q[layer][side] <= adjacent_xscale_q[layer][side];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drops
  // --------------------------------------------------------------------------

  // Drops are arbitrated by the layer of the item, because one candidate
  // can expire in its own layer and in both adjacent ones. A layer that has
  // dropped waits BLOCK_TIME cycles, longer than the path from the holder
  // back to stage 3, so that one item gets one pulse.
  logic [LAYERS-1:0][3:0] block_q;
  logic [LAYERS-1:0]      adjacent_expired;
  logic [LAYERS-1:0]      adjacent_expired_xscale;
  logic [LAYERS-1:0][1:0] drop_holder;
  logic [LAYERS-1:0]      eligible;
  logic [LAYERS-1:0]      pick;

  // Candidates of a layer expire in the writers on either side of it
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_adjacent_drop
    logic from_finer;
    logic from_coarser;
    logic xscale_finer;
    logic xscale_coarser;

    if (layer > 0) begin : g_finer
      assign from_finer   = adjacent_expired_q[layer-1][COARSER];
      assign xscale_finer = adjacent_expired_xscale_q[layer-1][COARSER];
    end else begin : g_no_finer
      assign from_finer   = 1'b0;
      assign xscale_finer = 1'b0;
    end

    if (layer < LAYERS - 1) begin : g_coarser
      assign from_coarser   = adjacent_expired_q[layer+1][FINER];
      assign xscale_coarser = adjacent_expired_xscale_q[layer+1][FINER];
    end else begin : g_no_coarser
      assign from_coarser   = 1'b0;
      assign xscale_coarser = 1'b0;
    end

    assign adjacent_expired[layer]        = from_finer || from_coarser;
    assign adjacent_expired_xscale[layer] = from_finer ? xscale_finer : xscale_coarser;
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (expired_q[layer])
        drop_holder[layer] = expired_holder_q[layer];
      else
        drop_holder[layer] = adjacent_expired_xscale[layer] ? HOLDER_XS : HOLDER_CQ;
      eligible[layer] = (expired_q[layer] || adjacent_expired[layer]) && block_q[layer] == 4'd0;
    end
    pick = eligible & (~eligible + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_q           <= '0;
      drop_desc         <= 1'b0;
      drop_kq           <= '0;
      drop_xs           <= 1'b0;
      drop_cq           <= '0;
      ev_drop_keypoint  <= 1'b0;
      ev_drop_candidate <= 1'b0;
    end else begin
      drop_desc         <= 1'b0;
      drop_xs           <= 1'b0;
      ev_drop_keypoint  <= 1'b0;
      ev_drop_candidate <= 1'b0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        drop_kq[layer] <= pick[layer] && drop_holder[layer] == HOLDER_KQ;
        drop_cq[layer] <= pick[layer] && drop_holder[layer] == HOLDER_CQ;
        if (pick[layer]) begin
          block_q[layer] <= 4'(BLOCK_TIME);
          if (drop_holder[layer] == HOLDER_DESC) begin
            drop_desc <= 1'b1;
          end
          if (drop_holder[layer] == HOLDER_XS) begin
            drop_xs <= 1'b1;
          end
          if (drop_holder[layer] == HOLDER_DESC || drop_holder[layer] == HOLDER_KQ) begin
            ev_drop_keypoint <= 1'b1;
          end else begin
            ev_drop_candidate <= 1'b1;
          end
        end else if (block_q[layer] != 4'd0) begin
          block_q[layer] <= block_q[layer] - 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every granted word is the next one of its layer, which the write checks
  // rely on
  always_ff @(posedge clk) begin
    if (!rst && !frame_open) begin
      if (c0_write)
        assert (c0_row == wr_row[0] && c0_word == wr_word[0]);
      if (pyr_write)
        assert (pyr_layer != '0 && int'(pyr_layer) < LAYERS
                && pyr_row == wr_row[pyr_layer] && pyr_word == wr_word[pyr_layer]);
    end
  end

endmodule
