// ============================================================================
// mullion_fde.sv : keypoint engine top level
// ============================================================================

module mullion_fde
  import mullion_pkg::*;
#(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic              core_rst;
  logic              rst_pix_in;
  logic              rst_pyramid;
  logic [LAYERS-2:0] rst_pyramid_target;
  logic              rst_linebuf;
  logic [MACROS-1:0] rst_linebuf_bank;
  logic              rst_row_guard;
  logic              rst_sched;
  logic              rst_detect;
  logic              rst_nms;
  logic              rst_xscale;
  logic              rst_desc;
  logic              rst_kp_out;
  logic              rst_regs;
  logic              rst_frame_ctrl;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_copy u_rst_pix_in     (.clk(clk), .rst_in(core_rst), .rst(rst_pix_in));
  reset_copy u_rst_pyramid    (.clk(clk), .rst_in(core_rst), .rst(rst_pyramid));
  reset_copy u_rst_linebuf    (.clk(clk), .rst_in(core_rst), .rst(rst_linebuf));
  reset_copy u_rst_sched      (.clk(clk), .rst_in(core_rst), .rst(rst_sched));
  reset_copy u_rst_detect     (.clk(clk), .rst_in(core_rst), .rst(rst_detect));
  reset_copy u_rst_nms        (.clk(clk), .rst_in(core_rst), .rst(rst_nms));
  reset_copy u_rst_xscale     (.clk(clk), .rst_in(core_rst), .rst(rst_xscale));
  reset_copy u_rst_desc       (.clk(clk), .rst_in(core_rst), .rst(rst_desc));
  reset_copy u_rst_kp_out     (.clk(clk), .rst_in(core_rst), .rst(rst_kp_out));
  reset_copy u_rst_regs       (.clk(clk), .rst_in(core_rst), .rst(rst_regs));
  reset_copy u_rst_frame_ctrl (.clk(clk), .rst_in(core_rst), .rst(rst_frame_ctrl));
  reset_copy u_rst_row_guard  (.clk(clk), .rst_in(core_rst), .rst(rst_row_guard));

  // The pyramid targets and the line buffer banks each take a copy of their
  // own, because the loads of one copy for the unit spread over the strip.
  // Every copy has the latency of the unit copies, so all leave reset on the
  // same edge.
  for (genvar target = 0; target < LAYERS - 1; target++) begin : g_rst_pyramid_target
    reset_copy u_rst (.clk(clk), .rst_in(core_rst), .rst(rst_pyramid_target[target]));
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_rst_linebuf_bank
    reset_copy u_rst (.clk(clk), .rst_in(core_rst), .rst(rst_linebuf_bank[macro]));
  end

  // ==========================================================================
  // Coarse clock gates
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Frame run
  // --------------------------------------------------------------------------

  // The units that work only on a frame stop while no frame is open. A beat
  // at the pixel port, an open frame or a core reset starts them, and they
  // run on for CLOCK_TAIL cycles after the last of these. The tail lets
  // their event and drop pulses clear, and keeps them running while a TUSER
  // beat held through a drain opens the next frame.
  localparam int CLOCK_TAIL = 15;

  logic       frame_active;
  logic       beat_wake_q;
  logic [3:0] clock_tail_q;
  logic       clock_run_q;

  always_ff @(posedge clk) begin
    beat_wake_q <= s_axis_tvalid;
    if (core_rst || frame_active || beat_wake_q) begin
      clock_tail_q <= 4'(CLOCK_TAIL);
    end else if (clock_tail_q != 4'd0) begin
      clock_tail_q <= clock_tail_q - 4'd1;
    end
    clock_run_q <= core_rst || frame_active || beat_wake_q || clock_tail_q != 4'd0;
  end

  // Every unit but linebuf sees the frame run only up to OPEN_WINDOW cycles
  // after frame_start, which covers frame_open and the settle counts behind
  // it. Inside the frame each one follows its own work below. A beat taken
  // in a frame does not wake them.
  localparam int OPEN_WINDOW = 15;

  logic       frame_start;
  logic [3:0] opening_q;
  logic       unit_run_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      opening_q <= '0;
    end else if (frame_start) begin
      opening_q <= 4'(OPEN_WINDOW);
    end else if (opening_q != 4'd0) begin
      opening_q <= opening_q - 4'd1;
    end
    unit_run_q <= core_rst || frame_start || opening_q != 4'd0
               || (!frame_active && (beat_wake_q || clock_tail_q != 4'd0));
  end

  // --------------------------------------------------------------------------
  // Unit activity
  // --------------------------------------------------------------------------

  // Each enable flop is set by the unit's reset copy, by a run flop, by the
  // unit's own activity and for UNIT_TAIL edges after it, and by a wake term
  // that is known one edge before the unit's inputs move. The tail covers
  // the flops that follow an active one by up to four stages, so that a
  // stopped unit holds exactly the state that a running one would.
  localparam int UNIT_TAIL = 4;

  localparam int SCHED   = 0;
  localparam int DETECT  = 1;
  localparam int NMS     = 2;
  localparam int XSCALE  = 3;
  localparam int DESC    = 4;
  localparam int KP_OUT  = 5;
  localparam int PYRAMID = 6;
  localparam int UNITS   = 7;

  logic             pyr_active;
  logic             sched_active;
  logic             det_active;
  logic             nms_active;
  logic             xs_active;
  logic             desc_active;
  logic             kp_out_active;
  logic             cand_push;
  logic             kp_push;
  logic             c0_wr_gnt;
  logic             pyr_wr_gnt;

  logic [UNITS-1:0] unit_rst;
  logic [UNITS-1:0] unit_busy;
  logic [UNITS-1:0] unit_kick;
  logic [UNITS-1:0] unit_wake;
  logic [UNITS-1:0] unit_enable;
  logic [UNITS-1:0] unit_enable_q;

  assign unit_rst = {rst_pyramid, rst_kp_out, rst_desc, rst_xscale, rst_nms, rst_detect, rst_sched};

  assign unit_busy[SCHED]   = sched_active;
  assign unit_busy[DETECT]  = det_active;
  assign unit_busy[NMS]     = nms_active;
  assign unit_busy[XSCALE]  = xs_active;
  assign unit_busy[DESC]    = desc_active;
  assign unit_busy[KP_OUT]  = kp_out_active;
  assign unit_busy[PYRAMID] = pyr_active;

  // A write grant moves the write progress at the next edge. The scheduler
  // and the pyramid register it there and need two more edges to see a row
  // become ready, so the grant also starts their tails.
  assign unit_kick = {c0_wr_gnt || pyr_wr_gnt, 5'b0, c0_wr_gnt || pyr_wr_gnt};

  // A unit fed by another one runs at each edge of its source and the one
  // after. The candidate and keypoint pushes fill a queue head at the next
  // edge, after which the head keeps its consumer active.
  assign unit_wake[SCHED]   = 1'b0;
  assign unit_wake[DETECT]  = unit_enable[SCHED] || unit_enable_q[SCHED];
  assign unit_wake[NMS]     = unit_enable[DETECT] || unit_enable_q[DETECT];
  assign unit_wake[XSCALE]  = cand_push;
  assign unit_wake[DESC]    = kp_push;
  assign unit_wake[KP_OUT]  = unit_enable[DESC] || unit_enable_q[DESC];
  assign unit_wake[PYRAMID] = 1'b0;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit_enable
    logic [2:0] tail_q;

    always_ff @(posedge clk) begin
      if (unit_rst[unit] || unit_busy[unit] || unit_kick[unit]) begin
        tail_q <= 3'(UNIT_TAIL);
      end else if (tail_q != 3'd0) begin
        tail_q <= tail_q - 3'd1;
      end
    end

    assign unit_enable[unit] = unit_rst[unit] || unit_run_q || unit_busy[unit] || unit_kick[unit]
                            || unit_wake[unit] || tail_q != 3'd0;

    always_ff @(posedge clk) begin
      unit_enable_q[unit] <= unit_enable[unit];
    end
  end

  // --------------------------------------------------------------------------
  // Enable flops
  // --------------------------------------------------------------------------

  // One enable flop a gate, set from the unit's own reset copy. frame_open
  // reaches the units five edges after the TUSER beat is taken, and the run
  // flop and these flops open the gates at least two edges before that.
  logic linebuf_clk_en_q;
  logic pyramid_clk_en_q;
  logic sched_clk_en_q;
  logic detect_clk_en_q;
  logic nms_clk_en_q;
  logic xscale_clk_en_q;
  logic desc_clk_en_q;
  logic kp_out_clk_en_q;

  always_ff @(posedge clk) begin
    linebuf_clk_en_q <= rst_linebuf || clock_run_q;
  end

  assign pyramid_clk_en_q = unit_enable_q[PYRAMID];
  assign sched_clk_en_q   = unit_enable_q[SCHED];
  assign detect_clk_en_q  = unit_enable_q[DETECT];
  assign nms_clk_en_q     = unit_enable_q[NMS];
  assign xscale_clk_en_q  = unit_enable_q[XSCALE];
  assign desc_clk_en_q    = unit_enable_q[DESC];
  assign kp_out_clk_en_q  = unit_enable_q[KP_OUT];

  logic linebuf_clk;
  logic pyramid_clk;
  logic sched_clk;
  logic detect_clk;
  logic nms_clk;
  logic xscale_clk;
  logic desc_clk;
  logic kp_out_clk;

  clock_gate u_cg_linebuf (
    .clk         (clk),
    .enable      (linebuf_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (linebuf_clk)
  );

  clock_gate u_cg_pyramid (
    .clk         (clk),
    .enable      (pyramid_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (pyramid_clk)
  );

  clock_gate u_cg_sched (
    .clk         (clk),
    .enable      (sched_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  clock_gate u_cg_detect (
    .clk         (clk),
    .enable      (detect_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  clock_gate u_cg_nms (
    .clk         (clk),
    .enable      (nms_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (nms_clk)
  );

  clock_gate u_cg_xscale (
    .clk         (clk),
    .enable      (xscale_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (xscale_clk)
  );

  clock_gate u_cg_desc (
    .clk         (clk),
    .enable      (desc_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  clock_gate u_cg_kp_out (
    .clk         (clk),
    .enable      (kp_out_clk_en_q),
    .test_enable (scan_en),
    .gated_clk   (kp_out_clk)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic        cfg_valid;
  config_t     cfg;
  logic        report_valid;
  config_t     report_applied;
  logic [15:0] report_applied_frame;
  snapshot_t   report_snapshot;
  logic        report_snapshot_valid;
  logic        may_open;
  config_t     pending;
  logic        frame_open;
  config_t     applied;
  dims_t       dims;
  logic [15:0] frame_number;
  logic        c0_done;
  logic        pyr_done;
  logic        det_done;
  logic        xs_idle;
  logic        desc_idle;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic ev_line_error;
  logic ev_frame_error;
  logic ev_candidate;
  logic ev_cand_overflow;
  logic ev_cand_adjacent_drop;
  logic ev_kq_overflow;
  logic ev_drop_candidate;
  logic ev_drop_keypoint;
  logic ev_emitted;
  logic ev_capped;

  // --------------------------------------------------------------------------
  // Line buffer ports
  // --------------------------------------------------------------------------

  logic              c0_wr_req;
  row_t              c0_wr_row;
  slot_t             c0_wr_slot;
  word_t             c0_wr_word;
  word_data_t        c0_wr_data;

  logic              pyr_wr_req;
  layer_t            pyr_wr_layer;
  row_t              pyr_wr_row;
  slot_t             pyr_wr_slot;
  word_t             pyr_wr_word;
  word_data_t        pyr_wr_data;
  logic              pyr_rd_req;
  layer_t            pyr_rd_layer;
  slot_t             pyr_rd_slot;
  word_t             pyr_rd_word;
  logic              pyr_rd_gnt;
  logic              pyr_rd_valid;
  word_data_t        pyr_rd_data;

  logic              det_rd_req;
  layer_t            det_rd_layer;
  slot_t             det_rd_slot;
  word_t             det_rd_word;
  logic              det_rd_gnt;
  logic              det_rd_valid;
  word_data_t        det_rd_data;

  logic              score_wr_req;
  layer_t            score_wr_layer;
  score_slot_t       score_wr_slot;
  word_t             score_wr_word;
  word_data_t        score_wr_data;
  logic              score_wr_gnt;
  logic              score_rd_req;
  layer_t            score_rd_layer;
  score_slot_t       score_rd_slot;
  word_t             score_rd_word;
  logic              score_rd_gnt;
  logic              score_rd_valid;
  word_data_t        score_rd_data;

  logic              xs_rd_req;
  layer_t            xs_rd_layer;
  slot_t             xs_rd_slot;
  word_t             xs_rd_word;
  logic              xs_rd_gnt;
  logic              xs_rd_valid;
  word_data_t        xs_rd_data;

  logic              desc_rd_req;
  layer_t            desc_rd_layer;
  slot_t             desc_rd_slot;
  word_t             desc_rd_word;
  logic              desc_rd_gnt;
  logic              desc_rd_valid;
  word_data_t        desc_rd_data;

  // --------------------------------------------------------------------------
  // Write progress and row guard
  // --------------------------------------------------------------------------

  row_t  [LAYERS-1:0] wr_row;
  word_t [LAYERS-1:0] wr_word;
  row_t  [LAYERS-1:0] cand_final_row;
  row_t  [3:0]        pyr_need_row;
  row_t  [LAYERS-1:0] det_need_row;

  logic               desc_item_valid;
  layer_t             desc_item_layer;
  row_t               desc_item_row;
  col_t               desc_item_col;
  logic               xs_item_valid;
  layer_t             xs_item_layer;
  row_t               xs_item_row;
  col_t               xs_item_col;

  logic               drop_desc;
  logic  [LAYERS-1:0] drop_kq;
  logic               drop_xs;
  logic  [LAYERS-1:0] drop_cq;
  logic  [LAYERS-1:0] patch_ready;
  hold_t [LAYERS-1:0] time_left;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  logic      [LAYERS-1:0] cq_head_valid;
  cand_t     [LAYERS-1:0] cq_head;
  logic      [LAYERS-1:0] cq_pop;
  row_t      [LAYERS-1:0] cq_head_row;
  col_t      [LAYERS-1:0] cq_head_col;

  logic      [LAYERS-1:0] kq_head_valid;
  keypoint_t [LAYERS-1:0] kq_head;
  logic      [LAYERS-1:0] kq_pop;
  row_t      [LAYERS-1:0] kq_head_row;
  col_t      [LAYERS-1:0] kq_head_col;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_head_position
    assign cq_head_row[layer] = cq_head[layer].y;
    assign cq_head_col[layer] = cq_head[layer].x;
    assign kq_head_row[layer] = kq_head[layer].y;
    assign kq_head_col[layer] = kq_head[layer].x;
  end

  // --------------------------------------------------------------------------
  // Detector path
  // --------------------------------------------------------------------------

  logic               next_valid;
  layer_t             next_layer;
  row_t               next_row;
  slot_t              next_window_slot;
  score_slot_t        next_score_slot;
  col_t               next_width;
  word_t              next_words;
  logic               next_tested;
  logic               next_closes;
  logic               next_take;
  row_t  [LAYERS-1:0] pending_row;
  logic               all_given;

  logic               word_req;
  layer_t             word_layer;
  row_t               word_row;
  score_slot_t        word_score_slot;
  word_t              word_index;
  logic               word_tested;
  logic               word_closes;
  logic               word_ack;

  logic               stream_valid;
  col_t               stream_x;
  logic [7:0]         stream_score;
  logic               stream_word_end;
  logic               stream_row_end;
  logic               det_idle;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  logic         rec_valid;
  logic         rec_ready;
  layer_t       rec_layer;
  keypoint_t    rec_keypoint;
  logic [5:0]   rec_orient;
  logic [511:0] rec_descriptor;

  // ==========================================================================
  // Register file and frame control
  // ==========================================================================

  regs u_regs (
    .pclk                  (pclk),
    .presetn               (presetn),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_pprot             (apb_pprot),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clk                   (clk),
    .rst                   (rst_regs),
    .cfg_valid             (cfg_valid),
    .cfg                   (cfg),
    .report_valid          (report_valid),
    .report_applied        (report_applied),
    .report_applied_frame  (report_applied_frame),
    .report_snapshot       (report_snapshot),
    .report_snapshot_valid (report_snapshot_valid)
  );

  frame_ctrl u_frame_ctrl (
    .clk                   (clk),
    .rst                   (rst_frame_ctrl),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg                   (cfg),
    .report_valid          (report_valid),
    .report_applied        (report_applied),
    .report_applied_frame  (report_applied_frame),
    .report_snapshot       (report_snapshot),
    .report_snapshot_valid (report_snapshot_valid),
    .may_open              (may_open),
    .pending               (pending),
    .frame_start           (frame_start),
    .frame_active          (frame_active),
    .frame_open            (frame_open),
    .applied               (applied),
    .dims                  (dims),
    .frame_number          (frame_number),
    .c0_done               (c0_done),
    .pyr_done              (pyr_done),
    .det_done              (det_done),
    .xs_idle               (xs_idle),
    .desc_idle             (desc_idle),
    .ev_line_error         (ev_line_error),
    .ev_frame_error        (ev_frame_error),
    .ev_candidate          (ev_candidate),
    .ev_cand_overflow      (ev_cand_overflow),
    .ev_cand_adjacent_drop (ev_cand_adjacent_drop),
    .ev_kq_overflow        (ev_kq_overflow),
    .ev_drop_candidate     (ev_drop_candidate),
    .ev_drop_keypoint      (ev_drop_keypoint),
    .ev_emitted            (ev_emitted),
    .ev_capped             (ev_capped)
  );

  // ==========================================================================
  // Pixel input and pyramid
  // ==========================================================================

  pix_in u_pix_in (
    .clk            (clk),
    .rst            (rst_pix_in),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .may_open       (may_open),
    .pending        (pending),
    .frame_start    (frame_start),
    .c0_done        (c0_done),
    .c0_wr_req      (c0_wr_req),
    .c0_wr_row      (c0_wr_row),
    .c0_wr_slot     (c0_wr_slot),
    .c0_wr_word     (c0_wr_word),
    .c0_wr_data     (c0_wr_data),
    .c0_wr_gnt      (c0_wr_gnt),
    .ev_line_error  (ev_line_error),
    .ev_frame_error (ev_frame_error)
  );

  pyramid u_pyramid (
    .clk          (pyramid_clk),
    .rst          (rst_pyramid),
    .target_rst   (rst_pyramid_target),
    .scan_en      (scan_en),
    .dims         (dims),
    .frame_open   (frame_open),
    .wr_row       (wr_row),
    .wr_word      (wr_word),
    .pyr_rd_req   (pyr_rd_req),
    .pyr_rd_layer (pyr_rd_layer),
    .pyr_rd_slot  (pyr_rd_slot),
    .pyr_rd_word  (pyr_rd_word),
    .pyr_rd_gnt   (pyr_rd_gnt),
    .pyr_rd_valid (pyr_rd_valid),
    .pyr_rd_data  (pyr_rd_data),
    .pyr_wr_req   (pyr_wr_req),
    .pyr_wr_layer (pyr_wr_layer),
    .pyr_wr_row   (pyr_wr_row),
    .pyr_wr_slot  (pyr_wr_slot),
    .pyr_wr_word  (pyr_wr_word),
    .pyr_wr_data  (pyr_wr_data),
    .pyr_wr_gnt   (pyr_wr_gnt),
    .pyr_need_row (pyr_need_row),
    .pyr_done     (pyr_done),
    .active       (pyr_active)
  );

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  linebuf u_linebuf (
    .clk               (linebuf_clk),
    .sram_clk          (clk),
    .rst               (rst_linebuf),
    .bank_rst          (rst_linebuf_bank),
    .guard_rst         (rst_row_guard),
    .scan_en           (scan_en),
    .dims              (dims),
    .frame_open        (frame_open),
    .c0_wr_req         (c0_wr_req),
    .c0_wr_row         (c0_wr_row),
    .c0_wr_slot        (c0_wr_slot),
    .c0_wr_word        (c0_wr_word),
    .c0_wr_data        (c0_wr_data),
    .c0_wr_gnt         (c0_wr_gnt),
    .pyr_wr_req        (pyr_wr_req),
    .pyr_wr_layer      (pyr_wr_layer),
    .pyr_wr_row        (pyr_wr_row),
    .pyr_wr_slot       (pyr_wr_slot),
    .pyr_wr_word       (pyr_wr_word),
    .pyr_wr_data       (pyr_wr_data),
    .pyr_wr_gnt        (pyr_wr_gnt),
    .pyr_rd_req        (pyr_rd_req),
    .pyr_rd_layer      (pyr_rd_layer),
    .pyr_rd_slot       (pyr_rd_slot),
    .pyr_rd_word       (pyr_rd_word),
    .pyr_rd_gnt        (pyr_rd_gnt),
    .pyr_rd_valid      (pyr_rd_valid),
    .pyr_rd_data       (pyr_rd_data),
    .det_rd_req        (det_rd_req),
    .det_rd_layer      (det_rd_layer),
    .det_rd_slot       (det_rd_slot),
    .det_rd_word       (det_rd_word),
    .det_rd_gnt        (det_rd_gnt),
    .det_rd_valid      (det_rd_valid),
    .det_rd_data       (det_rd_data),
    .score_wr_req      (score_wr_req),
    .score_wr_layer    (score_wr_layer),
    .score_wr_slot     (score_wr_slot),
    .score_wr_word     (score_wr_word),
    .score_wr_data     (score_wr_data),
    .score_wr_gnt      (score_wr_gnt),
    .score_rd_req      (score_rd_req),
    .score_rd_layer    (score_rd_layer),
    .score_rd_slot     (score_rd_slot),
    .score_rd_word     (score_rd_word),
    .score_rd_gnt      (score_rd_gnt),
    .score_rd_valid    (score_rd_valid),
    .score_rd_data     (score_rd_data),
    .xs_rd_req         (xs_rd_req),
    .xs_rd_layer       (xs_rd_layer),
    .xs_rd_slot        (xs_rd_slot),
    .xs_rd_word        (xs_rd_word),
    .xs_rd_gnt         (xs_rd_gnt),
    .xs_rd_valid       (xs_rd_valid),
    .xs_rd_data        (xs_rd_data),
    .desc_rd_req       (desc_rd_req),
    .desc_rd_layer     (desc_rd_layer),
    .desc_rd_slot      (desc_rd_slot),
    .desc_rd_word      (desc_rd_word),
    .desc_rd_gnt       (desc_rd_gnt),
    .desc_rd_valid     (desc_rd_valid),
    .desc_rd_data      (desc_rd_data),
    .wr_row            (wr_row),
    .wr_word           (wr_word),
    .cand_final_row    (cand_final_row),
    .pyr_need_row      (pyr_need_row),
    .det_need_row      (det_need_row),
    .desc_item_valid   (desc_item_valid),
    .desc_item_layer   (desc_item_layer),
    .desc_item_row     (desc_item_row),
    .desc_item_col     (desc_item_col),
    .kq_head_valid     (kq_head_valid),
    .kq_head_row       (kq_head_row),
    .kq_head_col       (kq_head_col),
    .xs_item_valid     (xs_item_valid),
    .xs_item_layer     (xs_item_layer),
    .xs_item_row       (xs_item_row),
    .xs_item_col       (xs_item_col),
    .cq_head_valid     (cq_head_valid),
    .cq_head_row       (cq_head_row),
    .cq_head_col       (cq_head_col),
    .drop_desc         (drop_desc),
    .drop_kq           (drop_kq),
    .drop_xs           (drop_xs),
    .drop_cq           (drop_cq),
    .patch_ready       (patch_ready),
    .time_left         (time_left),
    .ev_drop_candidate (ev_drop_candidate),
    .ev_drop_keypoint  (ev_drop_keypoint)
  );

  // ==========================================================================
  // Detector and suppression
  // ==========================================================================

  sched u_sched (
    .clk              (sched_clk),
    .rst              (rst_sched),
    .scan_en          (scan_en),
    .dims             (dims),
    .frame_open       (frame_open),
    .wr_row           (wr_row),
    .wr_word          (wr_word),
    .next_valid       (next_valid),
    .next_layer       (next_layer),
    .next_row         (next_row),
    .next_window_slot (next_window_slot),
    .next_score_slot  (next_score_slot),
    .next_width       (next_width),
    .next_words       (next_words),
    .next_tested      (next_tested),
    .next_closes      (next_closes),
    .next_take        (next_take),
    .pending_row      (pending_row),
    .all_given        (all_given),
    .active           (sched_active)
  );

  detect u_detect (
    .clk              (detect_clk),
    .rst              (rst_detect),
    .scan_en          (scan_en),
    .frame_open       (frame_open),
    .next_valid       (next_valid),
    .next_layer       (next_layer),
    .next_row         (next_row),
    .next_window_slot (next_window_slot),
    .next_score_slot  (next_score_slot),
    .next_width       (next_width),
    .next_words       (next_words),
    .next_tested      (next_tested),
    .next_closes      (next_closes),
    .next_take        (next_take),
    .pending_row      (pending_row),
    .all_given        (all_given),
    .det_rd_req       (det_rd_req),
    .det_rd_layer     (det_rd_layer),
    .det_rd_slot      (det_rd_slot),
    .det_rd_word      (det_rd_word),
    .det_rd_gnt       (det_rd_gnt),
    .det_rd_valid     (det_rd_valid),
    .det_rd_data      (det_rd_data),
    .det_need_row     (det_need_row),
    .word_req         (word_req),
    .word_layer       (word_layer),
    .word_row         (word_row),
    .word_score_slot  (word_score_slot),
    .word_index       (word_index),
    .word_tested      (word_tested),
    .word_closes      (word_closes),
    .word_ack         (word_ack),
    .stream_valid     (stream_valid),
    .stream_x         (stream_x),
    .stream_score     (stream_score),
    .stream_word_end  (stream_word_end),
    .stream_row_end   (stream_row_end),
    .idle             (det_idle),
    .active           (det_active)
  );

  nms u_nms (
    .clk              (nms_clk),
    .rst              (rst_nms),
    .scan_en          (scan_en),
    .dims             (dims),
    .applied          (applied),
    .frame_open       (frame_open),
    .word_req         (word_req),
    .word_layer       (word_layer),
    .word_row         (word_row),
    .word_score_slot  (word_score_slot),
    .word_index       (word_index),
    .word_tested      (word_tested),
    .word_closes      (word_closes),
    .word_ack         (word_ack),
    .stream_valid     (stream_valid),
    .stream_x         (stream_x),
    .stream_score     (stream_score),
    .stream_word_end  (stream_word_end),
    .stream_row_end   (stream_row_end),
    .det_idle         (det_idle),
    .score_wr_req     (score_wr_req),
    .score_wr_layer   (score_wr_layer),
    .score_wr_slot    (score_wr_slot),
    .score_wr_word    (score_wr_word),
    .score_wr_data    (score_wr_data),
    .score_wr_gnt     (score_wr_gnt),
    .score_rd_req     (score_rd_req),
    .score_rd_layer   (score_rd_layer),
    .score_rd_slot    (score_rd_slot),
    .score_rd_word    (score_rd_word),
    .score_rd_gnt     (score_rd_gnt),
    .score_rd_valid   (score_rd_valid),
    .score_rd_data    (score_rd_data),
    .cand_final_row   (cand_final_row),
    .cq_head_valid    (cq_head_valid),
    .cq_head          (cq_head),
    .cq_pop           (cq_pop),
    .drop_cq          (drop_cq),
    .ev_candidate     (ev_candidate),
    .ev_cand_overflow (ev_cand_overflow),
    .det_done         (det_done),
    .cand_push        (cand_push),
    .active           (nms_active)
  );

  // ==========================================================================
  // Cross-layer test and descriptor
  // ==========================================================================

  xscale u_xscale (
    .clk                   (xscale_clk),
    .rst                   (rst_xscale),
    .scan_en               (scan_en),
    .dims                  (dims),
    .frame_open            (frame_open),
    .cq_head_valid         (cq_head_valid),
    .cq_head               (cq_head),
    .cq_pop                (cq_pop),
    .wr_row                (wr_row),
    .wr_word               (wr_word),
    .xs_rd_req             (xs_rd_req),
    .xs_rd_layer           (xs_rd_layer),
    .xs_rd_slot            (xs_rd_slot),
    .xs_rd_word            (xs_rd_word),
    .xs_rd_gnt             (xs_rd_gnt),
    .xs_rd_valid           (xs_rd_valid),
    .xs_rd_data            (xs_rd_data),
    .xs_item_valid         (xs_item_valid),
    .xs_item_layer         (xs_item_layer),
    .xs_item_row           (xs_item_row),
    .xs_item_col           (xs_item_col),
    .drop_xs               (drop_xs),
    .kq_head_valid         (kq_head_valid),
    .kq_head               (kq_head),
    .kq_pop                (kq_pop),
    .drop_kq               (drop_kq),
    .ev_cand_adjacent_drop (ev_cand_adjacent_drop),
    .ev_kq_overflow        (ev_kq_overflow),
    .idle                  (xs_idle),
    .kp_push               (kp_push),
    .active                (xs_active)
  );

  desc #(
    .LANES (LANES)
  ) u_desc (
    .clk             (desc_clk),
    .rst             (rst_desc),
    .scan_en         (scan_en),
    .dims            (dims),
    .frame_open      (frame_open),
    .kq_head_valid   (kq_head_valid),
    .kq_head         (kq_head),
    .kq_pop          (kq_pop),
    .patch_ready     (patch_ready),
    .time_left       (time_left),
    .desc_rd_req     (desc_rd_req),
    .desc_rd_layer   (desc_rd_layer),
    .desc_rd_slot    (desc_rd_slot),
    .desc_rd_word    (desc_rd_word),
    .desc_rd_gnt     (desc_rd_gnt),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_data    (desc_rd_data),
    .desc_item_valid (desc_item_valid),
    .desc_item_layer (desc_item_layer),
    .desc_item_row   (desc_item_row),
    .desc_item_col   (desc_item_col),
    .drop_desc       (drop_desc),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_layer       (rec_layer),
    .rec_keypoint    (rec_keypoint),
    .rec_orient      (rec_orient),
    .rec_descriptor  (rec_descriptor),
    .idle            (desc_idle),
    .active          (desc_active)
  );

  // ==========================================================================
  // Keypoint output
  // ==========================================================================

  kp_out u_kp_out (
    .clk            (kp_out_clk),
    .rst            (rst_kp_out),
    .scan_en        (scan_en),
    .applied        (applied),
    .frame_open     (frame_open),
    .frame_number   (frame_number),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_layer      (rec_layer),
    .rec_keypoint   (rec_keypoint),
    .rec_orient     (rec_orient),
    .rec_descriptor (rec_descriptor),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .ev_emitted     (ev_emitted),
    .ev_capped      (ev_capped),
    .active         (kp_out_active)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Values that a stopped unit follows, one edge late
  row_t  [LAYERS-1:0] wr_row_last_q;
  word_t [LAYERS-1:0] wr_word_last_q;
  row_t  [LAYERS-1:0] pending_row_last_q;
  logic               all_given_last_q;
  logic               det_idle_last_q;

  always_ff @(posedge clk) begin
    wr_row_last_q      <= wr_row;
    wr_word_last_q     <= wr_word;
    pending_row_last_q <= pending_row;
    all_given_last_q   <= all_given;
    det_idle_last_q    <= det_idle;
  end

  // These run on the free clock. An edge at which a unit's enable flop was
  // low never reaches the unit, so nothing may be waiting for it then and
  // none of its outputs may be active. A value that it registers on every
  // edge must not move either.
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      if (!linebuf_clk_en_q) begin
        assert (!frame_open && !c0_wr_req && !pyr_wr_req && !pyr_rd_req && !det_rd_req
                && !score_wr_req && !score_rd_req && !xs_rd_req && !desc_rd_req);
        assert (!c0_wr_gnt && !pyr_wr_gnt && !pyr_rd_gnt && !det_rd_gnt && !score_wr_gnt
                && !score_rd_gnt && !xs_rd_gnt && !desc_rd_gnt);
        assert (!pyr_rd_valid && !det_rd_valid && !score_rd_valid && !xs_rd_valid && !desc_rd_valid);
        assert (!drop_desc && drop_kq == '0 && !drop_xs && drop_cq == '0
                && !ev_drop_candidate && !ev_drop_keypoint);
      end

      if (!pyramid_clk_en_q) begin
        assert (!frame_open && !pyr_wr_gnt && !pyr_rd_gnt && !pyr_rd_valid && wr_row == wr_row_last_q);
        assert (!pyr_wr_req && !pyr_rd_req);
      end

      if (!sched_clk_en_q) begin
        assert (!frame_open && !next_take && wr_row == wr_row_last_q && wr_word == wr_word_last_q);
        assert (!next_valid);
      end

      if (!detect_clk_en_q) begin
        assert (!frame_open && !next_valid && !det_rd_gnt && !det_rd_valid && !word_ack
                && pending_row == pending_row_last_q && all_given == all_given_last_q);
        assert (!det_rd_req && !word_req && !stream_valid);
      end

      if (!nms_clk_en_q) begin
        assert (!frame_open && !word_req && !stream_valid && !score_wr_gnt && !score_rd_gnt
                && !score_rd_valid && cq_pop == '0 && drop_cq == '0 && det_idle == det_idle_last_q);
        assert (!score_wr_req && !score_rd_req && cq_head_valid == '0 && !ev_candidate
                && !ev_cand_overflow);
      end

      if (!xscale_clk_en_q) begin
        assert (!frame_open && cq_head_valid == '0 && !xs_rd_gnt && !xs_rd_valid && !drop_xs
                && drop_kq == '0 && kq_pop == '0);
        assert (!xs_rd_req && cq_pop == '0 && kq_head_valid == '0 && !xs_item_valid
                && !ev_cand_adjacent_drop && !ev_kq_overflow);
      end

      if (!desc_clk_en_q) begin
        assert (!frame_open && kq_head_valid == '0 && !desc_rd_gnt && !desc_rd_valid && !drop_desc
                && !rec_ready);
        assert (!desc_rd_req && kq_pop == '0 && !desc_item_valid && !rec_valid);
      end

      if (!kp_out_clk_en_q) begin
        assert (!frame_open && !rec_valid);
        assert (!rec_ready && !m_axis_tvalid && !ev_emitted && !ev_capped);
      end
    end
  end

endmodule
