// ============================================================================
// enable_shares.sv : coarse clock enable shares in a power window
// ============================================================================

module enable_shares (
  input logic       clk,
  input logic [7:0] enables,
  input logic       candidate_waiting,
  input logic       keypoint_waiting,
  input logic       candidate_push,
  input logic       keypoint_push,
  input logic       record_out
);

  localparam int DEPTH = 1000000;

  string   names [8] = '{"linebuf", "pyramid", "sched", "detect", "nms", "xscale", "desc", "kp_out"};
  string   other [5] = '{"candidate head valid", "keypoint head valid", "candidates pushed", "keypoints pushed",
                         "records out"};
  logic [12:0] sample [DEPTH];
  realtime     stamp  [DEPTH];
  int          edges = 0;

  // An enable sampled before the edge is the one that the gate's latch holds at it
  always @(posedge clk) begin
    if (edges < DEPTH) begin
      sample[edges] = {record_out, keypoint_push, candidate_push, keypoint_waiting, candidate_waiting, enables};
      stamp[edges]  = $realtime;
      edges++;
    end
  end

  // The window is the pair of times that the run prints as FIGURE lines
  final begin
    realtime from_ns;
    realtime to_ns;
    int      high [13];
    int      total;

    from_ns = $root.mullion_fde_tb.window_from_ns;
    to_ns   = $root.mullion_fde_tb.window_to_ns;
    foreach (high[k]) high[k] = 0;
    total = 0;
    for (int e = 0; e < edges; e++) begin
      if (stamp[e] < from_ns || stamp[e] >= to_ns) continue;
      total++;
      for (int k = 0; k < 13; k++) if (sample[e][k]) high[k]++;
    end

    if (edges == DEPTH) $display("SHARES run longer than %0d edges, later edges not counted", DEPTH);
    $display("SHARES window %0.1f to %0.1f ns, %0d edges", from_ns, to_ns, total);
    for (int k = 0; k < 8; k++)
      $display("SHARES %-8s gate open %6.1f%%", names[k], 100.0 * high[k] / (total > 0 ? total : 1));
    for (int k = 0; k < 2; k++)
      $display("SHARES %-20s %6.1f%%", other[k], 100.0 * high[8 + k] / (total > 0 ? total : 1));
    for (int k = 2; k < 5; k++)
      $display("SHARES %-20s %0d", other[k], high[8 + k]);
  end

endmodule

bind mullion_fde enable_shares u_enable_shares (
  .clk               (clk),
  .enables           ({kp_out_clk_en_q, desc_clk_en_q, xscale_clk_en_q, nms_clk_en_q, detect_clk_en_q,
                       sched_clk_en_q, pyramid_clk_en_q, linebuf_clk_en_q}),
  .candidate_waiting (|cq_head_valid),
  .keypoint_waiting  (|kq_head_valid),
  .candidate_push    (cand_push),
  .keypoint_push     (kp_push),
  .record_out        (m_axis_tvalid && m_axis_tready && m_axis_tlast)
);
