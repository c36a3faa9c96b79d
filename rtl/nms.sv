// ============================================================================
// nms.sv : 3x3 suppression, score rows and candidate queues
// ============================================================================

module nms
  import mullion_pkg::*;
#(
  parameter int QUEUE_DEPTH    = 4,
  parameter int C2_QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dims_t                 dims,
  input  config_t               applied,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  frame_open,

  input  logic                  word_req,
  input  layer_t                word_layer,
  input  row_t                  word_row,
  input  score_slot_t           word_score_slot,
  input  word_t                 word_index,
  input  logic                  word_tested,
  input  logic                  word_closes,
  output logic                  word_ack,

  input  logic                  stream_valid,
  input  col_t                  stream_x,
  input  logic [7:0]            stream_score,
  input  logic                  stream_word_end,
  input  logic                  stream_row_end,
  input  logic                  det_idle,

  output logic                  score_wr_req,
  output layer_t                score_wr_layer,
  output score_slot_t           score_wr_slot,
  output word_t                 score_wr_word,
  output word_data_t            score_wr_data,
  input  logic                  score_wr_gnt,
  output logic                  score_rd_req,
  output layer_t                score_rd_layer,
  output score_slot_t           score_rd_slot,
  output word_t                 score_rd_word,
  input  logic                  score_rd_gnt,
  input  logic                  score_rd_valid,
  input  word_data_t            score_rd_data,

  output row_t  [LAYERS-1:0]    cand_final_row,
  output logic  [LAYERS-1:0]    cq_head_valid,
  output cand_t [LAYERS-1:0]    cq_head,
  input  logic  [LAYERS-1:0]    cq_pop,
  input  logic  [LAYERS-1:0]    drop_cq,
  output logic                  ev_candidate,
  output logic                  ev_cand_overflow,
  output logic                  det_done,
  output logic                  cand_push,
  output logic                  active
);

  localparam int   C2          = 4;
  localparam int   FIRST_X     = 9;
  localparam row_t PATCH_EDGE  = row_t'(8);

  typedef struct packed {
    layer_t      layer;
    row_t        row;
    score_slot_t score_slot;
    word_t       word;
    logic        tested;
    logic        closes;
    col_t        x_last;
    logic [7:0]  thresh;
  } word_info_t;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_READ_UP,
    HS_READ_MID,
    HS_ACK
  } hs_state_t;

  logic open_q;

  always_ff @(posedge clk) begin
    open_q <= frame_open && !rst;
  end

  // --------------------------------------------------------------------------
  // Word handshake
  // --------------------------------------------------------------------------

  // Every word of the detector is announced here before its image read. The
  // announcement is accepted once at most one earlier word is still waiting
  // for its score write, which frees the assembly register and the score
  // buffers that the word will use. A tested word then reads its two score
  // rows before it is acknowledged.
  hs_state_t         hs_state_q;
  logic              hs_parity_q;
  logic [1:0]        outstanding_q;
  word_info_t [1:0]  info_q;
  score_slot_t       mid_slot_q;
  logic              word_ack_q;
  logic              write_done;
  logic              hazard;
  logic              accept_word;

  // A row of one word reads the word that the previous row of the layer has
  // just written, so it waits for every score write to be granted.
  assign hazard      = word_tested && dims.words[word_layer] == word_t'(1) && outstanding_q != 2'd0;
  assign accept_word = hs_state_q == HS_IDLE && word_req && outstanding_q <= 2'd1 && !hazard;
  assign write_done  = score_wr_req && score_wr_gnt;

  always_ff @(posedge clk) begin
    if (rst || open_q) begin
      hs_state_q    <= HS_IDLE;
      hs_parity_q   <= 1'b0;
      outstanding_q <= '0;
      word_ack_q    <= 1'b0;
      score_rd_req  <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + {1'b0, accept_word} - {1'b0, write_done};
      word_ack_q    <= 1'b0;

      case (hs_state_q)
        HS_IDLE: begin
          if (accept_word && word_tested) begin
            score_rd_req <= 1'b1;
            hs_state_q   <= HS_READ_UP;
          end else if (accept_word) begin
            word_ack_q <= 1'b1;
            hs_state_q <= HS_ACK;
          end
        end

        HS_READ_UP: begin
          if (score_rd_gnt) begin
            hs_state_q <= HS_READ_MID;
          end
        end

        HS_READ_MID: begin
          if (score_rd_gnt) begin
            score_rd_req <= 1'b0;
            word_ack_q   <= 1'b1;
            hs_state_q   <= HS_ACK;
          end
        end

        default: begin
          hs_parity_q <= !hs_parity_q;
          hs_state_q  <= HS_IDLE;
        end
      endcase
    end
  end

  // Score rows r - 2 and r - 1 sit in slots (s + 1) mod 3 and (s + 2) mod 3,
  // s being the score slot of row r.
  always_ff @(posedge clk) begin
    if (accept_word) begin
      info_q[hs_parity_q].layer      <= word_layer;
      info_q[hs_parity_q].row        <= word_row;
      info_q[hs_parity_q].score_slot <= word_score_slot;
      info_q[hs_parity_q].word       <= word_index;
      info_q[hs_parity_q].tested     <= word_tested;
      info_q[hs_parity_q].closes     <= word_closes;
      info_q[hs_parity_q].x_last     <= dims.width[word_layer] - col_t'(8);
      info_q[hs_parity_q].thresh     <= applied.thresh[word_layer];
      score_rd_layer                 <= word_layer;
      score_rd_word                  <= word_index;
      score_rd_slot                  <= (word_score_slot == 2'd2) ? 2'd0 : word_score_slot + 2'd1;
      mid_slot_q                     <= (word_score_slot == 2'd0) ? 2'd2 : word_score_slot - 2'd1;
    end else if (hs_state_q == HS_READ_UP && score_rd_gnt) begin
      score_rd_slot <= mid_slot_q;
    end
  end

  assign word_ack = word_ack_q;

  // --------------------------------------------------------------------------
  // Score buffers
  // --------------------------------------------------------------------------

  // buffer_q[{mid, parity}] holds row r - 2 (mid = 0) or r - 1 (mid = 1) of
  // the word with that parity. Each is loaded in the cycle that linebuf
  // drives score_rd_valid, from an enable made here from the grant.
  logic       tag1_valid_q;
  logic       tag1_mid_q;
  logic       tag1_parity_q;
  logic       tag2_valid_q;
  logic [1:0] tag2_buffer_q;
  logic       tag3_valid_q;
  logic [1:0] tag3_buffer_q;
  logic [3:0] buffer_enable_q;

  always_ff @(posedge clk) begin
    tag1_valid_q  <= score_rd_req && score_rd_gnt && !rst && !open_q;
    tag1_mid_q    <= hs_state_q == HS_READ_MID;
    tag1_parity_q <= hs_parity_q;
    tag2_valid_q  <= tag1_valid_q;
    tag2_buffer_q <= {tag1_mid_q, tag1_parity_q};
    tag3_valid_q  <= tag2_valid_q;
    tag3_buffer_q <= tag2_buffer_q;
    for (int buffer = 0; buffer < 4; buffer++) begin
      buffer_enable_q[buffer] <= rst || (tag3_valid_q && tag3_buffer_q == 2'(buffer));
    end
  end

  word_data_t [3:0] buffer_q;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer
    logic buffer_clk;

    clock_gate u_cg_buffer (
      .clk         (clk),
      .enable      (buffer_enable_q[buffer]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    word_data_t data_q;

    always_ff @(posedge buffer_clk) begin
      data_q <= score_rd_data;
    end

    assign buffer_q[buffer] = data_q;
  end

  // --------------------------------------------------------------------------
  // Pipeline clock gate
  // --------------------------------------------------------------------------

  logic pipe_enable_q;
  logic pipe_busy;

  always_ff @(posedge clk) begin
    pipe_enable_q <= rst || frame_open || !det_idle || pipe_busy;
  end

  logic pipe_clk;

  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable_q),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1 : score beat
  // --------------------------------------------------------------------------

  logic       i1_valid;
  col_t       i1_x;
  logic [7:0] i1_score;
  logic       i1_word_end;
  logic       i1_row_end;
  logic       stream_parity_q;
  logic       parity_next;

  assign parity_next = stream_parity_q ^ (i1_valid && i1_word_end);

  // The score lane is decoded from the beat as it enters, one-hot over both
  // parities, so that the column is not a 32-to-1 select behind i1_x.
  logic [1:0][WORD_PIXELS-1:0] lane_q;

  always_ff @(posedge pipe_clk) begin
    if (rst || open_q) begin
      i1_valid        <= 1'b0;
      stream_parity_q <= 1'b0;
    end else begin
      i1_valid        <= stream_valid;
      stream_parity_q <= parity_next;
    end
    i1_x        <= stream_x;
    i1_score    <= stream_score;
    i1_word_end <= stream_word_end;
    i1_row_end  <= stream_row_end;
    for (int parity = 0; parity < 2; parity++) begin
      lane_q[parity] <= (parity_next == 1'(parity)) ? WORD_PIXELS'(1) << stream_x[4:0] : '0;
    end
  end

  layer_t     beat_layer;
  row_t       beat_row;
  logic       beat_tested;
  logic       beat_closes;
  col_t       beat_x_last;
  logic [7:0] beat_thresh;
  logic [7:0] up_score;
  logic [7:0] mid_score;

  assign beat_layer  = info_q[stream_parity_q].layer;
  assign beat_row    = info_q[stream_parity_q].row;
  assign beat_tested = info_q[stream_parity_q].tested;
  assign beat_closes = info_q[stream_parity_q].closes;
  assign beat_x_last = info_q[stream_parity_q].x_last;
  assign beat_thresh = info_q[stream_parity_q].thresh;

  always_comb begin
    up_score  = '0;
    mid_score = '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int lane = 0; lane < WORD_PIXELS; lane++) begin
        if (lane_q[parity][lane]) begin
          up_score  |= buffer_q[{1'b0, 1'(parity)}][8 * lane +: 8];
          mid_score |= buffer_q[{1'b1, 1'(parity)}][8 * lane +: 8];
        end
      end
    end
  end

  // Window of score rows r - 2, r - 1 and r over columns x - 2 .. x
  logic [2:0][2:0][7:0] window_q;
  word_data_t           assembly_q;

  always_ff @(posedge pipe_clk) begin
    if (i1_valid) begin
      for (int row = 0; row < 3; row++) begin
        window_q[row][0] <= window_q[row][1];
        window_q[row][1] <= window_q[row][2];
      end
      window_q[0][2] <= up_score;
      window_q[1][2] <= mid_score;
      window_q[2][2] <= i1_score;

      for (int lane = 0; lane < WORD_PIXELS; lane++) begin
        if (i1_x[4:0] == 5'(lane)) begin
          assembly_q[8 * lane +: 8] <= i1_score;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 : maximum test and score write
  // --------------------------------------------------------------------------

  logic        i2_valid;
  logic        i2_test;
  col_t        i2_x;
  logic [7:0]  i2_thresh;
  layer_t      i2_layer;
  row_t        i2_row;
  logic        i2_row_end;
  logic        i2_tested;
  logic        i2_closes;

  always_ff @(posedge pipe_clk) begin
    if (rst || open_q) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
    end
    i2_test    <= beat_tested && i1_x >= col_t'(FIRST_X) && i1_x <= beat_x_last;
    i2_x       <= i1_x;
    i2_thresh  <= beat_thresh;
    i2_layer   <= beat_layer;
    i2_row     <= beat_row;
    i2_row_end <= i1_row_end;
    i2_tested  <= beat_tested;
    i2_closes  <= beat_closes;
  end

  logic [7:0] centre;
  logic       above_all;
  logic       found;
  cand_t      found_cand;

  assign centre = window_q[1][1];

  always_comb begin
    above_all = 1'b1;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (row != 1 || column != 1) begin
          above_all = above_all && centre > window_q[row][column];
        end
      end
    end
  end

  assign found            = i2_valid && i2_test && centre >= i2_thresh && above_all;
  assign found_cand.x     = i2_x - col_t'(1);
  assign found_cand.y     = i2_row - row_t'(1);
  assign found_cand.score = centre;
  assign found_cand.left  = window_q[1][0];
  assign found_cand.right = window_q[1][2];
  assign found_cand.up    = window_q[0][1];
  assign found_cand.down  = window_q[2][1];

  // A finished word is copied out of the assembly register as soon as the
  // write before it has been granted. The last word of a row can finish
  // while that write still waits, and is then held in place. No beat can
  // overwrite it meanwhile, because the next word is not acknowledged before
  // that write has been granted.
  logic word_finished;
  logic copy_ready;
  logic copy_wait_q;
  logic copy_parity_q;
  logic copy_enable_q;
  logic write_start_q;

  assign word_finished = i1_valid && i1_word_end;
  assign copy_ready    = (word_finished || copy_wait_q)
                      && !write_start_q
                      && !(score_wr_req && !score_wr_gnt);

  always_ff @(posedge clk) begin
    if (rst || open_q) begin
      copy_wait_q   <= 1'b0;
      write_start_q <= 1'b0;
    end else begin
      copy_wait_q   <= (word_finished || copy_wait_q) && !copy_ready;
      write_start_q <= copy_ready;
    end
    if (word_finished) begin
      copy_parity_q <= stream_parity_q;
    end
    copy_enable_q <= rst || copy_ready;
  end

  logic copy_index;

  assign copy_index = word_finished ? stream_parity_q : copy_parity_q;

  logic write_clk;

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (copy_enable_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Write address, one cycle ahead of the data copy
  layer_t      copy_layer_q;
  score_slot_t copy_slot_q;
  word_t       copy_word_q;

  always_ff @(posedge clk) begin
    if (copy_ready) begin
      copy_layer_q <= info_q[copy_index].layer;
      copy_slot_q  <= info_q[copy_index].score_slot;
      copy_word_q  <= info_q[copy_index].word;
    end
  end

  always_ff @(posedge write_clk) begin
    score_wr_data  <= assembly_q;
    score_wr_layer <= copy_layer_q;
    score_wr_slot  <= copy_slot_q;
    score_wr_word  <= copy_word_q;
  end

  always_ff @(posedge clk) begin
    if (rst || open_q) begin
      score_wr_req <= 1'b0;
    end else begin
      score_wr_req <= (score_wr_req && !score_wr_gnt) || write_start_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3 : candidate push
  // --------------------------------------------------------------------------

  logic   i3_valid;
  logic   i3_found;
  cand_t  i3_cand;
  layer_t i3_layer;
  row_t   i3_row;
  logic   i3_row_end;
  logic   i3_tested;
  logic   i3_closes;

  always_ff @(posedge pipe_clk) begin
    if (rst || open_q) begin
      i3_valid   <= 1'b0;
      i3_found   <= 1'b0;
      i3_row_end <= 1'b0;
    end else begin
      i3_valid   <= i2_valid;
      i3_found   <= found;
      i3_row_end <= i2_valid && i2_row_end;
    end
    i3_cand   <= found_cand;
    i3_layer  <= i2_layer;
    i3_row    <= i2_row;
    i3_tested <= i2_tested;
    i3_closes <= i2_closes;
  end

  assign pipe_busy = stream_valid || i1_valid || i2_valid || i3_valid;

  // --------------------------------------------------------------------------
  // Candidate queues
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0] queue_accept;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_queue
    cand_queue #(
      .DEPTH (layer == C2 ? C2_QUEUE_DEPTH : QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .clear      (open_q),
      .wake       (frame_open || (found && i2_layer == layer_t'(layer))),
      .push       (i3_found && i3_layer == layer_t'(layer)),
      .push_data  (i3_cand),
      .pop        (cq_pop[layer] || drop_cq[layer]),
      .accept     (queue_accept[layer]),
      .head_valid (cq_head_valid[layer]),
      .head       (cq_head[layer])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || open_q) begin
      ev_candidate     <= 1'b0;
      ev_cand_overflow <= 1'b0;
    end else begin
      ev_candidate     <= i3_found;
      ev_cand_overflow <= i3_found && !queue_accept[i3_layer];
    end
  end

  // --------------------------------------------------------------------------
  // Final rows
  // --------------------------------------------------------------------------

  // Row r of a tested pass finishes row r - 1. Every row from h - 8 on has no
  // candidate row left above the bottom patch edge, so it closes the layer.
  // A layer of 8 rows or fewer keeps the opening value, which already covers
  // all of its rows.
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (rst || frame_open) begin
        cand_final_row[layer] <= PATCH_EDGE;
      end else if (i3_row_end && i3_layer == layer_t'(layer) && i3_closes && dims.height[layer] > PATCH_EDGE) begin
        cand_final_row[layer] <= dims.height[layer];
      end else if (i3_row_end && i3_layer == layer_t'(layer) && i3_tested) begin
        cand_final_row[layer] <= i3_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame done
  // --------------------------------------------------------------------------

  // det_done also waits for the candidate queues to drain, because no other
  // done input of the frame controller covers them. armed_q ignores the idle
  // level of the detector until it has left idle in the new frame.
  logic armed_q;
  logic drained;

  assign drained = det_idle
                && !pipe_busy
                && !write_start_q
                && !copy_wait_q
                && !score_wr_req
                && hs_state_q == HS_IDLE
                && !word_req
                && outstanding_q == '0
                && cq_head_valid == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q  <= 1'b0;
      det_done <= 1'b1;
    end else if (open_q) begin
      armed_q  <= 1'b0;
      det_done <= 1'b0;
    end else begin
      if (!det_idle) begin
        armed_q <= 1'b1;
      end
      if (armed_q && drained) begin
        det_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  // The last two terms are the edges at which det_done is armed or raised
  assign cand_push = i3_found;
  assign active    = hs_state_q != HS_IDLE || outstanding_q != '0 || word_ack_q || score_rd_req
                  || score_wr_req || tag1_valid_q || tag2_valid_q || tag3_valid_q
                  || (|buffer_enable_q) || pipe_busy || copy_wait_q || write_start_q || copy_enable_q
                  || (|cq_head_valid) || ev_candidate || ev_cand_overflow
                  || (armed_q && drained && !det_done) || (!det_idle && !armed_q);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic reset_tail_q;

  always_ff @(posedge clk) begin
    reset_tail_q <= rst;
    if (!rst && !reset_tail_q) begin
      assert (score_rd_valid == |buffer_enable_q);
      assert (!(write_start_q && score_wr_req && !score_wr_gnt));
      assert (!(copy_wait_q && i1_valid));
    end
  end

endmodule
