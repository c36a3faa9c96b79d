// ============================================================================
// refine_divider.sv : serial quotient for the parabola offsets
// ============================================================================

module refine_divider (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              wide,
  input  logic              negative,
  input  logic [8:0]        size,
  input  logic [9:0]        divisor,
  output logic              done,
  output logic signed [4:0] quotient
);

  // Q(k, n, d) = sign(n) * floor((2k|n| + d) / 2d), with k = 8 when wide
  // and 4 otherwise, from the sign and size of n. The quotient never exceeds
  // k, so four steps suffice.

  logic [13:0] remainder;
  logic [10:0] twice;
  logic [1:0]  step;
  logic        busy;
  logic        negative_q;
  logic [3:0]  magnitude;
  logic [13:0] trial;

  assign trial = 14'(twice) << step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 2'd0);
      if (start)
        busy <= 1'b1;
      else if (step == 2'd0)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder  <= (wide ? {1'b0, size, 4'b0000} : {2'b00, size, 3'b000}) + 14'(divisor);
      twice      <= {divisor, 1'b0};
      negative_q <= negative;
      step       <= 2'd3;
      magnitude  <= '0;
    end else if (busy) begin
      if (remainder >= trial) begin
        remainder       <= remainder - trial;
        magnitude[step] <= 1'b1;
      end
      step <= step - 2'd1;
    end
  end

  assign quotient = negative_q ? -5'(magnitude) : 5'(magnitude);

  always_ff @(posedge clk)
    if (!rst && start)
      assert (divisor >= 10'd2);

endmodule
