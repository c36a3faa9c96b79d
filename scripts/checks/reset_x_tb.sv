// ==============================================================================
// reset_x_tb.sv : both resets from an unknown state
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int APB_CHECK_CYCLES  = 40;

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  mullion_fde dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (32'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (12'h0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
    .apb_pprot     (3'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  always #0.5 clk  = ~clk;
  always #5.0 pclk = ~pclk;

  // ============================================================================
  // Checks
  // ============================================================================

  // First and last unknown sample of each port, reported at the end
  string   names [21];
  realtime first [21];
  realtime last  [21];

  task automatic probe(int index, string name, logic value);
    names[index] = name;
    if ($isunknown(value)) begin
      if (first[index] < 0) first[index] = $realtime;
      last[index] = $realtime;
    end
  endtask

  task automatic core_probes();
    probe(0, "s_axis_tready", s_axis_tready);
    probe(1, "m_axis_tvalid", m_axis_tvalid);
    probe(2, "m_axis_tlast", m_axis_tlast);
    for (int i = 0; i < 16; i++) probe(5 + i, $sformatf("scan_out[%0d]", i), scan_out[i]);
  endtask

  task automatic apb_probes();
    probe(3, "apb_pready", apb_pready);
    probe(4, "apb_pslverr", apb_pslverr);
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // Both resets are low from time 0. presetn is held for its shortest
  // allowed time, and rst_n for its own after that, as at power-up.
  initial begin
    for (int i = 0; i < 21; i++) first[i] = -1;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        $display("RESET RELEASE rst_n %0t", $time);
        repeat (CORE_CHECK_CYCLES) begin
          core_probes();
          @(negedge clk);
        end
        core_probes();
        $display("RESET CHECKED rst_n %0t", $time);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
        $display("RESET RELEASE presetn %0t", $time);
        repeat (APB_CHECK_CYCLES) begin
          apb_probes();
          @(negedge pclk);
        end
        apb_probes();
        $display("RESET CHECKED presetn %0t", $time);
      end
    join
    for (int i = 0; i < 21; i++)
      if (first[i] >= 0) $display("RESET UNKNOWN %s %0t %0t", names[i], first[i], last[i]);
    $display("RESET DONE %0t", $time);
    $finish;
  end

endmodule
