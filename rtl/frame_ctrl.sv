// ============================================================================
// frame_ctrl.sv : frame sequencing, applied set and counters
// ============================================================================

module frame_ctrl
  import mullion_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  config_t     cfg,

  output logic        report_valid,
  output config_t     report_applied,
  output logic [15:0] report_applied_frame,
  output snapshot_t   report_snapshot,
  output logic        report_snapshot_valid,

  output logic        may_open,
  output config_t     pending,
  input  logic        frame_start,
  output logic        frame_active,

  output logic        frame_open,
  output config_t     applied,
  output dims_t       dims,
  output logic [15:0] frame_number,

  input  logic        c0_done,
  input  logic        pyr_done,
  input  logic        det_done,
  input  logic        xs_idle,
  input  logic        desc_idle,

  input  logic        ev_line_error,
  input  logic        ev_frame_error,
  input  logic        ev_candidate,
  input  logic        ev_cand_overflow,
  input  logic        ev_cand_adjacent_drop,
  input  logic        ev_kq_overflow,
  input  logic        ev_drop_candidate,
  input  logic        ev_drop_keypoint,
  input  logic        ev_emitted,
  input  logic        ev_capped
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam config_t DEFAULT_CONFIG = '{
    cap:    16'hFFFF,
    thresh: {LAYERS{8'd20}},
    height: row_t'(MAX_HEIGHT),
    width:  col_t'(MAX_WIDTH)
  };

  // floor(x / 3) is (x * 2731) >> 13 for every x below 4096.
  localparam int THIRD_SCALE = 2731;
  localparam int THIRD_SHIFT = 13;

  // Cycles from frame_open until the done inputs are trusted, so that every
  // unit has cleared its level from the previous frame.
  localparam int SETTLE = 4;

  localparam int COUNTERS = 7;
  localparam int EMITTED    = 0;
  localparam int CAPPED     = 1;
  localparam int LATE_KP    = 2;
  localparam int LATE_CAND  = 3;
  localparam int LINE_ERR   = 4;
  localparam int FRAME_ERR  = 5;
  localparam int CANDIDATES = 6;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  function automatic config_t clamp_config(config_t raw);
    config_t legal;
    legal = raw;

    if (raw.width < col_t'(MIN_WIDTH)) begin
      legal.width = col_t'(MIN_WIDTH);
    end else if (raw.width > col_t'(MAX_WIDTH)) begin
      legal.width = col_t'(MAX_WIDTH);
    end else begin
      legal.width = col_t'((12'(raw.width) + 12'd2) & ~12'd3);
    end

    if (raw.height < row_t'(MIN_HEIGHT)) begin
      legal.height = row_t'(MIN_HEIGHT);
    end else if (raw.height > row_t'(MAX_HEIGHT)) begin
      legal.height = row_t'(MAX_HEIGHT);
    end

    return legal;
  endfunction

  function automatic logic [11:0] two_thirds(logic [10:0] size);
    logic [24:0] product;
    product = 25'({size, 1'b0}) * 25'(THIRD_SCALE);
    return 12'(product >> THIRD_SHIFT);
  endfunction

  function automatic word_t word_count(col_t width);
    logic [11:0] rounded;
    rounded = 12'(width) + 12'd31;
    return word_t'(rounded >> 5);
  endfunction

  // Narrow frames keep at least HOLD_FLOOR cycles, so that a few descriptors
  // fit in the window whatever the row time. The floor is found by comparing
  // the width with a per-layer constant, beside the product instead of after it.
  function automatic col_t floor_width(logic [8:0] factor);
    return col_t'((HOLD_FLOOR * 32 + int'(factor) - 1) / int'(factor));
  endfunction

  function automatic hold_t hold_cycles(col_t width, logic [8:0] factor);
    logic [19:0] product;
    product = 20'(width) * 20'(factor);
    if (width < floor_width(factor)) begin
      return hold_t'(HOLD_FLOOR);
    end
    return hold_t'(product >> 5);
  endfunction

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Sequencing state
  // --------------------------------------------------------------------------

  logic [2:0] cfg_pipe_q;
  logic       cfg_update;
  logic       received_q;
  logic       opened_q;
  logic       pending_new_q;
  logic       apply_now;
  logic       in_frame_q;
  logic       started_q;
  logic       may_open_q;
  logic [3:0] open_pipe_q;
  logic [SETTLE-1:0] settle_q;
  logic       armed_q;
  logic       done_q;
  logic       close_q;
  logic       close_next;
  logic       in_frame_next;
  logic       report_valid_q;
  logic       snapshot_valid_q;

  assign cfg_update    = cfg_pipe_q[2];
  assign apply_now     = cfg_update && !opened_q;
  assign close_next    = in_frame_q && armed_q && done_q && !close_q;
  assign in_frame_next = (in_frame_q && !close_q) || frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pipe_q       <= '0;
      received_q       <= 1'b0;
      opened_q         <= 1'b0;
      pending_new_q    <= 1'b0;
      in_frame_q       <= 1'b0;
      started_q        <= 1'b0;
      may_open_q       <= 1'b0;
      open_pipe_q      <= '0;
      settle_q         <= '0;
      armed_q          <= 1'b0;
      done_q           <= 1'b0;
      close_q          <= 1'b0;
      report_valid_q   <= 1'b0;
      snapshot_valid_q <= 1'b0;
    end else begin
      cfg_pipe_q <= {cfg_pipe_q[1:0], cfg_valid};
      received_q <= received_q || cfg_update;
      opened_q   <= opened_q || frame_start;

      if (cfg_update && opened_q) begin
        pending_new_q <= 1'b1;
      end else if (open_pipe_q[0]) begin
        pending_new_q <= 1'b0;
      end

      in_frame_q <= in_frame_next;
      started_q  <= started_q || open_pipe_q[0];

      // pix_in samples pending when it opens a frame, two cycles before the
      // set is applied here. A new set therefore lands in pending three
      // cycles after cfg_valid, and may_open stays low until it has.
      may_open_q <= (received_q || cfg_update) && !in_frame_next && !cfg_valid && !cfg_pipe_q[0] && !cfg_pipe_q[1];

      open_pipe_q <= {open_pipe_q[2:0], frame_start};
      settle_q    <= {settle_q[SETTLE-2:0], open_pipe_q[3]};

      if (open_pipe_q[3]) begin
        armed_q <= 1'b0;
      end else if (settle_q[SETTLE-1]) begin
        armed_q <= 1'b1;
      end

      done_q  <= c0_done && pyr_done && det_done && xs_idle && desc_idle;
      close_q <= close_next;

      report_valid_q   <= apply_now || open_pipe_q[1] || close_q;
      snapshot_valid_q <= snapshot_valid_q || close_q;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic pending_enable_q;
  logic applied_enable_q;
  logic dims_enable_q;
  logic count_enable_q;
  logic snapshot_enable_q;

  always_ff @(posedge clk) begin
    pending_enable_q  <= rst || cfg_pipe_q[1];
    applied_enable_q  <= rst || frame_start || (cfg_pipe_q[1] && !opened_q);
    dims_enable_q     <= rst || open_pipe_q[0] || open_pipe_q[1];
    count_enable_q    <= rst || in_frame_next;
    snapshot_enable_q <= rst || close_next;
  end

  logic pending_clk;
  logic applied_clk;
  logic dims_clk;
  logic count_clk;
  logic snapshot_clk;

  clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (pending_enable_q),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  clock_gate u_cg_applied (
    .clk         (clk),
    .enable      (applied_enable_q),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  clock_gate u_cg_dims (
    .clk         (clk),
    .enable      (dims_enable_q),
    .test_enable (scan_en),
    .gated_clk   (dims_clk)
  );

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (count_enable_q),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_cg_snapshot (
    .clk         (clk),
    .enable      (snapshot_enable_q),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // --------------------------------------------------------------------------
  // Pending set
  // --------------------------------------------------------------------------

  // Pure data. It is read only once received_q is set, and regs holds cfg
  // still for far longer than the three cycles after cfg_valid.
  config_t pending_q;

  always_ff @(posedge pending_clk) begin
    pending_q <= clamp_config(cfg);
  end

  // --------------------------------------------------------------------------
  // Applied set and frame number
  // --------------------------------------------------------------------------

  config_t     applied_q;
  logic [15:0] applied_frame_q;
  logic [15:0] frame_q;
  logic [15:0] frame_next;

  assign frame_next = started_q ? frame_q + 16'd1 : 16'd0;

  always_ff @(posedge applied_clk) begin
    if (rst) begin
      applied_q       <= DEFAULT_CONFIG;
      applied_frame_q <= '0;
      frame_q         <= '0;
    end else if (open_pipe_q[0]) begin
      applied_q <= pending_q;
      frame_q   <= frame_next;
      if (pending_new_q) begin
        applied_frame_q <= frame_next;
      end
    end else if (apply_now) begin
      applied_q       <= clamp_config(cfg);
      applied_frame_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Layer geometry
  // --------------------------------------------------------------------------

  logic [11:0] d0_width_q;
  logic [11:0] d0_height_q;
  dims_t       dims_q;
  col_t  [LAYERS-1:0] layer_width;
  row_t  [LAYERS-1:0] layer_height;

  assign layer_width[0]  = applied_q.width;
  assign layer_width[1]  = col_t'(d0_width_q);
  assign layer_width[2]  = applied_q.width >> 1;
  assign layer_width[3]  = col_t'(d0_width_q >> 1);
  assign layer_width[4]  = applied_q.width >> 2;
  assign layer_width[5]  = col_t'(d0_width_q >> 2);

  assign layer_height[0] = applied_q.height;
  assign layer_height[1] = row_t'(d0_height_q);
  assign layer_height[2] = applied_q.height >> 1;
  assign layer_height[3] = row_t'(d0_height_q >> 1);
  assign layer_height[4] = applied_q.height >> 2;
  assign layer_height[5] = row_t'(d0_height_q >> 2);

  always_ff @(posedge dims_clk) begin
    if (rst) begin
      d0_width_q  <= '0;
      d0_height_q <= '0;
      dims_q      <= '0;
    end else if (open_pipe_q[1]) begin
      d0_width_q  <= two_thirds(applied_q.width);
      d0_height_q <= two_thirds(11'(applied_q.height));
    end else if (open_pipe_q[2]) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        dims_q.width[layer]  <= layer_width[layer];
        dims_q.height[layer] <= layer_height[layer];
        dims_q.words[layer]  <= word_count(layer_width[layer]);
        dims_q.hold[layer]   <= hold_cycles(applied_q.width, HOLD_FACTOR[layer]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][15:0] count_q;
  logic [COUNTERS-1:0][15:0] count_next;
  logic                      start_line_error_q;

  // A line error on a TUSER beat that also carries TLAST comes in the
  // frame_start cycle, while the counter gate is still closed. It is held one
  // cycle on the free clock and counted at the clear. No other event can come
  // in that cycle, as the check at the end of this module asserts.
  always_ff @(posedge clk) begin
    start_line_error_q <= frame_start && ev_line_error;
  end

  assign increment[EMITTED]    = 2'(ev_emitted);
  assign increment[CAPPED]     = 2'(ev_capped);
  assign increment[LATE_KP]    = 2'(ev_kq_overflow) + 2'(ev_drop_keypoint);
  assign increment[LATE_CAND]  = 2'(ev_cand_overflow) + 2'(ev_cand_adjacent_drop) + 2'(ev_drop_candidate);
  assign increment[LINE_ERR]   = 2'(ev_line_error) + 2'(start_line_error_q);
  assign increment[FRAME_ERR]  = 2'(ev_frame_error);
  assign increment[CANDIDATES] = 2'(ev_candidate);

  // The clear waits for the cycle after frame_start so that the gate, which
  // follows in_frame, is already open.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      count_next[index] = saturating_add(open_pipe_q[0] ? 16'd0 : count_q[index], increment[index]);
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  snapshot_t snapshot_q;

  // Take count_next so that events of the closing cycle are kept.
  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot_q <= '0;
    end else if (close_q) begin
      snapshot_q.frame           <= frame_q;
      snapshot_q.emitted         <= count_next[EMITTED];
      snapshot_q.capped          <= count_next[CAPPED];
      snapshot_q.late_keypoints  <= count_next[LATE_KP];
      snapshot_q.late_candidates <= count_next[LATE_CAND];
      snapshot_q.line_errors     <= count_next[LINE_ERR];
      snapshot_q.frame_errors    <= count_next[FRAME_ERR];
      snapshot_q.candidates      <= count_next[CANDIDATES];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign report_valid          = report_valid_q;
  assign report_applied        = applied_q;
  assign report_applied_frame  = applied_frame_q;
  assign report_snapshot       = snapshot_q;
  assign report_snapshot_valid = snapshot_valid_q;

  assign may_open     = may_open_q;
  assign pending      = pending_q;
  assign frame_active = frame_start || in_frame_q;
  assign frame_open   = open_pipe_q[3];
  assign applied      = applied_q;
  assign dims         = dims_q;
  assign frame_number = frame_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [1:0] may_open_history_q;

  always_ff @(posedge clk) begin
    may_open_history_q <= {may_open_history_q[0], may_open_q};
    if (!rst) begin
      assert (!frame_start || may_open_history_q[1]);
      assert (!frame_start || !(ev_frame_error || ev_candidate || ev_cand_overflow || ev_cand_adjacent_drop
                                || ev_kq_overflow || ev_drop_candidate || ev_drop_keypoint || ev_emitted
                                || ev_capped));
    end
  end

endmodule
