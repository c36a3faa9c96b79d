// ============================================================================
// regs.sv : APB register file and clock-domain crossings
// ============================================================================

module regs
  import mullion_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst,
  output logic        cfg_valid,
  output config_t     cfg,

  input  logic        report_valid,
  input  config_t     report_applied,
  input  logic [15:0] report_applied_frame,
  input  snapshot_t   report_snapshot,
  input  logic        report_snapshot_valid
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID                = 10'h000;
  localparam logic [9:0] ADDR_FRAME_SIZE        = 10'h001;
  localparam logic [9:0] ADDR_THRESH_LO         = 10'h002;
  localparam logic [9:0] ADDR_THRESH_HI         = 10'h003;
  localparam logic [9:0] ADDR_KP_CAP            = 10'h004;
  localparam logic [9:0] ADDR_COMMIT            = 10'h005;
  localparam logic [9:0] ADDR_STATUS            = 10'h006;
  localparam logic [9:0] ADDR_APPLIED_SIZE      = 10'h010;
  localparam logic [9:0] ADDR_APPLIED_THRESH_LO = 10'h011;
  localparam logic [9:0] ADDR_APPLIED_THRESH_HI = 10'h012;
  localparam logic [9:0] ADDR_APPLIED_CAP       = 10'h013;
  localparam logic [9:0] ADDR_APPLIED_FRAME     = 10'h014;
  localparam logic [9:0] ADDR_SNAP_FRAME        = 10'h018;
  localparam logic [9:0] ADDR_SNAP_EMITTED      = 10'h019;
  localparam logic [9:0] ADDR_SNAP_CAPPED       = 10'h01A;
  localparam logic [9:0] ADDR_SNAP_LATE_KP      = 10'h01B;
  localparam logic [9:0] ADDR_SNAP_LATE_CAND    = 10'h01C;
  localparam logic [9:0] ADDR_SNAP_LINE_ERRORS  = 10'h01D;
  localparam logic [9:0] ADDR_SNAP_FRAME_ERRORS = 10'h01E;
  localparam logic [9:0] ADDR_SNAP_CANDIDATES   = 10'h01F;

  localparam logic [31:0] ID_VALUE = 32'h4D46_0100;

  localparam config_t DEFAULT_CONFIG = '{
    cap:    16'hFFFF,
    thresh: {LAYERS{8'd20}},
    height: row_t'(MAX_HEIGHT),
    width:  col_t'(MAX_WIDTH)
  };

  // After a core reset the report sender waits this many cycles, longer than
  // the APB side takes to capture, so that a transfer cut off by the reset is
  // never overwritten while the APB side may still be sampling it.
  localparam int HOLDOFF_BITS = 6;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // Sizes are held less one. The sum saturates so that a width of 2048 does
  // not wrap to 0, and the core clamps it to 1280 later.
  function automatic col_t size_width(logic [10:0] minus_one);
    logic [11:0] sum;
    sum = 12'(minus_one) + 12'd1;
    return sum[11] ? col_t'(11'h7FF) : sum[10:0];
  endfunction

  function automatic row_t size_height(logic [9:0] minus_one);
    logic [10:0] sum;
    sum = 11'(minus_one) + 11'd1;
    return sum[10] ? row_t'(10'h3FF) : sum[9:0];
  endfunction

  // --------------------------------------------------------------------------
  // Crossing signals
  // --------------------------------------------------------------------------

  typedef struct packed {
    config_t     applied;
    logic [15:0] applied_frame;
    snapshot_t   snapshot;
    logic        snapshot_valid;
  } report_bank_t;

  logic         cfg_ack_q;
  logic         report_req_q;
  logic         core_reset_q;
  config_t      cfg_q;
  report_bank_t report_bank_q;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // APB reset and core reset status
  // --------------------------------------------------------------------------

  logic apb_rst_sync;
  logic prst;

  reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst_sync)
  );

  reset_copy u_rst_apb (
    .clk    (pclk),
    .rst_in (apb_rst_sync),
    .rst    (prst)
  );

  logic core_in_reset;
  logic core_in_reset_q;
  logic core_left_reset;

  sync_2ff #(.WIDTH(1)) u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset_q),
    .q   (core_in_reset)
  );

  // core_in_reset_q is also the acknowledge of the core's reset flag. It is
  // held low in reset, so that the flag is set by the first core reset even
  // from an unknown state.
  always_ff @(posedge pclk) begin
    if (prst) begin
      core_in_reset_q <= 1'b0;
    end else begin
      core_in_reset_q <= core_in_reset;
    end
  end

  assign core_left_reset = core_in_reset_q && !core_in_reset;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // PREADY stays low in reset and for one cycle after it, so that an access
  // begun in the reset tail ends only once every bank has left reset and its
  // read data has been taken after the reset.
  logic ready_q;

  always_ff @(posedge pclk) begin
    ready_q <= !prst;
  end

  // access_lead marks the setup phase and each wait state, the cycles whose
  // next edge can end the access.
  logic [9:0] word_addr;
  logic       access_end;
  logic       access_lead;
  logic       write_access;
  logic       held_addr;
  logic       core_addr;

  assign word_addr    = apb_paddr[11:2];
  assign access_end   = apb_psel && apb_penable && ready_q;
  assign access_lead  = apb_psel && !access_end;
  assign write_access = access_end && apb_pwrite;
  assign held_addr    = (word_addr >= ADDR_FRAME_SIZE) && (word_addr <= ADDR_KP_CAP);
  assign core_addr    = (word_addr >= 10'h010) && (word_addr <= 10'h01F);

  // --------------------------------------------------------------------------
  // Configuration send state
  // --------------------------------------------------------------------------

  logic send_due_q;
  logic cfg_req_q;
  logic cfg_ack_sync;
  logic cfg_busy;
  logic in_flight;
  logic commit_write;
  logic commit_accept;
  logic send_start;

  assign cfg_busy      = cfg_req_q || cfg_ack_sync;
  assign in_flight     = cfg_busy || send_due_q;
  assign commit_write  = write_access && (word_addr == ADDR_COMMIT) && apb_pstrb[0] && apb_pwdata[0];
  assign commit_accept = commit_write && !in_flight;
  assign send_start    = send_due_q && !cfg_busy;

  // The reset value of send_due_q sends the committed set once the APB
  // domain leaves reset.
  always_ff @(posedge pclk) begin
    if (prst) begin
      send_due_q <= 1'b1;
      cfg_req_q  <= 1'b0;
    end else begin
      send_due_q <= (send_due_q && !send_start) || commit_accept || core_left_reset;

      if (send_start) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
      end
    end
  end

  sync_2ff #(.WIDTH(1)) u_sync_cfg_ack (
    .clk (pclk),
    .d   (cfg_ack_q),
    .q   (cfg_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Report receive state
  // --------------------------------------------------------------------------

  // The report uses a toggle handshake, which has no return-to-zero leg, so
  // that a report due at frame open follows the close report closely. The
  // configuration keeps the four-phase handshake because a toggle pair left
  // unequal by a core reset would show STATUS[0] and refuse COMMIT for the
  // whole reset.

  logic report_req_sync;
  logic report_ack_q;
  logic report_capture_q;
  logic report_capture_next;

  sync_2ff #(.WIDTH(1)) u_sync_report_req (
    .clk (pclk),
    .d   (report_req_q),
    .q   (report_req_sync)
  );

  assign report_capture_next = (report_req_sync != report_ack_q) && !report_capture_q;

  // The acknowledge takes the request's state in reset, so that a report sent
  // before an APB reset is not captured after it.
  always_ff @(posedge pclk) begin
    if (prst) begin
      report_ack_q     <= report_req_sync;
      report_capture_q <= 1'b0;
    end else begin
      report_capture_q <= report_capture_next;

      if (report_capture_q) begin
        report_ack_q <= report_req_sync;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB clock gates
  // --------------------------------------------------------------------------

  logic held_enable_q;
  logic committed_enable_q;
  logic copy_enable_q;

  always_ff @(posedge pclk) begin
    held_enable_q      <= prst || (access_lead && apb_pwrite && held_addr);
    committed_enable_q <= prst || (access_lead && apb_pwrite && (word_addr == ADDR_COMMIT));
    copy_enable_q      <= prst || report_capture_next;
  end

  logic held_clk;
  logic committed_clk;
  logic copy_clk;

  clock_gate u_cg_held (
    .clk         (pclk),
    .enable      (held_enable_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_cg_committed (
    .clk         (pclk),
    .enable      (committed_enable_q),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  clock_gate u_cg_copy (
    .clk         (pclk),
    .enable      (copy_enable_q),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // --------------------------------------------------------------------------
  // Held set
  // --------------------------------------------------------------------------

  logic [10:0]            held_width_q;
  logic [9:0]             held_height_q;
  logic [LAYERS-1:0][7:0] held_thresh_q;
  logic [15:0]            held_cap_q;
  logic [31:0]            frame_size_word;
  logic [31:0]            thresh_lo_word;
  logic [31:0]            thresh_hi_word;
  logic [31:0]            kp_cap_word;

  assign frame_size_word = {6'd0, held_height_q, 5'd0, held_width_q};
  assign thresh_lo_word  = {held_thresh_q[3], held_thresh_q[2], held_thresh_q[1], held_thresh_q[0]};
  assign thresh_hi_word  = {16'd0, held_thresh_q[5], held_thresh_q[4]};
  assign kp_cap_word     = {16'd0, held_cap_q};

  always_ff @(posedge held_clk) begin
    if (prst) begin
      held_width_q  <= 11'(MAX_WIDTH - 1);
      held_height_q <= 10'(MAX_HEIGHT - 1);
      held_thresh_q <= {LAYERS{8'd20}};
      held_cap_q    <= 16'hFFFF;
    end else if (write_access) begin
      if (word_addr == ADDR_FRAME_SIZE) begin
        if (apb_pstrb[0]) held_width_q[7:0]  <= apb_pwdata[7:0];
        if (apb_pstrb[1]) held_width_q[10:8] <= apb_pwdata[10:8];
        if (apb_pstrb[2]) held_height_q[7:0] <= apb_pwdata[23:16];
        if (apb_pstrb[3]) held_height_q[9:8] <= apb_pwdata[25:24];
      end

      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (word_addr == ADDR_THRESH_LO && apb_pstrb[byte_index]) begin
          held_thresh_q[byte_index] <= apb_pwdata[8*byte_index +: 8];
        end
      end

      for (int byte_index = 0; byte_index < 2; byte_index++) begin
        if (word_addr == ADDR_THRESH_HI && apb_pstrb[byte_index]) begin
          held_thresh_q[4+byte_index] <= apb_pwdata[8*byte_index +: 8];
        end
        if (word_addr == ADDR_KP_CAP && apb_pstrb[byte_index]) begin
          held_cap_q[8*byte_index +: 8] <= apb_pwdata[8*byte_index +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Committed set
  // --------------------------------------------------------------------------

  // The set stays still while a send is in flight. A reset of this domain can
  // change it mid-send, but the core samples it within a few clk cycles of
  // the request, well inside one pclk period.
  config_t committed_q;

  always_ff @(posedge committed_clk) begin
    if (prst) begin
      committed_q <= DEFAULT_CONFIG;
    end else if (commit_accept) begin
      committed_q.width  <= size_width(held_width_q);
      committed_q.height <= size_height(held_height_q);
      committed_q.thresh <= held_thresh_q;
      committed_q.cap    <= held_cap_q;
    end
  end

  // --------------------------------------------------------------------------
  // Core copies
  // --------------------------------------------------------------------------

  config_t     applied_copy_q;
  logic [15:0] applied_frame_copy_q;
  snapshot_t   snapshot_copy_q;
  logic        snapshot_valid_copy_q;

  always_ff @(posedge copy_clk) begin
    if (prst) begin
      applied_copy_q        <= DEFAULT_CONFIG;
      applied_frame_copy_q  <= '0;
      snapshot_copy_q       <= '0;
      snapshot_valid_copy_q <= 1'b0;
    end else if (report_capture_q) begin
      applied_copy_q       <= report_bank_q.applied;
      applied_frame_copy_q <= report_bank_q.applied_frame;
      if (report_bank_q.snapshot_valid) begin
        snapshot_copy_q       <= report_bank_q.snapshot;
        snapshot_valid_copy_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  col_t        applied_width_minus_one;
  row_t        applied_height_minus_one;

  assign applied_width_minus_one  = applied_copy_q.width - col_t'(1);
  assign applied_height_minus_one = applied_copy_q.height - row_t'(1);

  always_comb begin
    read_data = '0;
    case (word_addr)
      ADDR_ID:                read_data = ID_VALUE;
      ADDR_FRAME_SIZE:        read_data = frame_size_word;
      ADDR_THRESH_LO:         read_data = thresh_lo_word;
      ADDR_THRESH_HI:         read_data = thresh_hi_word;
      ADDR_KP_CAP:            read_data = kp_cap_word;
      ADDR_STATUS:            read_data = {30'd0, core_in_reset, in_flight};
      ADDR_APPLIED_SIZE:      read_data = {6'd0, applied_height_minus_one, 5'd0, applied_width_minus_one};
      ADDR_APPLIED_THRESH_LO: read_data = applied_copy_q.thresh[3:0];
      ADDR_APPLIED_THRESH_HI: read_data = {16'd0, applied_copy_q.thresh[5:4]};
      ADDR_APPLIED_CAP:       read_data = {16'd0, applied_copy_q.cap};
      ADDR_APPLIED_FRAME:     read_data = {16'd0, applied_frame_copy_q};
      ADDR_SNAP_FRAME:        read_data = {snapshot_valid_copy_q, 15'd0, snapshot_copy_q.frame};
      ADDR_SNAP_EMITTED:      read_data = {16'd0, snapshot_copy_q.emitted};
      ADDR_SNAP_CAPPED:       read_data = {16'd0, snapshot_copy_q.capped};
      ADDR_SNAP_LATE_KP:      read_data = {16'd0, snapshot_copy_q.late_keypoints};
      ADDR_SNAP_LATE_CAND:    read_data = {16'd0, snapshot_copy_q.late_candidates};
      ADDR_SNAP_LINE_ERRORS:  read_data = {16'd0, snapshot_copy_q.line_errors};
      ADDR_SNAP_FRAME_ERRORS: read_data = {16'd0, snapshot_copy_q.frame_errors};
      ADDR_SNAP_CANDIDATES:   read_data = {16'd0, snapshot_copy_q.candidates};
      default:                read_data = '0;
    endcase
  end

  logic core_error;

  assign core_error = core_addr && core_in_reset;

  // Read data and the error response are registered in the setup phase and in
  // each wait state, so that the 4.5 ns budgets at both ends of the APB leave
  // a full flop-to-port path instead of a combinational path from the address.
  logic [31:0] prdata_q;
  logic        pslverr_q;

  // The read data has no reset, as it is defined only at the end of a read.
  // The error response is reset, so that it is never unknown.
  always_ff @(posedge pclk) begin
    if (access_lead) begin
      prdata_q <= (!apb_pwrite && !core_error) ? read_data : '0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      pslverr_q <= 1'b0;
    end else if (access_lead) begin
      pslverr_q <= core_error;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = pslverr_q;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Core reset flag
  // --------------------------------------------------------------------------

  // A legal core reset can fall between two pclk edges, so the flag keeps it
  // as a four-phase request: it rises only while the acknowledge is low and
  // falls only once the acknowledge is high and the reset has ended. A reset
  // that comes while the acknowledge of the previous one is still high is
  // kept in core_reset_late_q until the acknowledge has fallen.
  logic core_reset_late_q;
  logic core_reset_seen;

  sync_2ff #(.WIDTH(1)) u_sync_core_reset_ack (
    .clk (clk),
    .d   (core_in_reset_q),
    .q   (core_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_seen) begin
      core_reset_q      <= core_reset_q || core_reset_late_q || rst;
      core_reset_late_q <= 1'b0;
    end else begin
      core_reset_q      <= core_reset_q && rst;
      core_reset_late_q <= (core_reset_late_q || rst) && !(core_reset_q && rst);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration receive
  // --------------------------------------------------------------------------

  logic cfg_req_sync;
  logic cfg_capture_q;
  logic cfg_capture_next;
  logic cfg_valid_q;

  sync_2ff #(.WIDTH(1)) u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req_q),
    .q   (cfg_req_sync)
  );

  assign cfg_capture_next = cfg_req_sync && !cfg_ack_q && !cfg_capture_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_q     <= 1'b0;
      cfg_capture_q <= 1'b0;
      cfg_valid_q   <= 1'b0;
    end else begin
      cfg_capture_q <= cfg_capture_next;
      cfg_valid_q   <= cfg_capture_q;

      if (cfg_capture_q) begin
        cfg_ack_q <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report send
  // --------------------------------------------------------------------------

  logic                    report_due_q;
  logic                    report_ack_sync;
  logic                    report_load_q;
  logic                    report_load_next;
  logic                    report_busy;
  logic [HOLDOFF_BITS-1:0] holdoff_q;
  logic                    holdoff_done;

  sync_2ff #(.WIDTH(1)) u_sync_report_ack (
    .clk (clk),
    .d   (report_ack_q),
    .q   (report_ack_sync)
  );

  assign holdoff_done     = &holdoff_q;
  assign report_busy      = report_req_q != report_ack_sync;
  assign report_load_next = report_due_q && !report_busy && !report_load_q && holdoff_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_due_q  <= 1'b0;
      report_req_q  <= 1'b0;
      report_load_q <= 1'b0;
      holdoff_q     <= '0;
    end else begin
      report_due_q  <= (report_due_q && !report_load_next) || report_valid;
      report_load_q <= report_load_next;

      if (!holdoff_done) begin
        holdoff_q <= holdoff_q + 1'b1;
      end

      if (report_load_q) begin
        report_req_q <= !report_req_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core clock gates
  // --------------------------------------------------------------------------

  logic cfg_enable_q;
  logic bank_enable_q;

  always_ff @(posedge clk) begin
    cfg_enable_q  <= rst || cfg_capture_next;
    bank_enable_q <= rst || report_load_next;
  end

  logic cfg_clk;
  logic bank_clk;

  clock_gate u_cg_cfg (
    .clk         (clk),
    .enable      (cfg_enable_q),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  clock_gate u_cg_bank (
    .clk         (clk),
    .enable      (bank_enable_q),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Crossing data
  // --------------------------------------------------------------------------

  // Both banks are pure data, sampled in the other domain only once the
  // request that follows their load has passed a synchronizer.
  always_ff @(posedge cfg_clk) begin
    if (cfg_capture_q) begin
      cfg_q <= committed_q;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (report_load_q) begin
      report_bank_q.applied        <= report_applied;
      report_bank_q.applied_frame  <= report_applied_frame;
      report_bank_q.snapshot       <= report_snapshot;
      report_bank_q.snapshot_valid <= report_snapshot_valid;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg       = cfg_q;

endmodule
