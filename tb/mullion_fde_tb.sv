// ============================================================================
// mullion_fde_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module mullion_fde_tb;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------

  localparam int STREAM_DEPTH = 65536;
  localparam int RECORD_DEPTH = 4096;
  localparam int FRAME_DEPTH  = 64;
  localparam int META_DEPTH   = 3 + 9 * FRAME_DEPTH;
  localparam int INSTANCES    = 64;

  // Low edges by which each domain's outputs hold their reset values
  localparam int CORE_RESET_EDGES = 8;
  localparam int APB_RESET_EDGES  = 4;

  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_FRAME_SIZE        = 12'h004;
  localparam logic [11:0] REG_THRESH_LO         = 12'h008;
  localparam logic [11:0] REG_THRESH_HI         = 12'h00C;
  localparam logic [11:0] REG_KP_CAP            = 12'h010;
  localparam logic [11:0] REG_COMMIT            = 12'h014;
  localparam logic [11:0] REG_STATUS            = 12'h018;
  localparam logic [11:0] REG_APPLIED_SIZE      = 12'h040;
  localparam logic [11:0] REG_APPLIED_THRESH_LO = 12'h044;
  localparam logic [11:0] REG_APPLIED_THRESH_HI = 12'h048;
  localparam logic [11:0] REG_APPLIED_CAP       = 12'h04C;
  localparam logic [11:0] REG_APPLIED_FRAME     = 12'h050;
  localparam logic [11:0] REG_SNAP_FRAME        = 12'h060;
  localparam logic [11:0] REG_SNAP_EMITTED      = 12'h064;

  localparam logic [31:0] RESET_ID         = 32'h4D46_0100;
  localparam logic [31:0] RESET_FRAME_SIZE = 32'h031F_04FF;
  localparam logic [31:0] RESET_THRESH_LO  = 32'h1414_1414;
  localparam logic [31:0] RESET_THRESH_HI  = 32'h0000_1414;
  localparam logic [31:0] RESET_KP_CAP     = 32'h0000_FFFF;

  // Snapshot counters in register order from SNAP_EMITTED
  localparam int SNAP_EMITTED   = 0;
  localparam int SNAP_CAPPED    = 1;
  localparam int SNAP_LATE_KP   = 2;
  localparam int SNAP_LATE_CAND = 3;
  localparam int SNAP_LINE_ERR  = 4;
  localparam int SNAP_FRAME_ERR = 5;
  localparam int SNAP_CAND      = 6;

  // Instance checking modes
  localparam int MODE_EXACT = 0;
  localparam int MODE_LOOSE = 1;
  localparam int MODE_CAP   = 2;

  // Keypoint port ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;
  localparam int READY_MANUAL = 3;

  // Pixel port gap patterns
  localparam int GAP_NONE    = 0;
  localparam int GAP_RANDOM  = 1;
  localparam int GAP_CAMERA  = 2;
  localparam int GAP_PAUSES  = 3;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns = 1.0;
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is kept off the clk grid so that no edges coincide
  initial begin
    #0.37;
    forever #5.0 pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic [31:0]  s_tdata  = '0;
  logic         s_tvalid = 1'b0;
  logic         s_tuser  = 1'b0;
  logic         s_tlast  = 1'b0;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_tready = 1'b0;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [15:0]  scan_out;

  mullion_fde dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_tdata),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_tuser),
    .s_axis_tlast  (s_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_tready),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25)
      $display("ERROR: [cycle %0d] %s", cycle, text);
    else if (errors == 26)
      $display("ERROR: further errors not printed");
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // Watchdog in clk cycles; a test raises the limit before long phases
  longint watchdog_cycles = 400000;

  initial begin
    forever begin
      #10000;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: no verdict after %0d cycles", cycle));
        finish_run();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [31:0]  meta          [META_DEPTH];
  logic [33:0]  stream        [STREAM_DEPTH];
  logic [639:0] model_records [RECORD_DEPTH];

  int frames;
  int beats;
  int records;

  int frame_width       [FRAME_DEPTH];
  int frame_height      [FRAME_DEPTH];
  int frame_thresh_lo   [FRAME_DEPTH];
  int frame_thresh_hi   [FRAME_DEPTH];
  int frame_cap         [FRAME_DEPTH];
  int frame_keypoints   [FRAME_DEPTH];
  int frame_candidates  [FRAME_DEPTH];
  int frame_first       [FRAME_DEPTH];
  int frame_records     [FRAME_DEPTH];
  int frame_begin       [FRAME_DEPTH];
  int frame_end         [FRAME_DEPTH];
  int frame_line_errors [FRAME_DEPTH];
  int frame_errors      [FRAME_DEPTH];

  function automatic logic [31:0] size_word(int width, int height);
    return 32'((height - 1) << 16 | (width - 1));
  endfunction

  task automatic load_case(string name);
    string folder;
    int    starts;
    int    total;

    folder = {"tests/cases/", name, "/"};
    foreach (meta[i]) meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "stream.hex"}, stream);
    $readmemh({folder, "expect.hex"}, model_records);

    frames  = int'(meta[0]);
    beats   = int'(meta[1]);
    records = int'(meta[2]);
    if (frames < 1 || frames > FRAME_DEPTH || beats < 1 || beats > STREAM_DEPTH || records > RECORD_DEPTH) begin
      fail($sformatf("case %s is missing or out of range (%0d frames, %0d beats, %0d records)",
                     name, frames, beats, records));
      finish_run();
    end

    total = 0;
    for (int f = 0; f < frames; f++) begin
      frame_width[f]      = int'(meta[3 + 9 * f]);
      frame_height[f]     = int'(meta[4 + 9 * f]);
      frame_thresh_lo[f]  = int'(meta[5 + 9 * f]);
      frame_thresh_hi[f]  = int'(meta[6 + 9 * f]);
      frame_cap[f]        = int'(meta[7 + 9 * f]);
      frame_keypoints[f]  = int'(meta[8 + 9 * f]);
      frame_candidates[f] = int'(meta[9 + 9 * f]);
      frame_first[f]      = int'(meta[10 + 9 * f]);
      frame_records[f]    = int'(meta[11 + 9 * f]);
      if (frame_records[f] != frame_keypoints[f] || frame_first[f] != total)
        fail($sformatf("case %s frame %0d: record index %0d/%0d does not follow", name, f,
                       frame_first[f], frame_records[f]));
      total += frame_records[f];
    end
    if (total != records)
      fail($sformatf("case %s: frames hold %0d records, header says %0d", name, total, records));

    // Frame f owns the beats from its TUSER beat to the next one
    starts = 0;
    for (int b = 0; b < beats; b++) begin
      if (stream[b][33]) begin
        if (starts < frames) frame_begin[starts] = (starts == 0) ? 0 : b;
        if (starts > 0 && starts <= frames) frame_end[starts - 1] = b;
        starts++;
      end
    end
    if (starts != frames) begin
      fail($sformatf("case %s: %0d TUSER beats for %0d frames", name, starts, frames));
      finish_run();
    end
    frame_end[frames - 1] = beats;

    count_framing_errors();
    $display("case %s: %0d frames, %0d beats, %0d records", name, frames, beats, records);
    for (int f = 0; f < frames; f++)
      $display("  frame %0d: %0dx%0d, keypoints %0d, candidates %0d, cap %0d, repaired lines %0d, cut frames %0d",
               f, frame_width[f], frame_height[f], frame_keypoints[f], frame_candidates[f], frame_cap[f],
               frame_line_errors[f], frame_errors[f]);
  endtask

  // Line and frame errors of each frame, replaying the framing rules on the stream
  task automatic count_framing_errors();
    int  current;
    int  row;
    int  column;
    bit  open;
    bit  skipping;
    int  words;

    current  = -1;
    open     = 0;
    skipping = 0;
    row      = 0;
    column   = 0;
    words    = 0;
    for (int f = 0; f < frames; f++) begin
      frame_line_errors[f] = 0;
      frame_errors[f]      = 0;
    end

    for (int b = 0; b < beats; b++) begin
      bit user;
      bit last;
      user = stream[b][33];
      last = stream[b][32];

      if (user) begin
        if (open) frame_errors[current]++;
        current++;
        open     = 1;
        skipping = 0;
        row      = 0;
        column   = 0;
        words    = frame_width[current] / 4;
      end else if (!open) begin
        continue;
      end else if (skipping) begin
        if (last) skipping = 0;
        continue;
      end

      column++;
      if (column == words) begin
        if (!last) begin
          frame_line_errors[current]++;
          skipping = 1;
        end
        row++;
        column = 0;
      end else if (last) begin
        frame_line_errors[current]++;
        row++;
        column = 0;
      end
      if (row == frame_height[current]) open = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame instances
  // --------------------------------------------------------------------------

  // An instance is one frame as the engine sees it: a case frame offered once
  int  instances = 0;
  int  inst_case      [INSTANCES];
  int  inst_mode      [INSTANCES];
  bit  inst_commit    [INSTANCES];
  int  inst_cap_set   [INSTANCES];
  bit  inst_opened    [INSTANCES];
  bit  inst_aborted   [INSTANCES];
  int  inst_epoch     [INSTANCES];
  int  inst_number    [INSTANCES];
  int  inst_seen      [INSTANCES];
  bit  inst_snapped   [INSTANCES];
  int  inst_snap      [INSTANCES][7];
  logic [31:0] inst_set [INSTANCES][4];
  int  inst_set_frame [INSTANCES];
  bit  matched        [INSTANCES][RECORD_DEPTH];
  int  last_y16       [INSTANCES][6];
  int  last_x16       [INSTANCES][6];

  int  epoch          = 0;
  int  opened_in_epoch = 0;
  int  newest_frame    = -1;

  function automatic int add_instance(int case_frame, int mode, bit commit);
    int i;
    i = instances++;
    inst_case[i]      = case_frame;
    inst_mode[i]      = mode;
    inst_commit[i]    = commit;
    inst_cap_set[i]   = frame_cap[case_frame];
    inst_opened[i]    = 0;
    inst_aborted[i]   = 0;
    inst_seen[i]      = 0;
    inst_snapped[i]   = 0;
    inst_set_frame[i] = -1;
    for (int k = 0; k < RECORD_DEPTH; k++) matched[i][k] = 0;
    for (int l = 0; l < 6; l++) begin
      last_y16[i][l] = -1;
      last_x16[i][l] = -1;
    end
    return i;
  endfunction

  function automatic void open_instance(int i);
    inst_opened[i] = 1;
    inst_epoch[i]  = epoch;
    inst_number[i] = opened_in_epoch++;
  endfunction

  function automatic int instance_of(int number);
    for (int i = 0; i < instances; i++)
      if (inst_opened[i] && inst_epoch[i] == epoch && inst_number[i] == number) return i;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Record checks
  // --------------------------------------------------------------------------

  function automatic string header_text(logic [127:0] header);
    return $sformatf("frame %0d layer %0d x16 %0d y16 %0d score %0d orient %0d oct16 %0d",
                     header[79:64], header[34:32], header[15:0], header[31:16], header[47:40],
                     header[53:48], header[63:56]);
  endfunction

  // Integer position range of a refined coordinate (offsets lie within -8..8)
  function automatic int low_position(int value16);
    return (value16 + 7) / 16;
  endfunction

  function automatic int high_position(int value16);
    return (value16 + 8) / 16;
  endfunction

  // --------------------------------------------------------------------------
  // Row guard windows
  // --------------------------------------------------------------------------

  // Record FIFO depth and the steady-state rate goal
  localparam int FIFO_RECORDS          = 2;
  localparam int MIN_PIXELS_PER_KCYCLE = 504;
  localparam int ROW_TIME_SCALE [6]    = '{63, 94, 126, 189, 252, 378};

  // Beat times and held cycles of the one frame that a test times
  int     timed_instance = -1;
  int     timed_beats    = 0;
  longint timed_cycle [STREAM_DEPTH];
  int     timed_held  [1024];
  int     timed_rank  [RECORD_DEPTH];
  longint release_cycle = 0;

  // Row time H(L) of a layer for a c0 width, at least 1,024 cycles
  function automatic int row_time(int layer, int width);
    int cycles;
    cycles = width * ROW_TIME_SCALE[layer] / 32;
    return (cycles > 1024) ? cycles : 1024;
  endfunction

  function automatic int layer_width(int layer, int width);
    int thirds;
    thirds = 2 * width / 3;
    case (layer)
      0:       return width;
      1:       return thirds;
      2:       return width / 2;
      3:       return thirds / 2;
      4:       return width / 4;
      default: return thirds / 4;
    endcase
  endfunction

  // Last c0 row or column that row or column p of a layer is made from
  function automatic int source_index(int layer, int p);
    int index;
    int level;
    index = p;
    level = layer;
    while (level > 2) begin
      index = 2 * index + 1;
      level = level - 2;
    end
    case (level)
      0:       return index;
      1:       return 3 * (index >> 1) + 1 + (index & 1);
      default: return 2 * index + 1;
    endcase
  endfunction

  // Stream position of the last c0 beat before a keypoint's patch can be complete: the beat
  // that carries the last source pixel of word (x + 8) div 32 of row y + 8
  function automatic int patch_beat(int f, logic [127:0] header);
    int layer;
    int x;
    int y;
    int column;
    layer  = int'(header[34:32]);
    x      = high_position(int'(header[15:0]));
    y      = high_position(int'(header[31:16]));
    column = ((x + 8) / 32) * 32 + 31;
    if (column > layer_width(layer, frame_width[f]) - 1) column = layer_width(layer, frame_width[f]) - 1;
    return source_index(layer, y + 8) * (frame_width[f] / 4) + source_index(layer, column) / 4;
  endfunction

  // Latest cycle by which the engine must have dropped a pending keypoint. The engine is
  // allowed the least row time, 1,024 cycles, to write the word after its last source beat.
  localparam int WRITE_ALLOWANCE = 1024;

  function automatic longint window_close(int f, logic [127:0] header);
    int beat;
    beat = patch_beat(f, header);
    if (beat >= timed_beats) return -1;
    return timed_cycle[beat] + row_time(int'(header[34:32]), frame_width[f]) + WRITE_ALLOWANCE;
  endfunction

  function automatic void take_record(logic [639:0] record);
    int          number;
    int          i;
    int          f;
    int          found;
    int          layer;
    int          x16;
    int          y16;
    logic [639:0] masked;
    logic [639:0] model;

    number = int'(record[79:64]);
    i      = instance_of(number);
    if (i < 0) begin
      fail($sformatf("record for a frame that is not open in this reset period: %s", header_text(record[127:0])));
      return;
    end

    // A frame closes before the next one opens, so its records never follow a later frame's
    if (number < newest_frame)
      fail($sformatf("record of frame %0d after a record of frame %0d", number, newest_frame));
    else
      newest_frame = number;
    inst_seen[i]++;
    if (inst_seen[i] > inst_cap_set[i])
      fail($sformatf("frame %0d: record %0d exceeds the cap of %0d", number, inst_seen[i], inst_cap_set[i]));

    f      = inst_case[i];
    masked = record;
    masked[79:64] = '0;
    found  = -1;
    for (int k = 0; k < frame_records[f]; k++) begin
      model = model_records[frame_first[f] + k];
      model[79:64] = '0;
      if (!matched[i][k] && model == masked) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record not in the model's set of case frame %0d: %s", f, header_text(record[127:0])));
      for (int k = 0; k < frame_records[f]; k++) begin
        model = model_records[frame_first[f] + k];
        if (model[34:0] == record[34:0])
          $display("  model record at that position: score %0d orient %0d oct16 %0d, descriptor beats 1 to 4 %s",
                   model[47:40], model[53:48], model[63:56],
                   (model[639:128] == record[639:128]) ? "equal" : "differ");
      end
      return;
    end
    matched[i][found] = 1;
    if (i == timed_instance) timed_rank[found] = inst_seen[i];

    // Raster order within a layer
    layer = int'(record[34:32]);
    x16   = int'(record[15:0]);
    y16   = int'(record[31:16]);
    if (layer > 5) begin
      fail($sformatf("layer field out of range: %s", header_text(record[127:0])));
      return;
    end
    if (last_y16[i][layer] >= 0) begin
      if (high_position(y16) < low_position(last_y16[i][layer]) ||
          (high_position(y16) == low_position(last_y16[i][layer]) &&
           high_position(x16) <= low_position(last_x16[i][layer])))
        fail($sformatf("record out of raster order in layer %0d: %s after x16 %0d y16 %0d", layer,
                       header_text(record[127:0]), last_x16[i][layer], last_y16[i][layer]));
    end
    last_y16[i][layer] = y16;
    last_x16[i][layer] = x16;
  endfunction

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  int           reset_low    = 0;
  int           reset_high   = 0;
  int           reset_length = 0;
  int           beat_index   = 0;
  logic [639:0] assembly;
  logic         last_m_valid = 1'b0;
  logic         last_m_ready = 1'b0;
  logic [127:0] last_m_data;
  logic         last_m_last;
  logic         last_rst_n   = 1'b0;
  int           hold_now     = 0;
  int           hold_max     = 0;
  longint       hold_cycle   = 0;
  int           hold_beat    = 0;
  int           hold_frame   = 0;
  int           steady_max   = 0;
  longint       beats_out    = 0;

  bit           core_defined  = 0;
  bit           core_quiet    = 0;
  bit           power_up      = 1;
  int           low_after_apb = 0;

  always @(posedge clk) begin
    cycle++;

    // Outputs are undefined at power-up and early in a reset. A value seen at this edge was
    // set at the previous one, which must be the eighth low edge of rst_n or a later edge.
    if (!last_rst_n) core_defined = reset_low >= CORE_RESET_EDGES;
    core_quiet = !rst_n && reset_low >= CORE_RESET_EDGES;

    // Pixel beats taken
    s_taken = core_defined && s_tvalid && s_axis_tready;
    if (s_taken) begin
      if (s_tuser) begin
        open_instance(s_instance);
        if (s_instance == drain_instance) user_cycle = cycle;
        if (stray_instance >= 0 && s_instance == stray_instance + 1) stray_user_cycle = cycle;
      end
      if (s_instance == rate_instance && s_position == rate_row * s_words)        rate_from_cycle = cycle;
      if (s_instance == rate_instance && s_position == (rate_row + 32) * s_words) rate_to_cycle   = cycle;
      if (s_instance + 1 == drain_instance && s_final) last_beat_cycle = cycle;
      if (s_instance == 0 && s_position == window_row * s_words)       window_from_ns = $realtime;
      if (s_instance == 0 && s_position == (window_row + window_rows) * s_words) window_to_ns = $realtime;
      if (timed_instance >= 0 && s_instance == timed_instance) begin
        timed_cycle[s_position] = cycle;
        timed_beats             = s_position + 1;
      end
    end

    // Ports held in reset
    if (core_quiet) begin
      if (m_axis_tvalid) fail("m_axis_tvalid high during core reset");
      if (s_axis_tready) fail("s_axis_tready high during core reset");
    end
    if (rst_n && reset_high < 2 && (reset_high == 0 ? reset_low : reset_length) >= CORE_RESET_EDGES &&
        s_axis_tready)
      fail("s_axis_tready high in the first cycles after core reset");

    // Keypoint port handshake rules
    if (core_defined && rst_n && last_rst_n) begin
      if (last_m_valid && !last_m_ready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped before the beat was taken");
        else if (m_axis_tdata != last_m_data || m_axis_tlast != last_m_last)
          fail("m_axis_tdata or m_axis_tlast changed while stalled");
      end
      if (beat_index != 0 && !m_axis_tvalid)
        fail($sformatf("m_axis_tvalid low inside a record after beat %0d", beat_index));
    end

    // Record assembly
    if (m_axis_tvalid && m_tready && core_quiet) begin
      fail("keypoint beat taken during core reset");
    end else if (core_defined && m_axis_tvalid && m_tready) begin
      beats_out++;
      if (m_axis_tlast != (beat_index == 4))
        fail($sformatf("m_axis_tlast is %0b on beat %0d of a record", m_axis_tlast, beat_index));
      if (beat_index == 0 && opened_in_epoch == 0)
        fail("keypoint beat before any frame opened in this reset period");
      assembly[128 * beat_index +: 128] = m_axis_tdata;
      if (beat_index == 4) take_record(assembly);
      beat_index <= (beat_index + 1) % 5;
    end

    // A new reset period starts with the first defined outputs of the reset
    if (!rst_n) begin
      if (reset_low == CORE_RESET_EDGES - 1) begin
        epoch++;
        opened_in_epoch = 0;
        newest_frame    = -1;
        beat_index      <= 0;
      end
      if (apb_defined) low_after_apb++;
      reset_low  <= reset_low + 1;
      reset_high <= 0;
    end else begin
      if (reset_high == 0) begin
        if (reset_low < CORE_RESET_EDGES)
          fail($sformatf("rst_n held low for %0d cycles, under %0d", reset_low, CORE_RESET_EDGES));

        // At power-up the APB side must be in reset for a full core reset before rst_n rises
        if (power_up && low_after_apb < CORE_RESET_EDGES)
          fail($sformatf("rst_n released %0d cycles after the APB reset took hold, under %0d", low_after_apb,
                         CORE_RESET_EDGES));
        power_up = 0;
        reset_length <= reset_low;
        reset_low    <= 0;
      end
      reset_high <= reset_high + 1;
    end

    last_m_valid <= m_axis_tvalid;
    last_m_ready <= m_tready;
    last_m_data  <= m_axis_tdata;
    last_m_last  <= m_axis_tlast;
    last_rst_n   <= rst_n;

    // Longest hold of an offered pixel beat inside a frame. The first rows fill the line
    // buffers faster than the detector runs, so holds before row 24 are kept apart.
    if (rst_n && s_tvalid && !s_tuser && !s_stray && !s_axis_tready) begin
      hold_now++;
      if (hold_now > hold_max) begin
        hold_max   = hold_now;
        hold_cycle = cycle;
        hold_beat  = s_position;
        hold_frame = s_instance;
      end
      if (s_position >= 24 * s_words && hold_now > steady_max) steady_max = hold_now;
    end else begin
      hold_now = 0;
    end
    if (rst_n && s_tvalid && !s_tuser && !s_axis_tready && timed_instance >= 0 && s_instance == timed_instance)
      timed_held[s_position / s_words]++;
  end

  // --------------------------------------------------------------------------
  // Keypoint port ready
  // --------------------------------------------------------------------------

  int ready_mode   = READY_ALWAYS;
  bit manual_ready = 1'b1;
  bit hold_partial = 1'b0;
  int stall_left   = 0;
  int window_left  = 0;
  bit stalling     = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: m_tready = 1'b1;
      READY_MANUAL: m_tready = manual_ready && !(hold_partial && beat_index == 2);
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          m_tready = 1'b0;
        end else if (random_below(4000) == 0) begin
          stall_left = 200 + random_below(800);
          m_tready   = 1'b0;
        end else begin
          m_tready = random_below(4) != 0;
        end
      end
      READY_LONG: begin
        if (window_left == 0) begin
          stalling    = !stalling;
          window_left = stalling ? 2000 + random_below(3000) : 300 + random_below(1200);
        end else begin
          window_left--;
        end
        m_tready = !stalling;
      end
      default: m_tready = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // Wait states are allowed only while presetn is low and at the first rising edges that see it
  // high, when the register file may still be in reset
  localparam int APB_READY_TAIL = 8;
  localparam int APB_WAIT_LIMIT = 16;

  logic [31:0] apb_sample_data;
  logic        apb_sample_error;
  realtime     apb_done_time = -1.0;
  int          apb_reset_low = 0;
  int          apb_high      = 0;
  int          apb_completed = 0;
  logic        last_presetn  = 1'b0;
  bit          apb_defined   = 0;

  // The APB outputs count from the edge after the fourth low edge of presetn
  always @(posedge pclk) begin
    if (!last_presetn) apb_defined = apb_reset_low >= APB_RESET_EDGES;
    if (presetn && !last_presetn && apb_reset_low < APB_RESET_EDGES)
      fail($sformatf("presetn held low for %0d pclk cycles, under %0d", apb_reset_low, APB_RESET_EDGES));

    if (apb_defined && presetn && apb_high >= APB_READY_TAIL && apb_pready !== 1'b1)
      fail($sformatf("apb_pready low %0d pclk cycles after presetn rose", apb_high));
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      if (!apb_defined) fail("APB access before the APB outputs are defined");
      apb_sample_data  = apb_prdata;
      apb_sample_error = apb_pslverr;
      apb_completed++;
    end

    apb_reset_low = presetn ? 0 : apb_reset_low + 1;
    apb_high      = presetn ? apb_high + 1 : 0;
    last_presetn  = presetn;
  end

  // Inputs change on falling pclk edges; a transfer that follows another starts at once
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int completed;
    int waits;
    if ($realtime != apb_done_time) @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'(random_below(32'hFFFF_FFFF));
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'(random_below(8));
    @(negedge pclk);
    apb_penable = 1'b1;
    completed   = apb_completed;
    waits       = 0;
    @(negedge pclk);
    while (apb_completed == completed && waits < APB_WAIT_LIMIT) begin
      waits++;
      @(negedge pclk);
    end
    if (apb_completed == completed)
      fail($sformatf("%s of 0x%03h not completed after %0d wait states", write ? "write" : "read", address, waits));
    read_data   = apb_sample_data;
    error       = apb_sample_error;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_done_time = $realtime;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(address, 0, '0, '0, data, error);
    if (error) fail($sformatf("pslverr on read of 0x%03h", address));
  endtask

  task automatic apb_write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    logic        error;
    apb_access(address, 1, data, strobe, unused, error);
    if (error) fail($sformatf("pslverr on write of 0x%03h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_write_strobed(address, data, 4'hF);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, not 0x%08h", what, address, data, value));
  endtask

  task automatic pclk_wait(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Held set, commit, and wait for the transfer to finish
  task automatic commit_set(logic [31:0] size, logic [31:0] thresh_lo, logic [31:0] thresh_hi, logic [31:0] cap);
    logic [31:0] status;
    int          polls;
    apb_write(REG_FRAME_SIZE, size);
    apb_write(REG_THRESH_LO, thresh_lo);
    apb_write(REG_THRESH_HI, thresh_hi);
    apb_write(REG_KP_CAP, cap);
    apb_write(REG_COMMIT, 32'h1);
    apb_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS[0] clear right after COMMIT");
    polls = 0;
    while (status[0]) begin
      apb_read(REG_STATUS, status);
      if (++polls > 200) begin
        fail("configuration transfer never finished");
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Pixel driver
  // --------------------------------------------------------------------------

  int     gap_mode         = GAP_NONE;
  int     config_done      = 0;
  bit     abort_request    = 0;
  int     pause_instance   = -1;
  int     pause_beat       = 0;
  int     pause_cycles     = 0;
  int     rate_instance    = -1;
  int     rate_row         = 0;
  int     drain_instance   = -1;
  longint rate_from_cycle  = 0;
  longint rate_to_cycle    = 0;
  longint last_beat_cycle  = 0;
  longint user_cycle       = 0;
  int     window_row       = 0;
  int     window_rows      = 8;
  int     camera_first_row = 0;
  int     camera_last_row  = -1;
  realtime window_from_ns  = 0.0;
  realtime window_to_ns    = 0.0;
  bit     s_taken          = 0;
  int     s_instance       = -1;
  int     s_position       = 0;
  int     s_words          = 0;
  bit     s_final          = 0;
  bit     s_stray          = 0;
  int     stray_instance   = -1;
  int     stray_beats      = 0;
  longint stray_cycle      = 0;
  longint stray_user_cycle = 0;
  int     pause_row        = 0;

  // Pause length in clk cycles, taken before every second to fifth row. The rows come from a
  // generator of their own, so that APB traffic does not move them.
  localparam int PAUSE_CYCLES = 2000;

  logic [31:0] pause_state = 32'h1;

  function automatic int pause_interval();
    pause_state ^= pause_state << 13;
    pause_state ^= pause_state >> 17;
    pause_state ^= pause_state << 5;
    return 2 + int'(pause_state % 4);
  endfunction

  // One camera of four at 120 fps gives a 1280x800 frame every 8.3 ms, or one beat in 32 cycles
  function automatic int pixel_gap(int row, int word);
    case (gap_mode)
      GAP_RANDOM:  return (random_below(10) < 7) ? 0 : 1 + random_below(6);
      GAP_CAMERA:  return (row >= camera_first_row && row <= camera_last_row) ? 31 : 0;
      GAP_PAUSES: begin
        if (word != 0) return 0;
        if (row == 0) pause_row = pause_interval();
        if (row != pause_row) return 0;
        pause_row += pause_interval();
        return PAUSE_CYCLES;
      end
      default:     return 0;
    endcase
  endfunction

  // Inputs change on falling clk edges, and the monitor reports each beat taken
  task automatic offer_beat(int i, int position, logic [33:0] beat, bit final_beat);
    s_tvalid   = 1'b1;
    s_tdata    = beat[31:0];
    s_tlast    = beat[32];
    s_tuser    = beat[33];
    s_instance = i;
    s_position = position;
    s_final    = final_beat;
    do @(negedge clk); while (!s_taken && !abort_request);
  endtask

  task automatic idle_port();
    s_tvalid = 1'b0;
    s_tuser  = 1'b0;
    s_tlast  = 1'b0;
  endtask

  task automatic drive_instance(int i, bit at_once);
    int f;
    int gap;
    int position;

    f = inst_case[i];
    wait (config_done > i || abort_request);
    if (abort_request) return;
    if (!at_once) @(negedge clk);
    s_words = frame_width[f] / 4;

    for (int b = frame_begin[f]; b < frame_end[f]; b++) begin
      position = b - frame_begin[f];
      gap = pixel_gap(position / s_words, position % s_words);
      if (i == pause_instance && position == pause_beat) gap += pause_cycles;
      if (gap > 0) begin
        idle_port();
        repeat (gap) @(negedge clk);
      end
      if (abort_request) break;
      offer_beat(i, position, stream[b], b == frame_end[f] - 1);
      if (!s_taken) break;
    end

    // Stray beats in the drain
    if (i == stray_instance && s_taken) begin
      stray_cycle = cycle;
      s_stray     = 1;
      for (int k = 0; k < stray_beats; k++)
        offer_beat(i, position + 1 + k, {1'b0, k == stray_beats - 2, 32'(random_below(32'hFFFF_FFFF))}, 0);
      s_stray = 0;
    end
    idle_port();
  endtask

  task automatic drive_range(int first, int last);
    for (int i = first; i <= last; i++) drive_instance(i, 0);
  endtask

  // --------------------------------------------------------------------------
  // Register side of a frame
  // --------------------------------------------------------------------------

  logic [31:0] committed [4];
  int          committed_frame = -1;

  task automatic check_applied(int i);
    logic [31:0] data;
    apb_expect(REG_APPLIED_SIZE,      inst_set[i][0], $sformatf("frame %0d APPLIED_SIZE", inst_number[i]));
    apb_expect(REG_APPLIED_THRESH_LO, inst_set[i][1], $sformatf("frame %0d APPLIED_THRESH_LO", inst_number[i]));
    apb_expect(REG_APPLIED_THRESH_HI, inst_set[i][2], $sformatf("frame %0d APPLIED_THRESH_HI", inst_number[i]));
    apb_expect(REG_APPLIED_CAP,       inst_set[i][3], $sformatf("frame %0d APPLIED_CAP", inst_number[i]));
    apb_read(REG_APPLIED_FRAME, data);
    if (data[15:0] != 16'(inst_set_frame[i]))
      fail($sformatf("frame %0d: APPLIED_FRAME reads %0d, not %0d", inst_number[i], data[15:0], inst_set_frame[i]));
  endtask

  // Commit (or keep) the set of instance i, release its pixels, check APPLIED once it opens
  task automatic registers_open(int i);
    int f;
    f = inst_case[i];
    if (inst_commit[i]) begin
      committed[0] = size_word(frame_width[f], frame_height[f]);
      committed[1] = 32'(frame_thresh_lo[f]);
      committed[2] = 32'(frame_thresh_hi[f]);
      committed[3] = 32'(inst_cap_set[i]);
      commit_set(committed[0], committed[1], committed[2], committed[3]);
      committed_frame = -1;
    end
    for (int k = 0; k < 4; k++) inst_set[i][k] = committed[k];
    inst_cap_set[i] = int'(committed[3]);
    config_done = i + 1;

    wait (inst_opened[i] || abort_request);
    if (abort_request) return;
    if (committed_frame < 0) committed_frame = inst_number[i];
    inst_set_frame[i] = committed_frame;

    // A TUSER beat that cuts the previous frame is held, and its frame opens once that one closes
    if (i > 0 && !inst_aborted[i - 1] && inst_epoch[i - 1] == inst_epoch[i] && frame_errors[inst_case[i - 1]] > 0)
      snapshot_wait(i - 1);
    pclk_wait(12);
    check_applied(i);
  endtask

  // Bracketed snapshot reads until instance i shows; every steady bracket is kept
  task automatic snapshot_wait(int i, longint limit = 400000);
    logic [31:0] frame_before;
    logic [31:0] frame_after;
    logic [31:0] value [7];
    longint      start;
    int          j;

    if (inst_snapped[i]) return;
    start = cycle;
    forever begin
      apb_read(REG_SNAP_FRAME, frame_before);
      if (frame_before[31]) begin
        for (int k = 0; k < 7; k++) apb_read(REG_SNAP_EMITTED + 12'(4 * k), value[k]);
        apb_read(REG_SNAP_FRAME, frame_after);
        if (frame_after == frame_before) begin
          j = instance_of(int'(frame_before[15:0]));
          if (j >= 0) begin
            if (inst_snapped[j]) begin
              for (int k = 0; k < 7; k++)
                if (inst_snap[j][k] != int'(value[k][15:0]))
                  fail($sformatf("frame %0d: snapshot register 0x%03h changed from %0d to %0d", inst_number[j],
                                 REG_SNAP_EMITTED + 12'(4 * k), inst_snap[j][k], value[k][15:0]));
            end else begin
              inst_snapped[j] = 1;
              for (int k = 0; k < 7; k++) inst_snap[j][k] = int'(value[k][15:0]);
            end
            if (j == i) return;
          end
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("no snapshot of frame %0d within %0d cycles (SNAP_FRAME 0x%08h)", inst_number[i], limit,
                       frame_before));
        return;
      end
    end
  endtask

  task automatic registers_range(int first, int last);
    for (int i = first; i <= last; i++) begin
      registers_open(i);
      if (i > first && !inst_aborted[i - 1]) snapshot_wait(i - 1);
    end
    snapshot_wait(last);
  endtask

  task automatic run_range(int first, int last);
    fork
      drive_range(first, last);
      registers_range(first, last);
    join
  endtask

  // --------------------------------------------------------------------------
  // Final checks
  // --------------------------------------------------------------------------

  task automatic drain_port();
    int mode;
    mode       = ready_mode;
    ready_mode = READY_ALWAYS;
    repeat (300) @(posedge clk);
    ready_mode = mode;
  endtask

  function automatic void check_instance(int i);
    int f;
    int emitted;
    int capped;
    int late_kp;
    int late_cand;
    int keypoints;
    int missing;
    string name;

    f = inst_case[i];
    name = $sformatf("frame %0d (case frame %0d)", inst_number[i], f);
    if (inst_aborted[i]) return;
    if (!inst_opened[i]) begin
      fail($sformatf("%s never opened", name));
      return;
    end
    if (!inst_snapped[i]) begin
      fail($sformatf("%s has no snapshot", name));
      return;
    end

    emitted   = inst_snap[i][SNAP_EMITTED];
    capped    = inst_snap[i][SNAP_CAPPED];
    late_kp   = inst_snap[i][SNAP_LATE_KP];
    late_cand = inst_snap[i][SNAP_LATE_CAND];
    keypoints = frame_keypoints[f];
    $display("%s: records %0d, emitted %0d, capped %0d, late keypoints %0d, late candidates %0d, candidates %0d, repaired lines %0d, cut frames %0d",
             name, inst_seen[i], emitted, capped, late_kp, late_cand, inst_snap[i][SNAP_CAND],
             inst_snap[i][SNAP_LINE_ERR], inst_snap[i][SNAP_FRAME_ERR]);

    if (emitted != inst_seen[i])
      fail($sformatf("%s: SNAP_EMITTED %0d, records seen %0d", name, emitted, inst_seen[i]));
    if (inst_snap[i][SNAP_CAND] != frame_candidates[f])
      fail($sformatf("%s: SNAP_CANDIDATES %0d, model %0d", name, inst_snap[i][SNAP_CAND], frame_candidates[f]));
    if (inst_snap[i][SNAP_LINE_ERR] != frame_line_errors[f])
      fail($sformatf("%s: SNAP_LINE_ERRORS %0d, stream has %0d", name, inst_snap[i][SNAP_LINE_ERR], frame_line_errors[f]));
    if (inst_snap[i][SNAP_FRAME_ERR] != frame_errors[f])
      fail($sformatf("%s: SNAP_FRAME_ERRORS %0d, stream has %0d", name, inst_snap[i][SNAP_FRAME_ERR], frame_errors[f]));
    if (emitted > inst_cap_set[i] || (capped > 0 && emitted != inst_cap_set[i]))
      fail($sformatf("%s: %0d emitted and %0d capped under a cap of %0d", name, emitted, capped, inst_cap_set[i]));
    if (emitted + capped + late_kp > keypoints || keypoints > emitted + capped + late_kp + late_cand)
      fail($sformatf("%s: drop counts do not add up to the model's %0d keypoints", name, keypoints));

    case (inst_mode[i])
      MODE_EXACT: begin
        if (emitted != keypoints || capped != 0 || late_kp != 0 || late_cand != 0)
          fail($sformatf("%s: %0d emitted, %0d capped, %0d and %0d late, model has %0d keypoints", name,
                         emitted, capped, late_kp, late_cand, keypoints));
      end
      MODE_CAP: begin
        if (emitted != ((keypoints < inst_cap_set[i]) ? keypoints : inst_cap_set[i]) ||
            capped != keypoints - emitted || late_kp != 0 || late_cand != 0)
          fail($sformatf("%s: %0d emitted, %0d capped, %0d and %0d late, cap %0d, model has %0d keypoints", name,
                         emitted, capped, late_kp, late_cand, inst_cap_set[i], keypoints));
      end
      default: ;
    endcase

    if (inst_mode[i] == MODE_EXACT) begin
      missing = 0;
      for (int k = 0; k < frame_records[f]; k++) begin
        if (!matched[i][k]) begin
          if (++missing <= 5)
            fail($sformatf("%s: model record missing: %s", name, header_text(model_records[frame_first[f] + k][127:0])));
        end
      end
    end
  endfunction

  // A test that follows another loads its own case, so the earlier instances are judged first
  int checked = 0;

  task automatic check_instances();
    for (int i = checked; i < instances; i++) check_instance(i);
    checked = instances;
  endtask

  task automatic finish_checks();
    drain_port();
    if (beat_index != 0) fail($sformatf("record left open after beat %0d", beat_index));
    check_instances();
    $display("records taken %0d, beats %0d, cycles %0d", beats_out / 5, beats_out, cycle);
    $display("longest pixel hold %0d cycles, up to cycle %0d, at beat %0d of frame %0d; %0d cycles from row 24 on",
             hold_max, hold_cycle, hold_beat, hold_frame, steady_max);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Start-up and register tests
  // --------------------------------------------------------------------------

  task automatic start_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    pclk_wait(6);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    pclk_wait(40);
    committed[0] = RESET_FRAME_SIZE;
    committed[1] = RESET_THRESH_LO;
    committed[2] = RESET_THRESH_HI;
    committed[3] = RESET_KP_CAP;
  endtask

  task automatic check_reset_values();
    apb_expect(REG_ID,          RESET_ID,         "reset value");
    apb_expect(REG_FRAME_SIZE,  RESET_FRAME_SIZE, "reset value");
    apb_expect(REG_THRESH_LO,   RESET_THRESH_LO,  "reset value");
    apb_expect(REG_THRESH_HI,   RESET_THRESH_HI,  "reset value");
    apb_expect(REG_KP_CAP,      RESET_KP_CAP,     "reset value");
    apb_expect(REG_COMMIT,      32'h0,            "reset value");
    apb_expect(REG_STATUS,      32'h0,            "idle");
  endtask

  task automatic check_register_file();
    logic [31:0] data;

    // Applied at once while idle after reset
    apb_expect(REG_APPLIED_SIZE,      RESET_FRAME_SIZE, "idle after reset");
    apb_expect(REG_APPLIED_THRESH_LO, RESET_THRESH_LO,  "idle after reset");
    apb_expect(REG_APPLIED_THRESH_HI, RESET_THRESH_HI,  "idle after reset");
    apb_expect(REG_APPLIED_CAP,       RESET_KP_CAP,     "idle after reset");

    // Unused offsets
    apb_expect(12'h01C, 32'h0, "unused");
    apb_expect(12'h03C, 32'h0, "unused");
    apb_expect(12'h054, 32'h0, "unused");
    apb_expect(12'h080, 32'h0, "unused");
    apb_expect(12'hFFC, 32'h0, "unused");

    // Byte strobes and unused bits of the held set
    apb_write_strobed(REG_FRAME_SIZE, 32'h1234_5678, 4'b0101);
    apb_expect(REG_FRAME_SIZE, 32'h0334_0478, "strobed write");
    apb_write_strobed(REG_FRAME_SIZE, 32'hFFFF_FFFF, 4'b1010);
    apb_expect(REG_FRAME_SIZE, 32'h0334_0778, "strobed write");
    apb_write_strobed(REG_THRESH_LO, 32'hA1B2_C3D4, 4'b1010);
    apb_expect(REG_THRESH_LO, 32'hA114_C314, "strobed write");
    apb_write_strobed(REG_THRESH_HI, 32'hFFFF_FFFF, 4'b1111);
    apb_expect(REG_THRESH_HI, 32'h0000_FFFF, "unused bits");
    apb_write_strobed(REG_KP_CAP, 32'h89AB_CDEF, 4'b0010);
    apb_expect(REG_KP_CAP, 32'h0000_CDFF, "strobed write");
    apb_write_strobed(REG_THRESH_LO, 32'h0102_0304, 4'b0000);
    apb_expect(REG_THRESH_LO, 32'hA114_C314, "write without strobes");

    // Read-only and unused offsets ignore writes
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_APPLIED_SIZE, 32'h0);
    apb_write(REG_SNAP_FRAME, 32'hFFFF_FFFF);
    apb_write(12'h03C, 32'hFFFF_FFFF);
    apb_expect(REG_ID,           RESET_ID,         "after write");
    apb_expect(REG_STATUS,       32'h0,            "after write");
    apb_expect(REG_APPLIED_SIZE, RESET_FRAME_SIZE, "after write");
    apb_expect(12'h03C,          32'h0,            "after write");
    apb_read(REG_SNAP_FRAME, data);
    if (data[31]) fail($sformatf("SNAP_FRAME reads 0x%08h before any frame", data));

    // Held values are not in force until a commit
    pclk_wait(20);
    apb_expect(REG_APPLIED_SIZE, RESET_FRAME_SIZE, "held set not committed");
    apb_expect(REG_APPLIED_CAP,  RESET_KP_CAP,     "held set not committed");
  endtask

  // Core registers answer with pslverr while the core is in reset
  task automatic check_core_reset_errors();
    logic [31:0] data;
    logic        error;
    logic [11:0] offsets [6] = '{12'h03C, 12'h040, 12'h050, 12'h07C, 12'h080, REG_STATUS};
    for (int k = 0; k < 6; k++) begin
      apb_access(offsets[k], 0, '0, '0, data, error);
      if (error != (offsets[k] >= 12'h040 && offsets[k] <= 12'h07C))
        fail($sformatf("pslverr %0b on read of 0x%03h during core reset", error, offsets[k]));
      if (offsets[k] != REG_STATUS && data != 32'h0)
        fail($sformatf("read of 0x%03h during core reset gives 0x%08h", offsets[k], data));
      if (offsets[k] == REG_STATUS && data[1] != 1'b1)
        fail($sformatf("STATUS reads 0x%08h during core reset", data));
    end
    apb_access(REG_APPLIED_CAP, 1, 32'h0, 4'hF, data, error);
    if (!error) fail("no pslverr on write of APPLIED_CAP during core reset");
  endtask

  // Every set is applied at once while no frame has opened since reset
  task automatic check_clamping();
    logic [31:0] raw     [5] = '{32'h03FF_07FF, 32'h0007_000F, 32'h0063_0042, 32'h0063_0080, 32'h03FF_0013};
    logic [31:0] clamped [5] = '{32'h031F_04FF, 32'h001F_003F, 32'h0063_0043, 32'h0063_007F, 32'h031F_003F};
    for (int k = 0; k < 5; k++) begin
      commit_set(raw[k], RESET_THRESH_LO, RESET_THRESH_HI, RESET_KP_CAP);
      pclk_wait(12);
      apb_expect(REG_FRAME_SIZE, raw[k], "held size");
      apb_expect(REG_APPLIED_SIZE, clamped[k], $sformatf("clamped size 0x%08h", raw[k]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  string test_name = "sizes";
  string case_name;
  int    seed      = 1;

  task automatic test_sizes();
    load_case("sizes");
    start_up();
    check_reset_values();
    check_register_file();
    for (int f = 0; f < frames; f++) void'(add_instance(f, MODE_EXACT, 1));
    run_range(0, instances - 1);
  endtask

  // The order case ends with a frame that is run with the keypoint port stalled from its open until
  // its snapshot. Every keypoint beyond the two records of the FIFO must be dropped late, so the
  // frame closes within the drain allowance of 50,000 cycles after its last pixel.
  task automatic test_order();
    int last;
    load_case("order");
    start_up();
    last = frames - 1;
    void'(add_instance(0, MODE_EXACT, 1));
    for (int f = 1; f <= last; f++) void'(add_instance(f, MODE_LOOSE, 1));
    run_range(0, last - 1);

    ready_mode   = READY_MANUAL;
    manual_ready = 1'b0;
    fork
      drive_instance(last, 0);
      registers_open(last);
    join
    snapshot_wait(last, 50000);
    manual_ready = 1'b1;
  endtask

  // The rate is taken over the middle 32 rows of a tall frame, where every layer is scored at its
  // full share. A small frame follows at once and only times the drain of the first.
  task automatic test_throughput();
    int pixels;
    load_case("wide");
    start_up();
    void'(add_instance(0, MODE_EXACT, 1));
    void'(add_instance(1 % frames, MODE_EXACT, 1));
    rate_instance   = 0;
    rate_row        = (frame_height[inst_case[0]] - 32) / 2;
    drain_instance  = 1;
    watchdog_cycles = 1000000;
    fork
      begin
        drive_instance(0, 0);
        drive_instance(1, 1);
      end
      registers_range(0, 1);
    join

    pixels = 32 * frame_width[inst_case[0]];
    if (rate_from_cycle == 0 || rate_to_cycle <= rate_from_cycle) begin
      fail($sformatf("rows %0d and %0d of the first frame were not timed", rate_row, rate_row + 32));
    end else if (user_cycle <= last_beat_cycle) begin
      fail("the drain of the first frame was not timed");
    end else begin
      $display("FIGURE pixels_per_kcycle %0d", longint'(pixels) * 1000 / (rate_to_cycle - rate_from_cycle));
      $display("FIGURE drain_cycles %0d", user_cycle - last_beat_cycle);
    end
  endtask

  task automatic test_stalls();
    if (!$value$plusargs("case=%s", case_name)) case_name = "sizes";
    load_case(case_name);
    start_up();
    for (int f = 0; f < frames; f++) void'(add_instance(f, MODE_LOOSE, 1));
    gap_mode       = GAP_RANDOM;
    ready_mode     = READY_RANDOM;
    pause_instance = frames - 1;
    pause_beat     = (frame_end[frames - 1] - frame_begin[frames - 1]) / 2;
    pause_cycles   = 3000 + random_below(2000);
    watchdog_cycles = 1500000;
    run_range(0, instances - 1);
  endtask

  function automatic int smallest_frame(int keypoints);
    int best;
    best = -1;
    for (int f = 0; f < frames; f++)
      if (frame_keypoints[f] >= keypoints &&
          (best < 0 || frame_width[f] * frame_height[f] < frame_width[best] * frame_height[best]))
        best = f;
    return (best < 0) ? 0 : best;
  endfunction

  task automatic test_reset_core();
    int          keep;
    int          lost;
    int          again;
    logic [31:0] data;
    logic        error;

    load_case("sizes");
    start_up();

    // Two closed frames ahead of the cut keep the stale snapshot number apart from frame 0
    keep = smallest_frame(0);
    lost = smallest_frame(4);
    void'(add_instance(keep, MODE_EXACT, 1));
    void'(add_instance(keep, MODE_EXACT, 1));
    void'(add_instance(lost, MODE_EXACT, 1));
    run_range(0, 1);
    ready_mode   = READY_MANUAL;
    manual_ready = 1'b1;

    fork
      drive_instance(2, 0);
      begin
        registers_open(2);

        // Held values that must not reach the engine
        apb_write(REG_FRAME_SIZE, size_word(64, 32));
        apb_write(REG_THRESH_LO, 32'h0101_0101);
        apb_write(REG_KP_CAP, 32'h1);

        // Stall the port two beats into a record, then pulse rst_n while pclk runs
        hold_partial = 1'b1;
        @(negedge clk);
        while (beat_index != 2) @(negedge clk);
        repeat (20) @(negedge clk);
        if (!m_axis_tvalid || m_tready) fail("record not held at its third beat");
        abort_request   = 1;
        inst_aborted[2] = 1;
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        hold_partial = 1'b0;
        pclk_wait(6);
        check_core_reset_errors();
        @(negedge clk);
        rst_n         = 1'b1;
        abort_request = 0;
      end
    join

    // Access in the first cycle after the reset: the same frame again, from the committed set
    again = add_instance(lost, MODE_EXACT, 0);
    committed_frame = -1;
    config_done     = again + 1;
    fork
      drive_instance(again, 1);
      begin
        apb_access(REG_STATUS, 0, '0, '0, data, error);
        if (error) fail("pslverr on STATUS right after core reset");
        apb_expect(REG_FRAME_SIZE, size_word(64, 32), "held set after core reset");
        registers_open(again);
        snapshot_wait(again);
      end
    join
    apb_expect(REG_STATUS, 32'h0, "after core reset");
  endtask

  // Three stray beats follow the last beat of the first frame at once, and the second frame's TUSER
  // beat follows them. The port may take them before the first frame closes or after it, so only
  // the records and counters of both frames are checked.
  task automatic test_malformed();
    logic [31:0] data;
    load_case("malformed");
    start_up();
    for (int f = 0; f < frames; f++) void'(add_instance(f, MODE_EXACT, 1));
    stray_instance = 0;
    stray_beats    = 3;
    fork
      drive_range(0, instances - 1);
      registers_range(0, instances - 1);

      // The register thread waits for the second frame's TUSER beat at this point, and then
      // pauses 12 pclk cycles before its next access, so this one read cannot collide with it.
      begin
        wait (stray_cycle != 0 && config_done > 1);
        apb_read(REG_SNAP_FRAME, data);
        if (data[31])
          fail($sformatf("stray beats offered after the first frame closed (SNAP_FRAME 0x%08h)", data));
      end
    join
    $display("stray beats offered at cycle %0d with SNAP_FRAME 0x%08h, second TUSER beat taken %0d cycles later",
             stray_cycle, data, stray_user_cycle - stray_cycle);
  endtask

  // Also runs after test_reset_core in the same run, so instances count from first
  task automatic test_reset_apb();
    int first;
    load_case("sizes");
    start_up();
    check_reset_values();
    ready_mode = READY_ALWAYS;
    first      = instances;
    void'(add_instance(smallest_frame(0), MODE_EXACT, 1));
    void'(add_instance(smallest_frame(4), MODE_EXACT, 1));
    void'(add_instance(smallest_frame(0), MODE_EXACT, 1));

    fork
      drive_range(first, first + 2);
      begin
        registers_open(first);
        registers_open(first + 1);
        snapshot_wait(first);

        // Pulse presetn halfway through the second frame
        wait (inst_opened[first + 1] && s_instance == first + 1 &&
              s_position >= (frame_end[inst_case[first + 1]] - frame_begin[inst_case[first + 1]]) / 2);
        @(negedge pclk);
        presetn = 1'b0;
        pclk_wait(6);
        @(negedge pclk);
        presetn       = 1'b1;
        apb_done_time = $realtime;
        apb_expect(REG_FRAME_SIZE, RESET_FRAME_SIZE, "first access after APB reset");
        apb_expect(REG_ID,         RESET_ID,         "after APB reset");
        apb_expect(REG_THRESH_LO,  RESET_THRESH_LO,  "after APB reset");
        apb_expect(REG_THRESH_HI,  RESET_THRESH_HI,  "after APB reset");
        apb_expect(REG_KP_CAP,     RESET_KP_CAP,     "after APB reset");
        committed[0] = RESET_FRAME_SIZE;
        committed[1] = RESET_THRESH_LO;
        committed[2] = RESET_THRESH_HI;
        committed[3] = RESET_KP_CAP;

        // The next frame runs only after the case's set is committed again
        registers_open(first + 2);
        snapshot_wait(first + 1);
        snapshot_wait(first + 2);
      end
    join

    // The reset-value set reaches the engine at the next frame
    @(negedge pclk);
    presetn = 1'b0;
    pclk_wait(5);
    @(negedge pclk);
    presetn = 1'b1;
    pclk_wait(40);
    begin
      int          i;
      logic [31:0] data;
      i = add_instance(0, MODE_EXACT, 0);
      inst_aborted[i] = 1;
      committed_frame = -1;
      config_done     = i + 1;
      @(negedge clk);
      offer_beat(i, 0, {2'b10, 32'h0}, 0);
      idle_port();
      pclk_wait(12);
      apb_expect(REG_APPLIED_SIZE, RESET_FRAME_SIZE, "reset-value set after APB reset");
      apb_expect(REG_APPLIED_CAP,  RESET_KP_CAP,     "reset-value set after APB reset");
      apb_read(REG_APPLIED_FRAME, data);
      if (data[15:0] != 16'(inst_number[i]))
        fail($sformatf("APPLIED_FRAME %0d after the reset-value set, frame %0d", data[15:0], inst_number[i]));

      // End the unfinished frame with a core reset
      @(negedge clk);
      rst_n = 1'b0;
      repeat (12) @(negedge clk);
      rst_n = 1'b1;
      repeat (200) @(negedge clk);
    end
  endtask

  task automatic test_cap();
    int          last;
    int          early;
    logic [31:0] data;
    logic [31:0] applied_frame;

    load_case("cap");
    start_up();
    last = frames - 1;
    void'(add_instance(0, MODE_CAP, 1));
    void'(add_instance(last, MODE_CAP, 1));
    void'(add_instance(last, MODE_CAP, 0));
    void'(add_instance(last, MODE_CAP, 0));
    inst_cap_set[2] = 32'hFFFF;
    run_range(0, 1);

    // Commit an uncapped set just as the third frame opens; it must govern exactly one frame onwards
    early = 2 + int'(random_below(40));
    fork
      drive_range(2, 3);
      begin
        committed[3] = 32'h0000_FFFF;
        apb_write(REG_KP_CAP, committed[3]);
        apb_write(REG_COMMIT, 32'h1);
        fork
          begin
            repeat (early) @(negedge clk);
            config_done = 4;
          end
        join_none
        wait (inst_opened[2]);
        pclk_wait(40);
        apb_read(REG_APPLIED_FRAME, applied_frame);
        if (applied_frame[15:0] == 16'(inst_number[2])) begin
          inst_cap_set[2] = 32'hFFFF;
          inst_set_frame[2] = inst_number[2];
        end else if (applied_frame[15:0] == 16'(inst_number[1])) begin
          inst_cap_set[2] = frame_cap[last];
          inst_set_frame[2] = inst_number[1];
        end else begin
          fail($sformatf("APPLIED_FRAME %0d after a commit at frame %0d", applied_frame[15:0], inst_number[2]));
        end
        for (int k = 0; k < 3; k++) inst_set[2][k] = committed[k];
        inst_set[2][3] = 32'(inst_cap_set[2]);
        check_applied(2);
        $display("commit across the open of frame %0d took effect at frame %0d (offset %0d cycles)",
                 inst_number[2], applied_frame[15:0], early);

        wait (inst_opened[3]);
        pclk_wait(12);
        for (int k = 0; k < 4; k++) inst_set[3][k] = committed[k];
        inst_cap_set[3] = 32'hFFFF;
        inst_set_frame[3] = (inst_set_frame[2] == inst_number[2]) ? inst_number[2] : inst_number[3];
        check_applied(3);

        // Read the snapshot bank without pause across the end of the fourth frame
        snapshot_wait(2);
        snapshot_wait(3);
      end
    join
  endtask

  task automatic test_dense();
    int limit;
    load_case("dense");
    start_up();
    for (int f = 0; f < frames; f++) void'(add_instance(f, MODE_LOOSE, 1));
    ready_mode      = READY_LONG;
    watchdog_cycles = 1500000;
    run_range(0, instances - 1);
    // Two c0 row times, each the row guard's window H(c0) with its floor of 1,024 cycles
    limit = 2 * ((frame_width[0] * 63 / 32 > 1024) ? frame_width[0] * 63 / 32 : 1024);
    if (steady_max > limit) fail($sformatf("pixel port held for %0d cycles from row 24 on, over two c0 row times (%0d)", steady_max, limit));
  endtask

  // Power windows and the pixel rate of one camera
  localparam int POWER_WINDOW_CYCLES = 50000;
  localparam int CAMERA_BEAT_CYCLES  = 32;
  localparam int CAMERA_FIRST_ROW    = 12;

  realtime record_end_ns [$];

  always @(posedge clk)
    if (rst_n && m_axis_tvalid && m_tready && m_axis_tlast) record_end_ns.push_back($realtime);

  // Both runs offer the same frame. Its c0 rows 20 to 27 come with the line buffers full, and
  // keypoints are found and described while they are written. The full-load window is those eight
  // rows, in which the engine throttles the port. At one beat in 32 cycles a row takes 10,240
  // cycles, so the camera window is rows 20 to 23, and the rows from CAMERA_FIRST_ROW to the first
  // beat after the window come at that rate. That is early enough for the window to see the same
  // activity as a frame at camera rate throughout, and the rows above come at full rate to keep
  // the run short.
  task automatic test_power(string name, int gaps);
    string  prefix;
    longint window_cycles;
    int     window_records;

    load_case(name);
    start_up();
    gap_mode         = gaps;
    prefix           = (gaps == GAP_CAMERA) ? "camera" : "full";
    window_row       = 20;
    window_rows      = (gaps == GAP_CAMERA) ? 4 : 8;
    camera_first_row = CAMERA_FIRST_ROW;
    camera_last_row  = window_row + window_rows;
    for (int f = 0; f < frames; f++) void'(add_instance(f, MODE_LOOSE, 1));
    watchdog_cycles = 400000;
    run_range(0, instances - 1);
    if (window_to_ns <= window_from_ns) begin
      fail("the power window rows were not timed");
      return;
    end

    window_cycles  = longint'((window_to_ns - window_from_ns) / period_ns);
    window_records = 0;
    foreach (record_end_ns[k])
      if (record_end_ns[k] >= window_from_ns && record_end_ns[k] < window_to_ns) window_records++;
    $display("power window: c0 rows %0d to %0d, %0d cycles, %0d records", window_row,
             window_row + window_rows - 1, window_cycles, window_records);
    $display("FIGURE %s_from_ns %0d", prefix, longint'(window_from_ns));
    $display("FIGURE %s_to_ns %0d", prefix, longint'(window_to_ns));

    if (window_cycles > POWER_WINDOW_CYCLES)
      fail($sformatf("power window of %0d cycles, over %0d", window_cycles, POWER_WINDOW_CYCLES));
    if (window_records == 0) fail("no record left the engine in the power window");
    if (gaps == GAP_CAMERA && window_cycles != longint'(window_rows) * frame_width[0] / 4 * CAMERA_BEAT_CYCLES)
      fail($sformatf("the window took %0d cycles, not one beat in %0d cycles", window_cycles, CAMERA_BEAT_CYCLES));
  endtask

  // The keypoint port is stalled from the frame's open, so the record FIFO fills with the first two
  // records and every later keypoint stays pending until the row guard drops it. A keypoint in
  // every c0 row, all in one word, holds the c0 writer in every row from the ninth on. The port is
  // released once the window of the case's one keypoint outside c0 must have closed.
  task automatic test_row_period();
    int i;
    int f;
    int marker;

    if (!$value$plusargs("case=%s", case_name)) case_name = "row_period";
    load_case(case_name);
    start_up();
    i = add_instance(0, MODE_LOOSE, 1);
    f = inst_case[i];
    timed_instance = i;

    marker = -1;
    for (int k = 0; k < frame_records[f]; k++)
      if (model_records[frame_first[f] + k][34:32] != 3'd0) marker = (marker == -1) ? k : -2;
    if (marker < 0) begin
      fail($sformatf("case %s needs exactly one keypoint outside c0", case_name));
      finish_run();
    end

    ready_mode   = READY_MANUAL;
    manual_ready = 1'b0;
    fork
      drive_instance(i, 0);
      registers_open(i);
      begin
        logic [127:0] header;
        longint       close;
        header = model_records[frame_first[f] + marker][127:0];
        wait (timed_beats > patch_beat(f, header));
        close = window_close(f, header);
        while (cycle < close) @(negedge clk);
        release_cycle = cycle;
        if (inst_seen[i] != 0) fail($sformatf("%0d records left while the keypoint port was stalled", inst_seen[i]));
        $display("port released at cycle %0d, when the window of %s had closed", release_cycle, header_text(header));
        manual_ready = 1'b1;
      end
    join
    snapshot_wait(i);
    drain_port();
    check_windows(i);
    check_row_period(i);
  endtask

  // Past the two records of the FIFO, no record may belong to a keypoint whose window had
  // closed when the port was released, and every other such keypoint counts as dropped late
  task automatic check_windows(int i);
    int           f;
    int           closed;
    int           late;
    logic [127:0] header;
    longint       close;

    f      = inst_case[i];
    closed = 0;
    for (int k = 0; k < frame_records[f]; k++) begin
      header = model_records[frame_first[f] + k][127:0];
      close  = window_close(f, header);
      if (close < 0 || close > release_cycle) continue;
      closed++;
      if (matched[i][k] && timed_rank[k] > FIFO_RECORDS)
        fail($sformatf("record %0d out, %s, though its window closed by cycle %0d and the port was released at %0d",
                       timed_rank[k], header_text(header), close, release_cycle));
    end
    late = inst_snap[i][SNAP_LATE_KP] + inst_snap[i][SNAP_LATE_CAND];
    if (late < closed - FIFO_RECORDS)
      fail($sformatf("%0d keypoints dropped late, but %0d windows had closed at the release besides the FIFO's records",
                     late, closed - FIFO_RECORDS));
    $display("windows closed at the release %0d, records %0d, dropped late %0d", closed, inst_seen[i], late);
  endtask

  // Rows whose ninth row above holds a keypoint are held rows, except for the keypoints of the
  // FIFO's records. The first held row follows an unheld one, so the period is timed from the
  // second on, and only up to the release. The mean period is held to the rate goal, because the
  // timestamps are kept in units of 16 cycles and single rows move by one unit.
  task automatic check_row_period(int i);
    int     f;
    int     width;
    int     words;
    int     word;
    int     x_low;
    int     x_high;
    int     count;
    longint period;
    longint total;
    longint longest;
    int     wait_beat;
    bit     held [1024];

    f     = inst_case[i];
    width = frame_width[f];
    words = width / 4;
    word  = -1;
    foreach (held[q]) held[q] = 0;
    for (int k = 0; k < frame_records[f]; k++) begin
      logic [127:0] header;
      header = model_records[frame_first[f] + k][127:0];
      if (header[34:32] != 3'd0 || k < FIFO_RECORDS) continue;
      x_low  = low_position(int'(header[15:0]));
      x_high = high_position(int'(header[15:0]));
      if ((x_low - 8) / 32 != (x_high + 8) / 32 || (word >= 0 && (x_low - 8) / 32 != word))
        fail($sformatf("c0 keypoint outside the one word column of the case: %s", header_text(header)));
      word = (x_low - 8) / 32;
      held[high_position(int'(header[31:16])) + 9] = 1;
    end

    count   = 0;
    total   = 0;
    longest = 0;
    for (int q = 1; q + 1 < frame_height[f]; q++) begin
      if (!(held[q - 1] && held[q] && held[q + 1])) continue;
      if ((q + 1) * words >= timed_beats || timed_cycle[(q + 1) * words] > release_cycle) continue;
      period = timed_cycle[(q + 1) * words] - timed_cycle[q * words];
      wait_beat = 0;
      for (int b = 1; b < words; b++)
        if (timed_cycle[q * words + b] - timed_cycle[q * words + b - 1] >
            timed_cycle[q * words + wait_beat] - timed_cycle[q * words + wait_beat - 1])
          wait_beat = b;
      $display("  c0 row %0d: period %0d cycles, pixel port held %0d cycles, longest before beat %0d",
               q, period, timed_held[q], wait_beat);
      count++;
      total += period;
      if (period > longest) longest = period;
    end

    $display("held c0 rows %0d, row time H(c0) %0d, period average %0d, longest %0d, limit %0d cycles",
             count, row_time(0, width), total / (count > 0 ? count : 1), longest,
             1000 * width / MIN_PIXELS_PER_KCYCLE);
    if (count < 8) begin
      fail($sformatf("only %0d held c0 rows were timed", count));
    end else begin
      $display("FIGURE held_row_cycles %0d", total / count);
      $display("FIGURE held_pixels_per_kcycle %0d", longint'(count) * width * 1000 / total);
      if (total * MIN_PIXELS_PER_KCYCLE > 1000 * longint'(width) * count)
        fail($sformatf("held c0 row period of %0d cycles on average is over %0d, below %0d pixels per 1000 cycles",
                       total / count, 1000 * width / MIN_PIXELS_PER_KCYCLE, MIN_PIXELS_PER_KCYCLE));
    end
  endtask

  task automatic test_power_idle();
    longint start;
    bit     ready_seen;
    start_up();
    check_clamping();
    commit_set(size_word(640, 480), RESET_THRESH_LO, RESET_THRESH_HI, RESET_KP_CAP);
    pclk_wait(12);
    apb_expect(REG_APPLIED_SIZE, size_word(640, 480), "idle set");
    watchdog_cycles = 70000;
    ready_seen = 0;
    start = cycle;
    window_from_ns = $realtime;
    $display("FIGURE idle_from_ns %0d", longint'(window_from_ns));
    while (cycle - start < POWER_WINDOW_CYCLES) begin
      @(negedge clk);
      if (!s_axis_tready) fail("s_axis_tready low while idle");
      if (m_axis_tvalid) fail("m_axis_tvalid high while idle");
    end
    window_to_ns = $realtime;
    $display("FIGURE idle_to_ns %0d", longint'(window_to_ns));
    if (longint'((window_to_ns - window_from_ns) / period_ns) > POWER_WINDOW_CYCLES)
      fail($sformatf("idle window of %0d cycles, over %0d", longint'((window_to_ns - window_from_ns) / period_ns),
                     POWER_WINDOW_CYCLES));
  endtask

  // --------------------------------------------------------------------------
  // Idle gaps
  // --------------------------------------------------------------------------

  // Cycles from the first ready cycle of the idle port to the TUSER beat. A frame closes 15
  // cycles before its coarse clock gates do, so the short gaps reach the engine with the gates
  // still running and the long one with all of them stopped.
  localparam int IDLE_GAPS            = 10;
  localparam int IDLE_GAP [IDLE_GAPS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 200};
  localparam int HELD_LOW_CYCLES      = 100;

  // Wait for the next ready cycle of the port, then for gap more with TVALID low
  task automatic wait_idle_gap(int gap, bit after_frame);
    @(negedge clk);
    if (after_frame) while (s_axis_tready) @(negedge clk);
    while (!s_axis_tready) @(negedge clk);
    repeat (gap) @(negedge clk);
    if (!s_axis_tready) fail($sformatf("s_axis_tready low after an idle gap of %0d cycles", gap));
  endtask

  // The TUSER beat is offered in a ready cycle, so it must be taken at the next edge
  task automatic drive_after_gap(int i, int gap, bit after_frame);
    int     f;
    longint offered;

    f = inst_case[i];
    wait (config_done > i);
    wait_idle_gap(gap, after_frame);
    s_words = frame_width[f] / 4;
    offered = cycle;
    offer_beat(i, 0, stream[frame_begin[f]], 0);
    if (cycle != offered + 1)
      fail($sformatf("TUSER beat after an idle gap of %0d cycles taken %0d cycles after it was offered", gap,
                     cycle - offered));
    $display("frame %0d: TUSER beat after an idle gap of %0d cycles, taken at cycle %0d", inst_number[i], gap,
             cycle);
    for (int b = frame_begin[f] + 1; b < frame_end[f]; b++)
      offer_beat(i, b - frame_begin[f], stream[b], b == frame_end[f] - 1);
    idle_port();
  endtask

  // The TUSER beat of instance i + 1 cuts instance i, which the case ends early, and is held
  // while i is completed and drains. TVALID stays low through the close of i and the open of
  // i + 1, and for HELD_LOW_CYCLES cycles after the port is ready again.
  task automatic drive_held(int i);
    int     f;
    longint taken;

    drive_after_gap(i, 0, 1);
    f = inst_case[i + 1];
    wait (config_done > i + 1);
    offer_beat(i + 1, 0, stream[frame_begin[f]], 0);
    taken = cycle;
    idle_port();
    wait_idle_gap(HELD_LOW_CYCLES, 1);
    $display("frame %0d: held TUSER beat taken at cycle %0d, port ready again %0d cycles later", inst_number[i + 1],
             taken, cycle - HELD_LOW_CYCLES - taken);

    s_words = frame_width[f] / 4;
    for (int b = frame_begin[f] + 1; b < frame_end[f]; b++)
      offer_beat(i + 1, b - frame_begin[f], stream[b], b == frame_end[f] - 1);
    idle_port();
  endtask

  // Caps of none and 1 alternate, so a frame that keeps the previous frame's cap count emits
  // too many records or too few. The idle-gap frames are case frame 0. Case frame 1 is cut by
  // the TUSER beat of case frame 2, which has a cap of 1, and frame 0 follows after the long
  // gap. May follow another test in the same run, so instances count from first.
  task automatic test_idle_gap();
    int first;
    int held;

    load_case("idle_gap");
    start_up();
    ready_mode = READY_ALWAYS;
    first      = instances;
    for (int g = 0; g < IDLE_GAPS; g++) void'(add_instance(0, (g % 2 == 0) ? MODE_EXACT : MODE_CAP, 1));
    void'(add_instance(1, MODE_EXACT, 1));
    held = add_instance(2, MODE_CAP, 1);
    void'(add_instance(0, MODE_EXACT, 1));
    for (int i = first; i < instances; i++)
      if (inst_mode[i] == MODE_CAP) inst_cap_set[i] = 1;

    fork
      begin
        for (int g = 0; g < IDLE_GAPS; g++) drive_after_gap(first + g, IDLE_GAP[g], g > 0);
        drive_held(held - 1);
        drive_after_gap(held + 1, IDLE_GAP[IDLE_GAPS - 1], 1);
      end
      registers_range(first, instances - 1);
    join
  endtask

  // --------------------------------------------------------------------------
  // Core reset phases
  // --------------------------------------------------------------------------

  // rst_n changes on falling clk edges, so a pclk period holds ten reset phases. Each reset
  // cuts a frame a few rows in, and the same frame then runs again from the committed set.
  localparam int PCLK_PHASES    = 10;
  localparam int SWEEP_CUT_ROW  = 4;
  localparam int SWEEP_OPEN_MAX = 4000;

  realtime reset_offset_ns = 0.0;

  task automatic cut_by_core_reset(int i, int phase, int length);
    realtime edge_ns;
    @(posedge pclk);
    edge_ns = $realtime;
    repeat (phase + 1) @(negedge clk);
    reset_offset_ns = $realtime - edge_ns;
    abort_request   = 1;
    inst_aborted[i] = 1;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n         = 1'b1;
    abort_request = 0;
  endtask

  // A frame that does not open in time is reported, and a COMMIT then lets the sweep go on
  task automatic wait_reopen(int i, int length);
    longint      start;
    logic [31:0] status;
    start = cycle;
    while (!inst_opened[i] && cycle - start < SWEEP_OPEN_MAX) @(negedge clk);
    if (inst_opened[i]) return;
    apb_read(REG_STATUS, status);
    fail($sformatf("no frame opened within %0d cycles of a core reset of %0d cycles that began %.2f ns after a rising pclk edge (s_axis_tready %0b, STATUS 0x%08h)",
                   SWEEP_OPEN_MAX, length, reset_offset_ns, s_axis_tready, status));
    apb_write(REG_COMMIT, 32'h1);
  endtask

  task automatic test_reset_sweep();
    int f;
    int cut;
    int again;

    load_case("sizes");
    start_up();
    ready_mode = READY_ALWAYS;
    f = smallest_frame(0);
    again = add_instance(f, MODE_EXACT, 1);
    run_range(again, again);

    for (int length = CORE_RESET_EDGES; length <= CORE_RESET_EDGES + 1; length++) begin
      for (int phase = 0; phase < PCLK_PHASES; phase++) begin
        cut = add_instance(f, MODE_EXACT, 0);
        config_done = cut + 1;
        fork
          drive_instance(cut, 0);
          begin
            wait (inst_opened[cut] && s_instance == cut && s_position >= SWEEP_CUT_ROW * s_words);
            cut_by_core_reset(cut, phase, length);
          end
        join

        again = add_instance(f, MODE_EXACT, 0);
        committed_frame = -1;
        config_done     = again + 1;
        fork
          drive_instance(again, 1);
          begin
            wait_reopen(again, length);
            registers_open(again);
            snapshot_wait(again);
          end
        join
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // First APB access after presetn
  // --------------------------------------------------------------------------

  // presetn rises at a falling pclk edge. The access that follows has its setup phase at the
  // first rising edge that sees presetn high, or one cycle later.
  localparam logic [31:0] EARLY_SIZE = 32'h0015_0055;
  localparam logic [31:0] OLD_SIZE   = 32'h0027_003F;

  task automatic pulse_apb_reset(int length, int delay);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    repeat (delay) @(negedge pclk);
    apb_done_time = $realtime;
  endtask

  task automatic wait_transfer();
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    for (int polls = 0; status[0] && polls < 200; polls++) apb_read(REG_STATUS, status);
    if (status[0]) fail("configuration transfer never finished after an APB reset");
  endtask

  task automatic test_apb_first();
    logic [31:0] data;
    logic        error;
    string       when;

    start_up();
    for (int length = APB_RESET_EDGES; length <= APB_RESET_EDGES + 3; length++) begin
      for (int delay = 0; delay < 2; delay++) begin
        when = $sformatf("with its setup phase at rising edge %0d with presetn high, after %0d low cycles",
                         delay + 1, length);

        // Write
        apb_write(REG_FRAME_SIZE, OLD_SIZE);
        pulse_apb_reset(length, delay);
        apb_access(REG_FRAME_SIZE, 1, EARLY_SIZE, 4'hF, data, error);
        if (error) fail($sformatf("pslverr on a write of FRAME_SIZE %s", when));
        apb_read(REG_FRAME_SIZE, data);
        if (data !== EARLY_SIZE)
          fail($sformatf("write of 0x%08h to FRAME_SIZE %s completed, yet FRAME_SIZE reads 0x%08h", EARLY_SIZE, when,
                         data));

        // Read
        apb_write(REG_FRAME_SIZE, OLD_SIZE);
        pulse_apb_reset(length, delay);
        apb_access(REG_FRAME_SIZE, 0, '0, '0, data, error);
        if (error) fail($sformatf("pslverr on a read of FRAME_SIZE %s", when));
        if (data !== RESET_FRAME_SIZE)
          fail($sformatf("read of FRAME_SIZE %s returns 0x%08h, not the reset value 0x%08h", when, data,
                         RESET_FRAME_SIZE));

        // COMMIT of the reset-value set, which the idle core applies at once
        apb_write(REG_FRAME_SIZE, OLD_SIZE);
        pulse_apb_reset(length, delay);
        apb_access(REG_COMMIT, 1, 32'h1, 4'hF, data, error);
        if (error) fail($sformatf("pslverr on a write of COMMIT %s", when));
        wait_transfer();
        pclk_wait(12);
        apb_expect(REG_APPLIED_SIZE, RESET_FRAME_SIZE, $sformatf("COMMIT %s", when));
        apb_expect(REG_APPLIED_CAP,  RESET_KP_CAP,     $sformatf("COMMIT %s", when));
      end
    end
    committed[0] = RESET_FRAME_SIZE;
    committed[1] = RESET_THRESH_LO;
    committed[2] = RESET_THRESH_HI;
    committed[3] = RESET_KP_CAP;
  endtask

  // --------------------------------------------------------------------------
  // Input pauses and short first rows
  // --------------------------------------------------------------------------

  // Pause rows of each case frame
  localparam logic [31:0] PAUSE_SEED [2] = '{32'd1, 32'd7};

  task automatic test_pauses();
    int first;
    load_case("pauses");
    start_up();
    ready_mode = READY_ALWAYS;
    gap_mode   = GAP_PAUSES;
    first      = instances;
    for (int f = 0; f < frames; f++) void'(add_instance(f, MODE_EXACT, 1));
    watchdog_cycles = cycle + 600000;
    fork
      for (int i = first; i < instances; i++) begin
        pause_state = PAUSE_SEED[inst_case[i]];
        drive_instance(i, 0);
      end
      registers_range(first, instances - 1);
    join
    gap_mode = GAP_NONE;
  endtask

  task automatic test_line_errors();
    int first;
    load_case("line_errors");
    start_up();
    ready_mode = READY_ALWAYS;
    first      = instances;
    for (int f = 0; f < frames; f++) void'(add_instance(f, MODE_EXACT, 1));
    run_range(first, instances - 1);
  endtask

  // One test, or two in sequence when +then names the second
  task automatic run_test(string name);
    case (name)
      "sizes":        test_sizes();
      "throughput":   test_throughput();
      "stalls":       test_stalls();
      "order":        test_order();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_sweep":  test_reset_sweep();
      "apb_first":    test_apb_first();
      "resets": begin
        test_reset_core();
        @(negedge clk);
        test_reset_apb();
        @(negedge clk);
        test_apb_first();
        test_reset_sweep();
      end
      "row_period":   test_row_period();
      "malformed":    test_malformed();
      "cap":          test_cap();
      "dense":        test_dense();
      "power_full":   test_power("power_full", GAP_NONE);
      "power_camera": test_power("power_camera", GAP_CAMERA);
      "power_idle":   test_power_idle();
      "idle_gap":     test_idle_gap();
      "pauses":       test_pauses();
      "line_errors":  test_line_errors();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string then_name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;

    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      drain_port();
      check_instances();
      run_test(then_name);
    end
    finish_checks();
  end

endmodule
